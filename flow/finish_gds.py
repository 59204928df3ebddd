# Chip GDS finishing: seal ring and fill
#
# Run as: klayout -n sg13g2 -zz -rd input=MERGED.gds -rd output=FINAL.gds -r finish_gds.py
# with PDK=ihp-sg13g2 and KLAYOUT_PATH at the kit's libs.tech/klayout, so that
# the kit's PCell library is loaded.

import sys
import time

import pya

started = time.time()


def note(message):
    print(f"finish: {message} ({time.time() - started:.0f} s)", flush=True)


def um_box(left, bottom, right, top):
    return pya.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu))


def flat_region(*layers):
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index))
    return region.merged()


# Read the merged chip
layout = pya.Layout(True)
layout.read(input)
if len(layout.top_cells()) != 1:
    note(f"ERROR {len(layout.top_cells())} top cells in {input}")
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu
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
edge_seal = flat_region((39, 0))
if edge_seal.is_empty():
    note("ERROR the seal ring has no EdgeSeal shapes")
    sys.exit(1)
seal_boundary = flat_region((39, 4))
if seal_boundary.bbox() != die:
    note(f"ERROR seal ring boundary {seal_boundary.bbox()} differs from the die {die}")
    sys.exit(1)
chip_area = seal_boundary.area()
note(f"seal ring placed, {edge_box:.1f} um edge box")

# Keep fill 6 um inside the ring, clear of its Activ and metal
seal_margin = 6.0
inside = edge_seal.holes().sized(-round(seal_margin / dbu))
note(f"fill area inside the seal ring: {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# Outline every placed cell, vias excepted; no device fill goes over a cell
outlines = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA"):
        outlines.insert(instance.bbox())
outlines.merge()
note(f"{outlines.count()} cell outlines, {outlines.area() * dbu * dbu / 1e6:.3f} mm2")


# Fill a region with one tile pattern in a scratch cell, then move the shapes
# into the top cell. What is left is returned for a smaller pattern. Parts
# narrower than a tile are set aside first: they can hold no tile, and with
# them the smallest tiles took a minute a layer.
def fill_tiles(region, pitch_x, pitch_y, shapes, name):
    half = round(min(pitch_x, pitch_y) / dbu) // 2 - 1
    wide = region.sized(-half).sized(half) & region
    tile = layout.create_cell(f"{name}_tile")
    for index, box in shapes:
        tile.shapes(index).insert(box)
    scratch = layout.create_cell(f"{name}_scratch")
    remaining = pya.Region()
    unfilled = pya.Region()
    scratch.fill_region(wide, tile.cell_index(), um_box(0, 0, pitch_x, pitch_y), pya.Point(0, 0),
                        remaining, pya.Vector(0, 0), unfilled)
    remaining += unfilled + (region - wide)
    scratch.flatten(False)
    count = 0
    for index, box in shapes:
        top.shapes(index).insert(scratch.shapes(index))
        count += scratch.shapes(index).size()
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(tile.cell_index())
    return count, remaining


# Fill what is left with pieces cut from the free area itself, on a 5 um grid
# of 0.5 um cuts, and drop any piece that breaks the fill's width or space
# rule. The area is first pulled back by 0.25 um from the tiles' pitch boxes.
def fill_fragments(region, layer):
    region = region.sized(-round(0.25 / dbu))
    half = round(0.5 / dbu) - 1
    cuts = pya.Region()
    frame = region.bbox()
    pitch = round(5.0 / dbu)
    cut = round(0.25 / dbu)
    for x in range(frame.left // pitch * pitch, frame.right + pitch, pitch):
        cuts.insert(pya.Box(x - cut, frame.bottom, x + cut, frame.top))
    for y in range(frame.bottom // pitch * pitch, frame.top + pitch, pitch):
        cuts.insert(pya.Box(frame.left, y - cut, frame.right, y + cut))
    pieces = region.sized(-half).sized(half) & region
    pieces -= cuts
    pieces = pieces.sized(-half).sized(half) & pieces
    faults = pieces.space_check(round(0.42 / dbu)).polygons(1) + pieces.width_check(round(1.0 / dbu)).polygons(1)
    pieces -= pieces.interacting(faults)
    off_grid = sum(1 for piece in pieces.each() for point in piece.each_point_hull()
                   if point.x % 5 or point.y % 5)
    if off_grid:
        note(f"ERROR {off_grid} fill points off the 5 nm grid")
        sys.exit(1)
    top.shapes(layer).insert(pieces)
    return pieces.count()


# Fill Activ and GatPoly away from cells and from the kit's no-fill marks. A
# tile is an Activ square crossed by a poly bar that overhangs it by 0.6 um;
# the bars of tiles above each other join into one line.
activ_filler = layout.layer(1, 22)
poly_filler = layout.layer(5, 22)
device_free = inside - outlines.sized(round(2.0 / dbu)) - flat_region((1, 23), (5, 23)).sized(round(1.1 / dbu))
count, _ = fill_tiles(device_free, 5.0, 5.0, [
    (activ_filler, um_box(0.6, 0.6, 4.4, 4.4)),
    (poly_filler, um_box(1.0, 0.0, 4.0, 5.0)),
], "device_fill")
note(f"Activ and GatPoly fill: {count} shapes")

# Fill each metal 0.6 um clear of its own shapes, in big squares first and
# smaller ones in what remains. The router's wires and via pads break Metal2
# into pieces that few tiles fit, and 800 um windows over the lanes stayed
# under its 25% minimum. Its big squares therefore go only where the free
# area is 20 um wide, and the rest is filled with cut pieces.
metal_layers = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
fragment_layers = ["Metal2"]
trans_keepout = flat_region((26, 0)).sized(round(1.0 / dbu))
densities = []
for name, number in metal_layers:
    drawn = flat_region((number, 0), (number, 2))
    keepout = drawn.sized(round(0.6 / dbu)) + flat_region((number, 23)).sized(round(1.0 / dbu))
    if number in (8, 10):
        keepout += trans_keepout
    free = inside - keepout
    filler = layout.layer(number, 22)
    total = 0
    if name in fragment_layers:
        reach = round(10.0 / dbu)
        open_area = free.sized(-reach).sized(reach) & free
        total, left = fill_tiles(open_area, 5.0, 5.0, [(filler, um_box(0.5, 0.5, 4.5, 4.5))], f"{name}_fill")
        total += fill_fragments(left + (free - open_area), filler)
    else:
        for size, gap in ((4.0, 1.0), (2.0, 0.6), (1.0, 0.5)):
            offset = gap / 2
            count, free = fill_tiles(free, size + gap, size + gap,
                                     [(filler, um_box(offset, offset, offset + size, offset + size))], f"{name}_fill")
            total += count
    filled = pya.Region(top.shapes(filler))
    density = (drawn.area() + filled.area()) / chip_area
    densities.append(f"{name} {100 * density:.1f}%")
    note(f"{name} fill: {total} shapes, density {100 * drawn.area() / chip_area:.1f}% to {100 * density:.1f}%")

# Write the finished chip
if len(layout.top_cells()) != 1:
    note(f"ERROR the finished layout has {len(layout.top_cells())} top cells")
    sys.exit(1)
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
note(f"wrote {output}: {', '.join(densities)}")
