# =============================================================================
# bump_sources.py  supply bump squares of the top over its outline
# =============================================================================
# Writes one source file for each supply net, a line for each bump whose
# centre lies on the L outline: x, y, size in um and volts. VDD bumps lie at
# (30 + 60i, 30 + 60j) and VSS bumps at (60 + 60i, 60 + 60j).
# With --toml it prints instead the sign-off sources of signoff/vireo_oqm.toml:
# points 4 um apart on each M9 strap of the net under each bump's 16 um
# square, with the straps of flow/vireo_oqm/pdn.tcl (VDD at x = 6 + 6k, VSS
# 3 um further). A square that crosses the outline is fed only where it lies
# over the block.

import sys

WIDTH, HEIGHT = 520.0, 381.0
NOTCH_X, NOTCH_Y = 365.0, 188.0
PITCH, SIZE = 60.0, 16.0
MARGIN = 2.0
SUPPLY = 0.7


# A point lies over the block if it keeps MARGIN from the outline, where the
# core's edge and the mesh's strap ends lie
def inside(x, y, margin=MARGIN):
    if not (margin <= x <= WIDTH - margin and margin <= y <= HEIGHT - margin):
        return False
    return not (x > NOTCH_X - margin and y > NOTCH_Y - margin)


def bumps(first):
    x = first
    while x <= WIDTH:
        y = first
        while y <= HEIGHT:
            if inside(x, y, 0.0):
                yield x, y
            y += PITCH
        x += PITCH


MESH_PITCH, MESH_WIDTH = 6.0, 2.0
STRAP_FIRST = {"VDD": 6.0, "VSS": 9.0}


def toml():
    for net, first in (("VDD", 30.0), ("VSS", 60.0)):
        points = []
        for x, y in bumps(first):
            strap = STRAP_FIRST[net]
            while strap <= WIDTH:
                if abs(strap - x) + MESH_WIDTH / 2 <= SIZE / 2:
                    points += [(strap, y + dy) for dy in (-8.0, -4.0, 0.0, 4.0, 8.0)
                               if inside(strap - MESH_WIDTH / 2, y + dy)
                               and inside(strap + MESH_WIDTH / 2, y + dy)]
                strap += MESH_PITCH
        if not points:
            sys.exit(f"no {net} source")
        print(f"sources.{net} = [")
        for i in range(0, len(points), 5):
            row = ", ".join(f'["M9", {px:.1f}, {py:.1f}]' for px, py in points[i:i + 5])
            print(f"    {row},")
        print("]")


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
    if sys.argv[1] == "--toml":
        toml()
    else:
        main(sys.argv[1])
