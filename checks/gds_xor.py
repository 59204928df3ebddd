#!/usr/bin/env python3
# GDS XOR by layer

import argparse
import collections
import datetime
import hashlib
import json
import pathlib
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

TILE_UM = 250.0


def note(message):
    print(f"xor: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def um(value, dbu):
    return round(value * dbu, 3)


def box_um(box, dbu):
    return [um(box.left, dbu), um(box.bottom, dbu), um(box.right, dbu), um(box.top, dbu)]


# Layer names of the kit's layer properties file, in its order
class Kit:
    def __init__(self, path):
        self.names = {}
        self.numbers = collections.defaultdict(set)
        self.base_of = {}
        self.order = {}
        for entry in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
            name = (entry.findtext("name") or "").strip()
            source = (entry.findtext("source") or "").split("@")[0].strip()
            try:
                layer, datatype = (int(value) for value in source.split("/"))
            except ValueError:
                continue
            if not name:
                continue
            base = name.split(".")[0]
            self.names[(layer, datatype)] = name
            self.numbers[base].add(layer)
            self.base_of.setdefault(layer, base)
            self.order.setdefault(base, len(self.order))
        if not self.names:
            raise ValueError(f"{path} names no layer")

    def name(self, layer, datatype):
        if (layer, datatype) in self.names:
            return self.names[(layer, datatype)]
        if layer in self.base_of:
            return f"{self.base_of[layer]}.unnamed"
        return "unnamed"

    def mask(self, layer):
        return self.base_of.get(layer, f"unnamed {layer}")

    def rank(self, layer, datatype):
        return (self.order.get(self.base_of.get(layer), len(self.order)), layer, datatype)


def read_gds(path, failures):
    if not path.is_file():
        failures.append(f"{path} is missing")
        return None
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        failures.append(f"{path} is unreadable: {str(error).splitlines()[0]}")
        return None
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        failures.append(f"{path} holds {len(tops)} top cells ({' '.join(tops[:5])}), not one")
        return None
    return layout


# Count the placements of every cell in the top cell, arrays unrolled
def placements(layout):
    counts = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = counts.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += count * instance.size()
    return counts


def flat_counts(layout, counts, index):
    shapes = texts = 0
    for cell_index, count in counts.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        if cell_shapes.is_empty():
            continue
        cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        shapes += count * (cell_shapes.size() - cell_texts)
        texts += count * cell_texts
    return shapes, texts


def flat_texts(layout, index):
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y, text.trans.rot) for text in texts.each())


# XOR the flattened layer tile by tile, then join the pieces cut at tile edges
def tiled_xor(base, base_index, new, new_index, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("base", base, base.top_cell().cell_index(), base_index)
    processor.input("new", new, new.top_cell().cell_index(), new_index)
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, base ^ new)")
    processor.execute("xor")
    return result.merged()


def describe(path, layout):
    top = layout.top_cell()
    return {
        "path": str(path),
        "sha256": sha256(path),
        "top": top.name,
        "bbox_um": box_um(top.bbox(), layout.dbu),
        "dbu_um": layout.dbu,
    }


def write_report(path, data):
    lines = ["XOR of two GDS files by layer", ""]
    for side in ("base", "new"):
        entry = data.get(side)
        if entry:
            box = entry["bbox_um"]
            lines.append(f"{side:5} {entry['path']}")
            lines.append(f"      sha256 {entry['sha256']}, top {entry['top']}, "
                         f"box ({box[0]}, {box[1]}) to ({box[2]}, {box[3]}) um")
        else:
            lines.append(f"{side:5} {data['inputs'][side]} not read")
    allowed = ", ".join(f"{name} ({'/'.join(str(n) for n in numbers)}/*)" for name, numbers in data["allowed"].items())
    lines.append(f"allowed to differ: {allowed or 'no layer'}")
    lines.append(f"tiles of {TILE_UM:g} um, {data['threads']} threads")
    lines.append("")

    differing = [layer for layer in data["layers"] if layer["differs"]]
    header = (f"{'layer':20} {'gds':>7} {'xor shapes':>11} {'base shapes':>12} {'new shapes':>12} "
              f"{'text diffs':>10}  {'allowed':7}  differences within (um)")
    lines += ["Differing layers (flat counts, texts apart from shapes)", "", header]
    for layer in differing:
        box = layer["xor_bbox_um"]
        where = f"({box[0]}, {box[1]}) to ({box[2]}, {box[3]})" if box else "texts only"
        gds = f"{layer['layer']}/{layer['datatype']}"
        lines.append(f"{layer['name']:20} {gds:>7} {layer['xor_shapes']:>11} "
                     f"{layer['base_shapes']:>12} {layer['new_shapes']:>12} {layer['text_differences']:>10}  "
                     f"{'yes' if layer['allowed'] else 'no':7}  {where}")
    if not differing:
        lines.append("none")
    outside = [layer for layer in differing if not layer["allowed"]]
    lines += ["", f"layers compared: {len(data['layers'])}, differing: {len(differing)}, "
              f"outside the allowed list: {len(outside)}"]
    lines += [f"FAIL {failure}" for failure in data["failures"]]
    lines.append(f"verdict: {data['verdict'].upper()}")
    path.write_text("\n".join(lines) + "\n")


