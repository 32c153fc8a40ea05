# =============================================================================
# unit_cells.py  cells of a flat netlist counted by unit
# =============================================================================
# Usage: python3 scripts/unit_cells.py NETLIST LIBERTY...
#
# Synthesis keeps the unit prefix (u_xbar., u_ctl., ...) only in the names of
# flops, clock gates and macros. Every other gate is given the unit of the
# named cells that its output reaches first, the most common one where it
# reaches several; a gate that reaches only ports or hardened blocks takes the
# unit of the cells that drive it. Flops named without a unit count as the top
# level, and gates that reach no named cell either way as ports and ties.

import gzip
import re
import sys
from collections import Counter, defaultdict

HARDENED = {"oqm_bank"}
GROUPS = {"u_reset_sync": "reset synchronizers", "u_ctl_reset_sync": "reset synchronizers"}


def fail(message):
    sys.exit(f"FAIL unit_cells: {message}")


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# -----------------------------------------------------------------------------
# Liberty: area, output pins and kind of every cell
# -----------------------------------------------------------------------------

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
AREA = re.compile(r'^\s*area\s*:\s*"?([0-9.eE+-]+)"?')
FLOP = re.compile(r'^\s*(?:ff|latch)\s*\(')
GATE = re.compile(r'^\s*clock_gating_integrated_cell\s*:')


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            match = CELL.match(line)
            if match:
                cell = cells.setdefault(match.group(1), {"area": 0.0, "outputs": set(), "kind": "other"})
                pin = None
                continue
            if cell is None:
                continue
            match = PIN.match(line)
            if match:
                pin = match.group(1).split("[")[0]
                continue
            match = DIRECTION.match(line)
            if match and pin is not None and match.group(1) == "output":
                cell["outputs"].add(pin)
                continue
            match = AREA.match(line)
            if match and pin is None:
                cell["area"] = float(match.group(1))
                continue
            if FLOP.match(line):
                cell["kind"] = "flop"
            elif GATE.match(line):
                cell["kind"] = "clock gate"
    if not cells:
        fail("no cell in the Liberty files")
    return cells


# -----------------------------------------------------------------------------
# Netlist: instances and the nets on their pins
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^  ([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-FxXzZ]+$")


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            return None
        text = text[1:-1]
    nets = []
    for part in text.split(","):
        part = part.strip()
        if not part:
            continue
        if CONSTANT.match(part):
            continue
        nets.append(part)
    return nets


def read_netlist(path):
    instances = []
    current = None
    modules = 0
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("module "):
            modules += 1
            if modules > 1:
                fail(f"{path} holds more than one module; the netlist must be flat")
            continue
        if current is None:
            stripped = line.strip()
            if stripped == "endmodule":
                ended = True
                continue
            if stripped.startswith("assign "):
                fail(f"line {number}: assign statements are not handled: {stripped}")
            match = INSTANCE.match(line)
            if match and match.group(1) != "module":
                current = {"type": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
            continue
        if line.strip() == ");":
            instances.append(current)
            current = None
            continue
        match = CONNECTION.match(line)
        if not match:
            fail(f"line {number}: unparsed connection: {line.strip()[:80]}")
        nets = nets_of(match.group(2))
        if nets is None:
            fail(f"line {number}: unparsed net list: {line.strip()[:80]}")
        current["pins"][match.group(1)] = nets
    if current is not None:
        fail(f"{path} ends inside instance {current['name']}")
    if not ended:
        fail(f"{path} has no endmodule, so it is cut short")
    if not instances:
        fail(f"no instance in {path}")
    return instances


def unit_of(name):
    if re.fullmatch(r"_\d+_", name):
        return None
    if "." not in name:
        return "top level"
    head = name.split(".")[0]
    return GROUPS.get(head, head)


# -----------------------------------------------------------------------------
# Units: named cells first, then by fanout, then by fanin
# -----------------------------------------------------------------------------

def assign(instances, cells):
    drivers = {}
    sinks = defaultdict(list)
    for index, instance in enumerate(instances):
        cell = cells.get(instance["type"])
        if cell is None:
            fail(f"cell {instance['type']} of {instance['name']} is in no Liberty file")
        if instance["type"] not in HARDENED and not cell["outputs"] & set(instance["pins"]):
            fail(f"{instance['name']} ({instance['type']}) has no output pin connected")
        for pin, nets in instance["pins"].items():
            for net in nets:
                if pin in cell["outputs"]:
                    drivers[net] = index
                else:
                    sinks[net].append(index)

    unit = [None if instance["type"] in HARDENED else unit_of(instance["name"]) for instance in instances]
    fanout = []
    fanin = []
    for instance in instances:
        outputs = cells[instance["type"]]["outputs"]
        fanout.append([sink for pin, nets in instance["pins"].items() if pin in outputs
                       for net in nets for sink in sinks.get(net, [])])
        fanin.append([drivers[net] for pin, nets in instance["pins"].items() if pin not in outputs
                      for net in nets if net in drivers])

    # Each pass labels only from the labels of the pass before, so a gate
    # takes the unit of its nearest named cells.
    for neighbours in (fanout, fanin):
        while True:
            found = {}
            for index, instance in enumerate(instances):
                if unit[index] is not None or instance["type"] in HARDENED:
                    continue
                votes = Counter(unit[other] for other in neighbours[index] if unit[other] is not None)
                if votes:
                    found[index] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            if not found:
                break
            for index, name in found.items():
                unit[index] = name
    return unit


def main():
    if len(sys.argv) < 3:
        fail("usage: unit_cells.py NETLIST LIBERTY...")
    cells = read_liberty(sys.argv[2:])
    instances = read_netlist(sys.argv[1])
    unit = assign(instances, cells)

    rows = defaultdict(lambda: Counter())
    macros = 0
    for index, instance in enumerate(instances):
        if instance["type"] in HARDENED:
            continue
        cell = cells[instance["type"]]
        if instance["type"].startswith("fakeram"):
            macros += 1
            continue
        name = unit[index] or "ports and ties"
        rows[name]["cells"] += 1
        rows[name][cell["kind"]] += 1
        rows[name]["area"] += cell["area"]

    total = Counter()
    for row in rows.values():
        total.update(row)
    print(f"# {sys.argv[1]}: {total['cells']} cells, {macros} macros, "
          f"{sum(1 for i in instances if i['type'] in HARDENED)} hardened blocks")
    print(f"{'unit':<22}{'cells':>8}{'flops':>8}{'gates':>7}{'other':>8}{'area':>10}{'share':>8}")
    for name, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        print(f"{name:<22}{row['cells']:>8}{row['flop']:>8}{row['clock gate']:>7}{row['other']:>8}"
              f"{row['area']:>10.1f}{100.0 * row['cells'] / total['cells']:>7.1f}%")
    print(f"{'total':<22}{total['cells']:>8}{total['flop']:>8}{total['clock gate']:>7}{total['other']:>8}"
          f"{total['area']:>10.1f}{100.0:>7.1f}%")
    if len(rows) == 1:
        fail("no cell carries a unit name, so nothing can be counted by unit")


if __name__ == "__main__":
    main()
