# Chip GDS finishing: seal ring and fill
#
# Run as: klayout -n sg13g2 -zz -rd input=MERGED.gds -rd output=FINAL.gds -r finish_gds.py
# with PDK=ihp-sg13g2 and KLAYOUT_PATH at the kit's libs.tech/klayout, so that
# the kit's PCell library is loaded.

import os
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds_fill

started = time.time()


def note(message):
    print(f"finish: {message} ({time.time() - started:.0f} s)", flush=True)


# Read the merged chip
layout = pya.Layout(True)
layout.read(input)
if len(layout.top_cells()) != 1:
    note(f"ERROR {len(layout.top_cells())} top cells in {input}")
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu
filler = gds_fill.Filler(layout, top)
die = top.bbox()
note(f"read {input}, top {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")

# Draw the kit's seal ring on the die edge
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    note("ERROR the kit's PCell library SG13_dev is not loaded")
    sys.exit(1)
declaration = library.layout().pcell_declaration("sealring")
defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
edge_box = float(defaults["edgeBox"].rstrip("u"))
ring_width = die.width() * dbu - 2 * edge_box
ring_height = die.height() * dbu - 2 * edge_box
variant = layout.add_pcell_variant(library, declaration.id(), {"l": f"{ring_width:.3f}u", "w": f"{ring_height:.3f}u"})
text = layout.layer(63, 0)

# Copy its shapes into the top cell, which sign-off wants without a wrapper.
# The ring's text labels stay out, so that no label can name a net.
placed = pya.Trans(die.left, die.bottom)
for index in layout.layer_indexes():
    if index != text:
        top.shapes(index).insert(layout.cell(variant).begin_shapes_rec(index), placed)
layout.delete_cell_rec(variant)
layout.cleanup()
edge_seal = filler.region((39, 0))
if edge_seal.is_empty():
    note("ERROR the seal ring has no EdgeSeal shapes")
    sys.exit(1)
seal_boundary = filler.region((39, 4))
if seal_boundary.bbox() != die:
    note(f"ERROR seal ring boundary {seal_boundary.bbox()} differs from the die {die}")
    sys.exit(1)
chip_area = seal_boundary.area()
note(f"seal ring placed, {edge_box:.1f} um edge box")

# Fill inside the seal ring
inside = filler.area_inside(edge_seal)
note(f"fill area inside the seal ring: {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# Outline every placed cell, vias excepted; no device fill goes over a cell
outlines = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA"):
        outlines.insert(instance.bbox())
outlines.merge()
note(f"{outlines.count()} cell outlines, {outlines.area() * dbu * dbu / 1e6:.3f} mm2")

# Fill Activ and GatPoly away from cells and from the kit's no-fill marks. A
# tile is an Activ square crossed by a poly bar that overhangs it by 0.6 um;
# the bars of tiles above each other join into one line.
activ_filler = layout.layer(1, 22)
poly_filler = layout.layer(5, 22)
device_free = inside - outlines.sized(round(2.0 / dbu)) - filler.region((1, 23), (5, 23)).sized(round(1.1 / dbu))
count, _ = filler.tiles(device_free, 5.0, 5.0, [
    (activ_filler, filler.box(0.6, 0.6, 4.4, 4.4)),
    (poly_filler, filler.box(1.0, 0.0, 4.0, 5.0)),
], "device_fill")
note(f"Activ and GatPoly fill: {count} shapes")

# Fill each metal
densities = []
for name, number in gds_fill.METAL_LAYERS:
    try:
        total, drawn, filled = filler.metal(name, number, inside)
    except gds_fill.FillError as error:
        note(f"ERROR {name}: {error}")
        sys.exit(1)
    density = (drawn + filled) / chip_area
    densities.append(f"{name} {100 * density:.1f}%")
    note(f"{name} fill: {total} shapes, density {100 * drawn / chip_area:.1f}% to {100 * density:.1f}%")

# Write the finished chip
if len(layout.top_cells()) != 1:
    note(f"ERROR the finished layout has {len(layout.top_cells())} top cells")
    sys.exit(1)
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
note(f"wrote {output}: {', '.join(densities)}")