def compare(args):
    started = time.time()
    failures = []
    try:
        kit = Kit(args.layers)
    except (OSError, ValueError, xml.etree.ElementTree.ParseError) as error:
        note(f"FAIL, no layer names: {error}")
        sys.exit(1)
    allowed = {}
    for name in args.allow.split():
        if name not in kit.numbers:
            note(f"FAIL, {name} is not a layer of {args.layers}")
            sys.exit(1)
        allowed[name] = sorted(kit.numbers[name])
    allowed_numbers = {number for numbers in allowed.values() for number in numbers}

    args.out.mkdir(parents=True, exist_ok=True)
    report = args.out / "xor.rpt"
    listing = args.out / "xor.json"
    for stale in (report, listing):
        stale.unlink(missing_ok=True)

    # Read both files
    base = read_gds(args.base, failures)
    new = read_gds(args.new, failures)
    data = {
        "writer": "checks/gds_xor.py",
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "inputs": {"base": str(args.base), "new": str(args.new)},
        "layer_properties": str(args.layers),
        "allowed": allowed,
        "threads": args.threads,
        "layers": [],
        "differing": [],
        "failures": failures,
    }
    if base and new:
        data["base"] = describe(args.base, base)
        data["new"] = describe(args.new, new)
        note(f"read {args.base} and {args.new} in {time.time() - started:.0f} s")
        if base.dbu != new.dbu:
            failures.append(f"database units differ: {base.dbu} um and {new.dbu} um")
    if base and new and base.dbu == new.dbu:
        for key, text in (("top", "top cells"), ("bbox_um", "top cell boxes")):
            if data["base"][key] != data["new"][key]:
                failures.append(f"{text} differ: {data['base'][key]} and {data['new'][key]}")

        # XOR every layer that either file holds
        keys = {(info.layer, info.datatype) for layout in (base, new)
                for info in map(layout.get_info, layout.layer_indexes())}
        keys = sorted(keys, key=lambda key: kit.rank(*key))
        base_counts = placements(base)
        new_counts = placements(new)
        for number, (layer, datatype) in enumerate(keys, 1):
            step = time.time()
            name = kit.name(layer, datatype)
            base_index = base.layer(layer, datatype)
            new_index = new.layer(layer, datatype)
            base_shapes, base_texts = flat_counts(base, base_counts, base_index)
            new_shapes, new_texts = flat_counts(new, new_counts, new_index)
            result = tiled_xor(base, base_index, new, new_index, args.threads)
            text_differences = 0
            if base_texts or new_texts:
                base_set = flat_texts(base, base_index)
                new_set = flat_texts(new, new_index)
                text_differences = sum(((base_set - new_set) + (new_set - base_set)).values())
            record = {
                "name": name,
                "mask": kit.mask(layer),
                "layer": layer,
                "datatype": datatype,
                "base_shapes": base_shapes,
                "new_shapes": new_shapes,
                "base_texts": base_texts,
                "new_texts": new_texts,
                "xor_shapes": result.count(),
                "xor_bbox_um": None if result.is_empty() else box_um(result.bbox(), base.dbu),
                "text_differences": text_differences,
                "allowed": layer in allowed_numbers,
                "seconds": round(time.time() - step, 1),
            }
            record["differs"] = record["xor_shapes"] > 0 or text_differences > 0
            data["layers"].append(record)
            state = "identical"
            if record["differs"]:
                state = (f"{record['xor_shapes']} XOR shapes, {text_differences} texts differ, "
                         f"{'allowed' if record['allowed'] else 'NOT ALLOWED'}")
            texts = f", {base_texts} and {new_texts} texts" if base_texts or new_texts else ""
            note(f"[{number}/{len(keys)}] {name} {layer}/{datatype}: {state} "
                 f"({base_shapes} and {new_shapes} shapes{texts}, {record['seconds']:.1f} s)")
            if record["differs"] and not record["allowed"]:
                failures.append(f"{name} {layer}/{datatype} differs and is not in the allowed list")

    data["differing"] = [{key: layer[key] for key in ("name", "mask", "layer", "datatype", "xor_shapes",
                                                      "text_differences", "allowed")}
                         for layer in data["layers"] if layer["differs"]]
    data["verdict"] = "fail" if failures else "pass"
    data["seconds"] = round(time.time() - started, 1)
    listing.write_text(json.dumps(data, indent=2) + "\n")
    write_report(report, data)

    for failure in failures:
        note(f"FAIL {failure}")
    if failures:
        note(f"FAIL, {len(failures)} problems in {data['seconds']:.0f} s, see {report}")
        sys.exit(1)
    changed = sorted({layer["mask"] for layer in data["differing"]}, key=lambda mask: kit.order.get(mask, len(kit.order)))
    note(f"PASS, {len(data['layers'])} layers compared in {data['seconds']:.0f} s, "
         f"{len(data['differing'])} differ, all within the allowed list ({' '.join(changed) or 'none'})")


