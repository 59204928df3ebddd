# GDS merge of a routed level
#
# Run as: klayout -zz -rd design=DEF -rd top=NAME -rd lefs="LEF ..." -rd gds="GDS ..."
#   -rd lyt=TECH.lyt -rd layers=LAYERS.map -rd out=OUT.gds [-rd empty=REGEX] -r merge_gds.py

import re
import sys

import pya

# Read the routed design with the kit's layer map
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.map_file = layers
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top_index = layout.cell(top).cell_index()
print(f"merge: read {design}")

# Empty the cells that came from LEF views, keeping the vias that the DEF made
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the cell libraries. A cell that the layout already has is
# taken once, from the library: the DEF and a routed level's GDS both hold the
# via cells of the technology LEF, and adding the second to the first drew a
# via that both levels use twice over
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split():
    layout.read(path, gds_options)
    print(f"merge: read {path}")

# Keep the top's tree alone, and fail on any cell that found no layout
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
allowed = re.compile(globals().get("empty", "")) if globals().get("empty") else None
missing = []
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        missing.append(cell.name)
if missing:
    print(f"merge: ERROR {len(missing)} cells have no layout: {' '.join(missing[:10])}")
    sys.exit(1)

result.write(out)
print(f"merge: wrote {out}")
