# =============================================================================
# overview.py  placement and clock trunk picture of the top
# =============================================================================
# Run by KLayout (klayout -zz -r), with these values given by -rd:
# def_file, lef_files, out_file and width (pixels).

import re
import sys

import pya

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

cell_size = {}
cell_class = {}
output_pins = set()

for lef in lef_files.split():
    macro = None
    pin = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                cell_class[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                cell_size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                output_pins.add((macro, pin))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
# Only the nets that touch a clock_ buffer are kept, since every net of the
# trunk has one at one end or the other.

units = 1000.0
outline = []
components = {}
clock_nets = {}

placement = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
connection = re.compile(r"\( (\S+) (\S+) \)")
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def read_net(statement):
    header, _, routing = statement.partition("+ ROUTED")
    name = header.split()[1]
    pins = connection.findall(header.split("+")[0])
    wires = []
    for part in routing.split(" NEW "):
        words = part.split()
        points = []
        for x, y in point.findall(part):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if words and len(points) > 1:
            wires.append((words[0], points))
    clock_nets[name] = (pins, wires)


section = None
statement = []
with open(def_file) as text:
    for line in text:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
                if len(outline) == 2:
                    (x0, y0), (x1, y1) = outline
                    outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            match = placement.match(line)
            if match:
                name, cell, x, y, orientation = match.groups()
                components[name] = (cell, int(x), int(y), orientation)
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            if "clock_" in statement[0]:
                read_net(" ".join(statement))
            statement = []

if not outline or not components or not clock_nets:
    print(f"ERROR: {def_file} gave no outline, components or clock nets")
    sys.exit(1)
missing = sorted({cell for cell, _, _, _ in components.values() if cell not in cell_size})
if missing:
    print("ERROR: no LEF size for " + " ".join(missing[:5]))
    sys.exit(1)


def footprint(name):
    cell, x, y, orientation = components[name]
    width, height = cell_size[cell]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x / units, y / units, x / units + width, y / units + height)

# -----------------------------------------------------------------------------
# Clock trunk
# -----------------------------------------------------------------------------
# The trunk is every net on the way from the clock pin to a trunk buffer or
# to a bank's clock pin, found by walking back from each of them through its
# driver. The delay pads met on the way belong to it too.

trunk_buffer = re.compile(r"clock_(entry|hub|top|gates|u_bank\d+_\w+)")
sram_kind = re.compile(r"fakeram\w*_(\d+x\d+)")
blocks = sorted(name for name, (cell, _, _, _) in components.items() if cell_class.get(cell) == "BLOCK")
srams = [name for name in blocks if sram_kind.fullmatch(components[name][0])]
banks = [name for name in blocks if name not in srams]

driver_of = {}
input_net = {}
for net, (pins, _) in clock_nets.items():
    for instance, pin in pins:
        if instance == "PIN" or (components.get(instance, (None,))[0], pin) in output_pins:
            driver_of[net] = instance if instance != "PIN" else "PIN " + pin
        else:
            input_net[instance if pin != "clk" or instance not in banks else instance + "/clk"] = net

targets = [name for name in components if trunk_buffer.fullmatch(name)]
targets += [bank + "/clk" for bank in banks]
trunk_nets = set()
trunk_cells = set()
for target in targets:
    node = target
    while node in input_net and input_net[node] not in trunk_nets:
        if node in components:
            trunk_cells.add(node)
        net = input_net[node]
        trunk_nets.add(net)
        node = driver_of.get(net, "")
    if node in components:
        trunk_cells.add(node)

missing = [target for target in targets if target not in input_net]
missing += [name for name in ("clock_entry", "clock_hub") if name not in trunk_cells]
if missing:
    print("ERROR: no clock trunk to " + " ".join(missing))
    sys.exit(1)
unrouted = sorted(net for net in trunk_nets if not clock_nets[net][1])
if unrouted:
    print("ERROR: trunk nets without wires " + " ".join(unrouted[:5]))
    sys.exit(1)