def grouped(layers):
    groups = collections.OrderedDict()
    for layer in layers:
        groups.setdefault(layer["mask"], []).append(f"{layer['layer']}/{layer['datatype']} {layer['name']}")
    return groups


# Mask list of a metal-only change, from a passed XOR
def masks(args):
    data = json.loads(args.xor.read_text())
    if data.get("verdict") != "pass":
        note(f"FAIL, {args.xor} holds no passed XOR")
        sys.exit(1)
    digest = sha256(args.gds)
    if digest != data["new"]["sha256"]:
        note(f"FAIL, {args.gds} is not the GDS that {args.xor} compared ({data['new']['path']})")
        sys.exit(1)
    if sha256(args.product) != data["base"]["sha256"]:
        note(f"FAIL, {args.product} is not the product chip that {args.xor} compared ({data['base']['path']})")
        sys.exit(1)

    differing = [layer for layer in data["layers"] if layer["differs"]]
    altered = {layer["mask"] for layer in differing if layer["xor_shapes"]}
    changed = grouped(layer for layer in differing if layer["mask"] in altered)
    relabelled = grouped(layer for layer in differing if layer["mask"] not in altered)
    kept = grouped(layer for layer in data["layers"] if not layer["differs"] and layer["mask"] not in altered)
    width = max(len(mask) for mask in list(changed) + list(relabelled) + list(kept))
    lines = [
        f"Masks of the metal-only chip {data['new']['top']}",
        "",
        f"Written by checks/gds_xor.py from {args.xor} ({data['written']}), report {args.xor.with_name('xor.rpt')}.",
        f"Metal-only chip: {args.gds.name}, SHA-256 {digest}, copied from {data['new']['path']}.",
        f"Product chip: {data['base']['path']}, SHA-256 {data['base']['sha256']}.",
        f"Layers allowed to differ: {' '.join(data['allowed'])}.",
        "",
        "Masks that the change alters, with their differing layers:",
    ]
    lines += [f"  {mask:{width}}  {', '.join(layers)}" for mask, layers in changed.items()] or ["  none"]
    if relabelled:
        lines += ["", "Layers whose texts alone differ, which leave their masks unchanged:"]
        lines += [f"  {mask:{width}}  {', '.join(layers)}" for mask, layers in relabelled.items()]
    lines += [
        "",
        "Every other mask is reused from the product chip. These layers, masks and markers alike, are identical in both files:",
    ]
    lines += [f"  {mask:{width}}  {', '.join(layers)}" for mask, layers in kept.items()]
    args.out.write_text("\n".join(lines) + "\n")
    note(f"wrote {args.out}: {len(changed)} masks altered ({' '.join(changed) or 'none'}), {len(kept)} layer groups identical")


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("compare", help="XOR two GDS files")
    run.add_argument("--base", required=True, type=pathlib.Path)
    run.add_argument("--new", required=True, type=pathlib.Path)
    run.add_argument("--layers", required=True, type=pathlib.Path, help="the kit's KLayout layer properties (.lyp)")
    run.add_argument("--allow", default="", help="names of the layers that may differ, with all their datatypes")
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--out", required=True, type=pathlib.Path, help="folder for xor.rpt and xor.json")
    run.set_defaults(handler=compare)
    listing = commands.add_parser("masks", help="write the mask list of a passed XOR")
    listing.add_argument("--xor", required=True, type=pathlib.Path)
    listing.add_argument("--gds", required=True, type=pathlib.Path, help="the GDS that is handed off")
    listing.add_argument("--product", required=True, type=pathlib.Path, help="the product chip's GDS")
    listing.add_argument("--out", required=True, type=pathlib.Path)
    listing.set_defaults(handler=masks)
    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
