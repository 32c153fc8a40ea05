# =============================================================================
# bump_sources.py  supply bump squares of the top over its outline
# =============================================================================
# Writes one source file for each supply net, a line for each bump whose
# 16 um square lies inside the L outline: x, y, size in um and volts.
# VDD bumps lie at (30 + 60i, 30 + 60j) and VSS bumps at (60 + 60i, 60 + 60j).

import sys

WIDTH, HEIGHT = 520.0, 381.0
NOTCH_X, NOTCH_Y = 365.0, 188.0
PITCH, SIZE = 60.0, 16.0
SUPPLY = 0.7


def inside(x, y):
    if not (0.0 <= x <= WIDTH and 0.0 <= y <= HEIGHT):
        return False
    return not (x > NOTCH_X and y > NOTCH_Y)


def bumps(first):
    x = first
    while x <= WIDTH:
        y = first
        while y <= HEIGHT:
            half = SIZE / 2
            if all(inside(x + dx, y + dy) for dx in (-half, half) for dy in (-half, half)):
                yield x, y
            y += PITCH
        x += PITCH


def main(folder):
    for net, first, volts in (("VDD", 30.0, SUPPLY), ("VSS", 60.0, 0.0)):
        with open(f"{folder}/{net}.vsrc", "w") as out:
            count = 0
            for x, y in bumps(first):
                out.write(f"{x:.1f},{y:.1f},{SIZE:.1f},{volts}\n")
                count += 1
        if count == 0:
            sys.exit(f"no {net} bump inside the outline")
        print(f"{net}: {count} bumps")


if __name__ == "__main__":
    main(sys.argv[1])
