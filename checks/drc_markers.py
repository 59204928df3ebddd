# Metal markers of the chip's DRC against the merged layout

import argparse
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

# Minimum areas (um2) of the kit's layout rules, and minimum widths and
# spaces (um, Euclidean as in the kit's deck), by rule and GDS layer
RULES = {"M2.d": (10, 0.144), "M3.d": (30, 0.144), "M4.d": (50, 0.144), "M5.d": (67, 0.144)}
WIDTHS = {"M2.a": (10, 0.20), "M3.a": (30, 0.20), "M4.a": (50, 0.20), "M5.a": (67, 0.20)}
SPACES = {"M2.b": (10, 0.21), "M3.b": (30, 0.21), "M4.b": (50, 0.21), "M5.b": (67, 0.21)}


def markers(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"drc_markers: cannot read {path}: {error}")
    found = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in RULES and rule not in WIDTHS and rule not in SPACES:
            continue
        values = item.find("values")
        text = values[0].text if values is not None and len(values) else ""
        if rule in RULES:
            match = re.match(r"polygon: \((.*)\)$", text or "")
        else:
            match = re.match(r"edge-pair: \((.*)\)\|\((.*)\)$", text or "")
        if not match:
            sys.exit(f"drc_markers: {path}: marker of {rule} not understood: {text}")
        pairs = ";".join(match.groups()).split(";")
        points = [tuple(float(v) for v in pair.split(",")) for pair in pairs]
        found.append((rule, points))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("lyrdb", nargs="+")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    items = []
    for path in options.lyrdb:
        items.extend(markers(path))
    print(f"drc_markers: {len(items)} metal markers in {len(options.lyrdb)} reports")

    small = 0
    lines = []
    for rule, points in items:
        if rule not in RULES:
            layer, distance = WIDTHS[rule] if rule in WIDTHS else SPACES[rule]
            index = layout.find_layer(layer, 0)
            if index is None:
                sys.exit(f"drc_markers: {options.gds} has no layer {layer}/0")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            box = db.DBox(min(xs), min(ys), max(xs), max(ys))
            window = box.enlarged(2.0, 2.0)
            shapes = db.Region(top.begin_shapes_rec_touching(index, window.to_itype(layout.dbu)))
            shapes.merge()
            limit = int(round(distance / layout.dbu))
            if rule in WIDTHS:
                errors = shapes.width_check(limit, False, db.Metrics.Euclidian)
            else:
                errors = shapes.space_check(limit, False, db.Metrics.Euclidian)
            near = box.enlarged(0.01, 0.01).to_itype(layout.dbu)
            hits = [pair for pair in errors.each() if pair.bbox().touches(near)]
            if hits:
                small += 1
            lines.append(f"{rule:6s} {points[0][0]:10.3f} {points[0][1]:10.3f} {len(hits):8d} {'found' if hits else 'none'}")
            continue
        layer, limit = RULES[rule]
        index = layout.find_layer(layer, 0)
        if index is None:
            sys.exit(f"drc_markers: {options.gds} has no layer {layer}/0")
        marker = db.DPolygon([db.DPoint(x, y) for x, y in points])
        window = marker.bbox().enlarged(2.0, 2.0)
        shapes = db.Region(top.begin_shapes_rec_touching(index, window.to_itype(layout.dbu)))
        shapes.merge()
        inside = [poly for poly in shapes.each() if poly.inside(marker.to_itype(layout.dbu).bbox().center())]
        if len(inside) != 1:
            sys.exit(f"drc_markers: no single merged {rule} polygon holds the marker at {points[0]}")
        area = inside[0].area() * layout.dbu * layout.dbu
        if area < limit:
            small += 1
        lines.append(f"{rule:6s} {points[0][0]:10.3f} {points[0][1]:10.3f} {area:8.4f} {'below' if area < limit else 'above'}")

    with open(options.report, "w") as out:
        out.write("# Min-area markers against the merged layout\n")
        out.write(f"gds     {options.gds}\n")
        for path in options.lyrdb:
            out.write(f"report  {path}\n")
        out.write("rule        x_um       y_um  area_um2 against the limit (width and space: pairs found)\n")
        out.write("\n".join(lines) + "\n")
        verdict = "PASS" if small == 0 else "FAIL"
        out.write(f"verdict: {verdict}, {small} of {len(items)} markers confirmed on the merged layout\n")
    print(f"drc_markers: {small} of {len(items)} markers confirmed on the merged layout; report in {options.report}")
    sys.exit(0 if small == 0 else 1)


if __name__ == "__main__":
    main()
