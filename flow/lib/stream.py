# =============================================================================
# stream.py  GDS of a level from its final DEF and the cells' GDS
# =============================================================================
# Run by KLayout (klayout -zz -r), with these values given by -rd:
# tech_file, lef_files, def_file, gds_files, top, out_file and allow_empty.

import os
import re
import sys

import pya

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
# The technology's reader options carry the kit's layer map. The reader takes
# a relative LEF path from the DEF's folder, not the working one, and then
# places a hardened level from a dummy macro without its size, so a mirrored
# copy lands one height away. Every path is made absolute and must exist.

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lef_paths = [os.path.abspath(name) for name in lef_files.split()]
missing = [name for name in lef_paths if not os.path.isfile(name)]
if missing:
    print("ERROR: no LEF file " + " ".join(missing))
    sys.exit(1)
options.lefdef_config.lef_files = lef_paths

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# The cells that the DEF made from LEF are emptied and take their layout from
# the cells' GDS. Vias stay as the DEF drew them. Each emptied cell is marked
# a ghost, which the first GDS that holds it fills, and the files are read
# with SkipNewCell: a hardened level's GDS also holds the kit's cells, which
# would otherwise get a second copy of every shape.

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_files.split():
    layout.read(gds, gds_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

errors = []
may_be_empty = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (may_be_empty and may_be_empty.fullmatch(cell.name)):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

for error in errors:
    print(f"ERROR: {error}")
if errors:
    sys.exit(1)

# The file carries no date, so the same layout always streams to the same
# bytes: a level above judges its blocks' GDS by content, and a new checkout
# that streams again must not make a new file of an unchanged layout.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"wrote {out_file}")