print(f"clock trunk: {len(trunk_nets)} nets, {len(trunk_cells)} buffers")

# -----------------------------------------------------------------------------
# Cell density
# -----------------------------------------------------------------------------
# Cell area is counted in square tiles at the cell's centre. Fill, decap and
# tap cells are left out, so the shading shows where the logic lies.

tile = 2.0
logic_classes = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
cell_area = {}
for name, (cell, _, _, _) in components.items():
    if cell_class.get(cell) not in logic_classes:
        continue
    center = footprint(name).center()
    key = (int(center.x // tile), int(center.y // tile))
    cell_area[key] = cell_area.get(key, 0.0) + cell_size[cell][0] * cell_size[cell][1]

density_limits = (0.1, 0.3, 0.5, 0.7)
density_tiles = [pya.Region() for _ in density_limits]
for (column, row), area in cell_area.items():
    share = area / (tile * tile)
    level = sum(1 for limit in density_limits if share >= limit) - 1
    if level >= 0:
        density_tiles[level].insert(pya.Box(int(column * tile * units), int(row * tile * units),
                                            int((column + 1) * tile * units), int((row + 1) * tile * units)))

# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("overview")
layer_style = []


def layer(fill, frame, line_width=1):
    number = len(layer_style) + 1
    layer_style.append((number, fill, frame, line_width))
    return top.shapes(layout.layer(number, 0))


# The stroke font draws one pixel wide, so each text is drawn twice more
# half a pixel off to read at the picture's own size.
def label(shapes, text, center, height, vertical=False, left=False):
    rotation = pya.DTrans.R90 if vertical else pya.DTrans.R0
    for dx, dy in ((0.0, 0.0), (0.25, 0.0), (0.0, 0.25)):
        shape = pya.DText(text, pya.DTrans(rotation, pya.DVector(center.x + dx, center.y + dy)))
        shape.size = height
        shape.halign = pya.HAlign.HAlignLeft if left else pya.HAlign.HAlignCenter
        shape.valign = pya.VAlign.VAlignCenter
        shapes.insert(shape)


outline_shapes = layer(0xf0f0f0, 0x000000, 2)
density_colors = (0xcddbeb, 0x97b3d6, 0x5a84bb, 0x29558f)
density_shapes = [layer(color, color) for color in density_colors]
bank_shapes = layer(0xf5e6c4, 0x7a5a1e, 2)
sram_shapes = layer(0xd3ebcb, 0x2f6b22, 2)
halo_shapes = layer(0xffffff, 0xffffff)
clock_shapes = layer(0xe00000, 0xe00000)
text_shapes = layer(0x1a1a1a, 0x1a1a1a, 0)
clock_text_shapes = layer(0xc00000, 0xc00000, 0)

outline_polygon = pya.Polygon([pya.Point(x, y) for x, y in outline])
outline_shapes.insert(outline_polygon)
for shapes, region in zip(density_shapes, density_tiles):
    shapes.insert(region.merged())

for sram in srams:
    box = footprint(sram)
    sram_shapes.insert(box)
    kind = sram_kind.fullmatch(components[sram][0]).group(1)
    label(text_shapes, kind, box.center(), 8.0, vertical=box.height() > box.width())

# A white rim around the trunk keeps it apart from the darkest shading
trunk = pya.Region()
rim = pya.Region()
for net in trunk_nets:
    for _, points in clock_nets[net][1]:
        line = [pya.Point(x, y) for x, y in points]
        trunk.insert(pya.Path(line, int(2.0 * units), int(1.0 * units), int(1.0 * units)))
        rim.insert(pya.Path(line, int(4.0 * units), int(2.0 * units), int(2.0 * units)))
for cell in trunk_cells:
    center = footprint(cell).center()
    trunk.insert(pya.DBox(center, center).enlarged(2.2, 2.2).to_itype(layout.dbu))
    rim.insert(pya.DBox(center, center).enlarged(3.2, 3.2).to_itype(layout.dbu))
clock_shapes.insert(trunk.merged())
halo_shapes.insert(rim.merged())


def clock_label(text, corner):
    height = 7.0
    halo_shapes.insert(pya.DBox(corner.x - 1.0, corner.y - 0.7 * height, corner.x + 0.75 * height * len(text) + 1.0,
                                corner.y + 0.7 * height))
    label(clock_text_shapes, text, corner, height, left=True)


entry = footprint("clock_entry").center()
hub = footprint("clock_hub").center()
clock_label("clock entry", pya.DPoint(entry.x + 4.0, 7.4))
clock_label("hub", pya.DPoint(hub.x + 4.0, hub.y + 7.5))

# A bank label moves aside when the trunk crosses the middle of the bank
for bank in banks:
    box = footprint(bank)
    bank_shapes.insert(box)
    height = 12.0
    center = box.center()
    text_box = pya.DBox(center, center).enlarged(0.46 * height * len(bank), 0.6 * height)
    crossing = trunk & pya.Region(text_box.to_itype(layout.dbu))
    if not crossing.is_empty():
        span = crossing.bbox().to_dtype(layout.dbu)
        if span.left - box.left > box.right - span.right:
            center = pya.DPoint((box.left + span.left) / 2, center.y)
        else:
            center = pya.DPoint((span.right + box.right) / 2, center.y)
    label(text_shapes, bank, center, height)

# -----------------------------------------------------------------------------
# Legend
# -----------------------------------------------------------------------------
# The legend goes in the notch, which holds no part of the block.

outline_box = outline_polygon.bbox().to_dtype(layout.dbu)
notch = pya.Region(outline_polygon.bbox()) - pya.Region(outline_polygon)
if notch.is_empty():
    print("ERROR: the outline has no notch to hold the legend")
    sys.exit(1)
notch_box = notch.bbox().to_dtype(layout.dbu)
legend_x = notch_box.left + 8.0
legend_y = notch_box.top - 14.0
row = 13.0


def swatch(shapes, text, y):
    shapes.insert(pya.DBox(legend_x, y - 4.0, legend_x + 12.0, y + 4.0))
    label(text_shapes, text, pya.DPoint(legend_x + 17.0, y), 7.0, left=True)


swatch(bank_shapes, "bank instance", legend_y)
swatch(sram_shapes, "SRAM, words x bits", legend_y - row)
clock_shapes.insert(pya.DBox(legend_x, legend_y - 2 * row - 0.8, legend_x + 12.0, legend_y - 2 * row + 0.8))
clock_shapes.insert(pya.DBox(legend_x + 4.2, legend_y - 2 * row - 1.8, legend_x + 7.8, legend_y - 2 * row + 1.8))
label(text_shapes, "clock trunk", pya.DPoint(legend_x + 17.0, legend_y - 2 * row), 7.0, left=True)
label(text_shapes, f"cell area per {tile:g} um tile", pya.DPoint(legend_x, legend_y - 3.3 * row), 7.0, left=True)
bounds = [f"{int(100 * limit)}" for limit in density_limits]
ranges = [f"{low} to {high}%" for low, high in zip(bounds, bounds[1:])] + [f"over {bounds[-1]}%"]
for index, (shapes, text) in enumerate(zip(density_shapes, ranges)):
    swatch(shapes, text, legend_y - (4.3 + index) * row)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The view first lists every layer in a default style, and those entries
# would draw under these ones, so the list is cleared.
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
for number, fill, frame, line_width in layer_style:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = line_width
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

area = outline_box.enlarged(3.0, 3.0)
pixels = int(width)
view.save_image_with_options(out_file, pixels, round(pixels * area.height() / area.width()), 0, 3, 0, area, False)
print(f"wrote {out_file}")
