# Chip GDS finishing after a metal-only change
#
# Run as: klayout -n sg13g2 -zz -rd product=PRODUCT.gds -rd merged=MERGED.gds
#   -rd layers="Metal1 Via1 ..." -rd output=FINAL.gds -r finish_metal_gds.py
# with KLAYOUT_PATH at the kit's libs.tech/klayout, so that the kit's layer
# properties name the layers.

import collections
import os
import sys
import time
import xml.etree.ElementTree

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds_fill

ROUTING_PURPOSES = ("drawing", "label", "pin", "text")
EDGE_SEAL = 39

started = time.time()


def note(message):
    print(f"finish_metal: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    note(f"ERROR {message}")
    sys.exit(1)


def shape_key(shape):
    return shape.to_s()


def instance_key(instance):
    array = instance.cell_inst
    key = (instance.cell.name, str(array.cplx_trans))
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    if instance.prop_id:
        key += (repr(sorted(instance.properties().items())),)
    return key


def is_via(cell):
    return cell.name.startswith("VIA_")


# Own shapes by layer and child instances of a cell below the top
def cell_content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = sorted(shape_key(shape) for shape in cell.shapes(index).each())
    return shapes, sorted(instance_key(instance) for instance in cell.each_inst())


def cell_layers(layout, cell):
    return {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


def top_shapes(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        if not top.shapes(index).is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = index
    return shapes


def differences(first, second, limit=3):
    only_first = first - second
    only_second = second - first
    examples = [key[:120] if isinstance(key, str) else str(key)[:120] for key in list(only_first)[:limit]]
    return sum(only_first.values()), sum(only_second.values()), examples


for name in ("product", "merged", "layers", "output"):
    if name not in globals():
        fail(f"no {name} given (-rd {name}=...)")

# Name the layers from the kit's layer properties
technology = pya.Technology.technology_by_name("sg13g2")
if technology is None:
    fail("the kit's technology sg13g2 is not loaded (klayout -n sg13g2, KLAYOUT_PATH)")
properties = technology.eff_layer_properties_file()
numbers = collections.defaultdict(set)
names = {}
for entry in xml.etree.ElementTree.parse(properties).getroot().iter("properties"):
    layer_name = (entry.findtext("name") or "").strip()
    source = (entry.findtext("source") or "").split("@")[0].strip()
    try:
        number, datatype = (int(value) for value in source.split("/"))
    except ValueError:
        continue
    if layer_name:
        numbers[layer_name.split(".")[0]].add(number)
        names[(number, datatype)] = layer_name


def layer_name(number, datatype):
    return names.get((number, datatype), f"{number}/{datatype}")


def base_name(number):
    return next((base for base, group in numbers.items() if number in group), str(number))


altered = layers.split()
if not altered:
    fail("no altered layer given")
unknown = [name for name in altered if name not in numbers]
if unknown:
    fail(f"{' '.join(unknown)} not a layer of {properties}")
altered_numbers = {number for name in altered for number in numbers[name]}
note(f"altered layers: {', '.join(f'{name} {sorted(numbers[name])[0]}' for name in altered)}")

# Read both chips
product_layout = pya.Layout(True)
product_layout.read(product)
merged_layout = pya.Layout()
merged_layout.read(merged)
for path, layout in ((product, product_layout), (merged, merged_layout)):
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells in {path}")
top = product_layout.top_cell()
merged_top = merged_layout.top_cell()
dbu = product_layout.dbu
die = top.bbox()
if merged_layout.dbu != dbu:
    fail(f"database units differ: {dbu} um in the product, {merged_layout.dbu} um merged")
if merged_top.name != top.name:
    fail(f"top cells differ: {top.name} in the product, {merged_top.name} merged")
if merged_top.bbox() != die:
    fail(f"top cell boxes differ: {die} in the product, {merged_top.bbox()} merged")
note(f"read {product} and {merged}, top {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")

# Find the product's seal ring
filler = gds_fill.Filler(product_layout, top)
edge_seal = filler.region((EDGE_SEAL, 0))
if edge_seal.is_empty():
    fail(f"{product} has no EdgeSeal shapes, so it is not a finished chip")
seal_boundary = filler.region((EDGE_SEAL, 4))
if seal_boundary.bbox() != die:
    fail(f"seal ring boundary {seal_boundary.bbox()} differs from the die {die}")
chip_area = seal_boundary.area()
hole = edge_seal.holes()
hole_boxes = sorted((polygon.bbox() for polygon in hole.decompose_trapezoids_to_region().each()),
                    key=lambda box: -box.area())


# A ring shape lies wholly outside the ring's inner edge. Most shapes sit
# inside one box of the inner area, so the exact test runs on few.
def in_ring(shape):
    if shape.is_text():
        return False
    box = shape.bbox()
    if any(inner.contains(box.p1) and inner.contains(box.p2) for inner in hole_boxes):
        return False
    return pya.Region(shape.polygon).overlapping(hole).is_empty()


# Check the cells below the top, which the change must leave alone
product_cells = {cell.name: cell for cell in product_layout.each_cell() if cell.cell_index() != top.cell_index()}
merged_cells = {cell.name: cell for cell in merged_layout.each_cell() if cell.cell_index() != merged_top.cell_index()}
fixed_names = sorted(name for name, cell in merged_cells.items() if not is_via(cell))
missing = sorted(set(fixed_names) - set(product_cells))
extra = sorted(name for name, cell in product_cells.items() if not is_via(cell) and name not in merged_cells)
if missing or extra:
    fail(f"cells differ: {' '.join(missing[:5]) or 'none'} merged only, {' '.join(extra[:5]) or 'none'} product only")
changed = [name for name in fixed_names
           if cell_content(merged_layout, merged_cells[name]) != cell_content(product_layout, product_cells[name])]
if changed:
    fail(f"{len(changed)} cells differ in content from the product's: {' '.join(changed[:5])}")
note(f"{len(fixed_names)} cells below the top identical in both chips")

# Check that the top's cell placements are the product's
product_placed = collections.Counter(instance_key(instance) for instance in top.each_inst() if not is_via(instance.cell))
merged_placed = collections.Counter(instance_key(instance) for instance in merged_top.each_inst()
                                    if not is_via(instance.cell))
if product_placed != merged_placed:
    removed, added, examples = differences(product_placed, merged_placed)
    fail(f"cell placements differ: {removed} in the product only, {added} merged only, such as {examples}")
note(f"{sum(product_placed.values())} cell placements identical in both chips")

# Compare the vias, which may change only where every layer they draw is altered
via_layers = {}
for layout, cells in ((product_layout, product_cells), (merged_layout, merged_cells)):
    for name, cell in cells.items():
        if is_via(cell):
            if cell.child_instances():
                fail(f"via cell {name} holds cells")
            via_layers[name] = cell_layers(layout, cell)
for name, cell in merged_cells.items():
    if is_via(cell) and name in product_cells \
            and cell_content(merged_layout, cell) != cell_content(product_layout, product_cells[name]):
        fail(f"via cell {name} differs between the chips")
product_vias = collections.Counter(instance_key(instance) for instance in top.each_inst() if is_via(instance.cell))
merged_vias = collections.Counter(instance_key(instance) for instance in merged_top.each_inst() if is_via(instance.cell))
vias_removed = product_vias - merged_vias
vias_added = merged_vias - product_vias
touched = collections.Counter(key[0] for key in list(vias_removed) + list(vias_added))
problems = []
for name, count in sorted(touched.items()):
    held = sorted(via_layers[name] - altered_numbers)
    if held:
        problems.append(f"{count} placements of {name} differ, which draws the held layers "
                        f"{' '.join(base_name(number) for number in held)}")
note(f"vias: {sum(vias_removed.values())} removed, {sum(vias_added.values())} added, "
     f"in {len(touched)} via cells")

# Compare the top's shapes: routing may differ on the altered layers only.
# Fill and seal ring belong to the product, and merged fill is refused.
product_layers = top_shapes(product_layout, top)
merged_layers = top_shapes(merged_layout, merged_top)
shape_changes = {}
for key in sorted(set(product_layers) | set(merged_layers)):
    number, datatype = key
    if datatype == gds_fill.FILL_DATATYPE:
        if key in merged_layers:
            problems.append(f"{merged} holds fill on {layer_name(*key)}")
        continue
    product_keys = collections.Counter()
    ring = 0
    if key in product_layers and number != EDGE_SEAL:
        for shape in top.shapes(product_layers[key]).each():
            if in_ring(shape):
                ring += 1
            else:
                product_keys[shape_key(shape)] += 1
    merged_keys = collections.Counter()
    if key in merged_layers:
        for shape in merged_top.shapes(merged_layers[key]).each():
            if in_ring(shape):
                problems.append(f"a merged {layer_name(*key)} shape lies in the seal ring: {shape_key(shape)[:80]}")
                break
            merged_keys[shape_key(shape)] += 1
    routing = number in altered_numbers and layer_name(*key).split(".")[-1] in ROUTING_PURPOSES
    if routing:
        shape_changes[key] = (product_keys - merged_keys, merged_keys - product_keys, ring)
    elif product_keys != merged_keys:
        removed, added, examples = differences(product_keys, merged_keys)
        problems.append(f"held layer {layer_name(*key)} differs: {removed} shapes in the product only, "
                        f"{added} merged only, such as {examples}")
if problems:
    for problem in problems:
        note(f"ERROR {problem}")
    fail(f"{len(problems)} differences that a change on {' '.join(altered)} cannot make")
note("held layers identical in both chips, seal ring and fill aside")


# Count each altered layer's top shapes and via placements before the change
def layer_counts(name):
    placed = collections.Counter(instance.cell.name for instance in top.each_inst() if is_via(instance.cell))
    vias = sum(count for cell, count in placed.items() if via_layers[cell] & numbers[name])
    shapes = sum(top.shapes(index).size() for (number, datatype), index in top_shapes(product_layout, top).items()
                 if number in numbers[name] and datatype != gds_fill.FILL_DATATYPE)
    return shapes, vias


before = {name: layer_counts(name) for name in altered}

# Swap the routing shapes that differ
for key, (removed, added, ring) in shape_changes.items():
    index = product_layers.get(key)
    if index is None:
        index = product_layout.layer(*key)
    doomed = []
    for shape in top.shapes(index).each():
        shape_id = shape_key(shape)
        if removed[shape_id] > 0 and not in_ring(shape):
            removed[shape_id] -= 1
            doomed.append(shape)
    for shape in doomed:
        top.shapes(index).erase(shape)
    inserted = 0
    if added:
        for shape in merged_top.shapes(merged_layers[key]).each():
            if added[shape_key(shape)] > 0:
                added[shape_key(shape)] -= 1
                top.shapes(index).insert(shape)
                inserted += 1
    if doomed or inserted:
        note(f"{layer_name(*key)}: {len(doomed)} shapes removed, {inserted} added, {ring} seal ring shapes kept")

# Swap the vias that differ, bringing in any new via cell
doomed = []
for instance in top.each_inst():
    key = instance_key(instance) if is_via(instance.cell) else None
    if key and vias_removed[key] > 0:
        vias_removed[key] -= 1
        doomed.append(instance)
for instance in doomed:
    instance.delete()
for instance in merged_top.each_inst():
    if not is_via(instance.cell):
        continue
    key = instance_key(instance)
    if vias_added[key] <= 0:
        continue
    vias_added[key] -= 1
    cell = product_layout.cell(instance.cell.name)
    if cell is None:
        cell = product_layout.create_cell(instance.cell.name)
        cell.copy_shapes(instance.cell)
        note(f"via cell {cell.name} brought in from {merged}")
    array = instance.cell_inst.dup()
    array.cell_index = cell.cell_index()
    top.insert(array, instance.prop_id)

# Drop the via cells that nothing places any more
for cell in product_layout.top_cells():
    if cell.cell_index() != top.cell_index() and is_via(cell):
        note(f"via cell {cell.name} no longer placed, dropped")
        product_layout.delete_cell(cell.cell_index())

# Fill the altered metals again
inside = filler.area_inside(edge_seal)
fill_numbers = dict(gds_fill.METAL_LAYERS)
densities = []
for name in altered:
    shapes, vias = layer_counts(name)
    summary = f"{name}: {before[name][0]} top shapes before, {shapes} after"
    if before[name][1] or vias:
        summary += f"; {before[name][1]} via placements before, {vias} after"
    if name not in fill_numbers:
        note(f"{summary}; no fill on this layer")
        continue
    fill_layer = product_layout.layer(fill_numbers[name], gds_fill.FILL_DATATYPE)
    fill_before = top.shapes(fill_layer).size()
    top.shapes(fill_layer).clear()
    try:
        total, drawn, filled = filler.metal(name, fill_numbers[name], inside)
    except gds_fill.FillError as error:
        fail(f"{name}: {error}")
    density = (drawn + filled) / chip_area
    densities.append(f"{name} {100 * density:.1f}%")
    note(f"{summary}; fill {fill_before} shapes before, {total} after; "
         f"density {100 * drawn / chip_area:.1f}% drawn, {100 * density:.1f}% with fill")

# Write the finished chip
if len(product_layout.top_cells()) != 1:
    fail(f"the finished layout has {len(product_layout.top_cells())} top cells")
options = pya.SaveLayoutOptions()
options.write_context_info = False
product_layout.write(output, options)
note(f"wrote {output}: {', '.join(densities) or 'no metal refilled'}")
