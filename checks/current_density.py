# Grid current density

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

import odb

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The drop analysis merges the nodes of a shape that lie closer than this
# pitch, and takes a via as one node pair when it is smaller. Its own
# constants are 10 um and ten routing pitches.
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10

BUCKET_UM = 10.0


class CheckError(Exception):
    pass


def progress(message):
    print(f"current-density: {message}", flush=True)


# Read the DC limits in mA per um of width, or in mA per cut. The LEF format
# reads a cut layer's value per square micron, but the kit gives it per via,
# as the SG13G2 Process Specification does (section 2.15).
def read_limits(path):
    limits = {}
    unread = []
    layer = None
    kind = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        words = text.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, kind = words[1], None
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "TYPE":
            kind = words[1]
        elif words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", text)
            if not layer or not match:
                unread.append(f"{path}:{number}: {line.strip()}")
                continue
            if kind not in ("ROUTING", "CUT"):
                unread.append(f"{path}:{number}: limit on layer {layer} of type {kind}")
                continue
            limits[layer] = (kind, float(match.group(1)))
    if unread:
        raise CheckError("unread current limits:\n  " + "\n  ".join(unread))
    if not limits:
        raise CheckError(f"no DCCURRENTDENSITY in {path}")
    return limits


def read_layout(def_path, lefs):
    db = odb.dbDatabase.create()
    for lef in lefs:
        if not os.path.isfile(lef):
            raise CheckError(f"LEF {lef} is missing")
        odb.read_lef(db, lef)
    if db.getTech() is None or db.getTech().findLayer("Metal1") is None:
        raise CheckError("the LEFs give no technology")
    if not os.path.isfile(def_path):
        raise CheckError(f"DEF {def_path} is missing")
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"cannot read DEF {def_path}")
    return db.getTech(), chip.getBlock()


class Grid:
    """The metal and vias of one supply net, as the drop analysis sees them."""

    def __init__(self, tech, block, net_name):
        self.dbu = block.getDbUnitsPerMicron()
        self.bucket = int(BUCKET_UM * self.dbu)
        self.net = block.findNet(net_name)
        if self.net is None:
            raise CheckError(f"net {net_name} is not in the layout")
        self.pitch = {}
        for layer in tech.getLayers():
            if layer.getRoutingLevel() > 0:
                self.pitch[layer.getName()] = min(int(NODE_PITCH_UM * self.dbu),
                                                  NODE_PITCH_TRACKS * max(1, layer.getPitch()))
        self.rects = defaultdict(list)
        self.vias = defaultdict(list)
        self.rect_count = 0
        self.via_count = 0
        self.skipped = 0
        self.collect_wires()
        self.collect_pins()

    def add_rect(self, layer, x0, y0, x1, y1):
        if layer.getRoutingLevel() == 0:
            return
        rect = (x0, y0, x1, y1)
        name = layer.getName()
        for bx in range(x0 // self.bucket, x1 // self.bucket + 1):
            for by in range(y0 // self.bucket, y1 // self.bucket + 1):
                self.rects[name, bx, by].append(rect)
        self.rect_count += 1

    def add_via(self, cut, x, y, cuts):
        self.vias[cut, x // self.bucket, y // self.bucket].append((x, y, cuts))
        self.via_count += 1

    def collect_wires(self):
        for wire in self.net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    self.collect_via(box)
                elif box.getDirection() == odb.dbSBox.OCTILINEAR:
                    self.skipped += 1
                else:
                    self.add_rect(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Count a small via as one node pair with all its cuts, and a large
    # one as a pair for each cut, as the drop analysis does.
    def collect_via(self, box):
        via = box.getTechVia() or box.getBlockVia()
        x, y = box.getViaXY()
        cuts = defaultdict(list)
        for shape in via.getBoxes():
            layer = shape.getTechLayer()
            x0, y0, x1, y1 = x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()
            if layer.getType() == "CUT":
                cuts[layer.getName()].append((x0, y0, x1, y1))
            else:
                self.add_rect(layer, x0, y0, x1, y1)
        bottom = via.getBottomLayer().getName()
        top = via.getTopLayer().getName()
        single = max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) < min(self.pitch[bottom], self.pitch[top])
        for cut, shapes in cuts.items():
            if single:
                self.add_via(cut, x, y, len(shapes))
            else:
                for x0, y0, x1, y1 in shapes:
                    self.add_via(cut, (x0 + x1) // 2, (y0 + y1) // 2, 1)

    def collect_pins(self):
        for iterm in self.net.getITerms():
            if not iterm.getInst().isPlaced():
                continue
            for layer, rect in iterm.getGeometries():
                self.add_rect(layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        for bterm in self.net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None:
                        self.add_rect(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def rects_at(self, layer, x, y):
        found = []
        for rect in self.rects.get((layer, x // self.bucket, y // self.bucket), ()):
            if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                found.append(rect)
        return found

    # Take the widest shape that holds both ends, or else the narrower end.
    # Along the layer's direction the analysis's slice of the merged metal is
    # at least that wide. Across it a slice can be narrower, and such short
    # links, from a pin's middle to its rail, are judged at the shape's width.
    def wire_width(self, layer, start, end):
        across = 3 if abs(end[0] - start[0]) > abs(end[1] - start[1]) else 2

        def extent(rect):
            return rect[across] - rect[across - 2]

        at_start = self.rects_at(layer, *start)
        at_end = self.rects_at(layer, *end)
        if not at_start or not at_end:
            return None, "no shape"
        shared = [rect for rect in at_start if rect in at_end]
        if shared:
            return max(extent(rect) for rect in shared) / self.dbu, "shape"
        return min(max(extent(rect) for rect in at_start),
                   max(extent(rect) for rect in at_end)) / self.dbu, "ends"

    # A via node may have moved onto a node of its shape within half the
    # node pitch, and vias whose nodes met were merged into one resistor.
    # Take the fewest cuts of any via that can stand behind the resistor.
    def via_cuts(self, cut, lower, start, upper, end):
        reach_lower = self.pitch[lower] // 2 + 1
        reach_upper = self.pitch[upper] // 2 + 1
        candidates = []
        x, y = start
        for bx in range((x - reach_lower) // self.bucket, (x + reach_lower) // self.bucket + 1):
            for by in range((y - reach_lower) // self.bucket, (y + reach_lower) // self.bucket + 1):
                for vx, vy, cuts in self.vias.get((cut, bx, by), ()):
                    if (abs(vx - start[0]) <= reach_lower and abs(vy - start[1]) <= reach_lower
                            and abs(vx - end[0]) <= reach_upper and abs(vy - end[1]) <= reach_upper):
                        candidates.append(cuts)
        if not candidates:
            return None, 0
        return min(candidates), len(candidates)


def read_voltages(path):
    rows = 0
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != VOLTAGE_HEADER:
                raise CheckError(f"{path} does not start with the header {','.join(VOLTAGE_HEADER)}")
            for number, row in enumerate(reader, 2):
                try:
                    if len(row) != 6:
                        raise ValueError
                    float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unread line {','.join(row)}")
                rows += 1
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if rows == 0:
        raise CheckError(f"{path} lists no instance terminal")
    return rows


def judge_net(tech, grid, limits, net, current_path):
    worst = {}
    counts = defaultdict(int)
    problems = []
    bases = defaultdict(int)
    rows = 0
    dbu = grid.dbu
    routing = {layer.getName(): layer for layer in tech.getLayers() if layer.getRoutingLevel() > 0}

    def point(x, y):
        return (int(round(float(x) * dbu)), int(round(float(y) * dbu)))

    try:
        handle = open(current_path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {current_path}: {error}")
    with handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_HEADER:
            raise CheckError(f"{current_path} does not start with the header {','.join(CURRENT_HEADER)}")
        for number, row in enumerate(reader, 2):
            where = f"{current_path}:{number}"
            rows += 1
            try:
                if len(row) != 7:
                    raise ValueError
                lower, upper = row[0], row[3]
                start, end = point(row[1], row[2]), point(row[4], row[5])
                amperes = abs(float(row[6]))
                if not all(math.isfinite(value) for value in (*start, *end, amperes)):
                    raise ValueError
            except (ValueError, OverflowError):
                problems.append(f"{where}: unread line {','.join(row)}")
                continue
            if lower not in routing or upper not in routing:
                problems.append(f"{where}: layer {lower} or {upper} is no routing layer of the layout")
                continue

            # Wire
            if lower == upper:
                layer = lower
                width, basis = grid.wire_width(layer, start, end)
                if width is None:
                    problems.append(f"{where}: no {layer} shape of {net} holds the segment")
                    continue
                bases[basis] += 1
                amount = width
            # Via between adjacent layers
            else:
                if routing[lower].getRoutingLevel() > routing[upper].getRoutingLevel():
                    lower, upper, start, end = upper, lower, end, start
                cut_layer = routing[lower].getUpperLayer()
                if cut_layer is None or cut_layer.getUpperLayer() is None \
                        or cut_layer.getUpperLayer().getName() != upper:
                    problems.append(f"{where}: {lower} and {upper} are not joined by one cut layer")
                    continue
                layer = cut_layer.getName()
                cuts, candidates = grid.via_cuts(layer, lower, start, upper, end)
                if cuts is None:
                    problems.append(f"{where}: no {layer} via of {net} lies near the resistor")
                    continue
                bases["via" if candidates == 1 else "via, fewest of several"] += 1
                amount = cuts

            if layer not in limits:
                problems.append(f"{where}: the technology LEF gives {layer} no current limit")
                continue
            if amount <= 0:
                problems.append(f"{where}: the {layer} metal under the resistor has no width")
                continue
            kind, density = limits[layer]
            limit_ma = density * amount
            ratio = amperes * 1e3 / limit_ma
            counts[layer] += 1
            if layer not in worst or ratio > worst[layer]["ratio"]:
                worst[layer] = {"ratio": ratio, "ma": amperes * 1e3, "amount": amount, "kind": kind,
                                "limit": limit_ma, "start": start, "end": end}
    if rows == 0:
        problems.append(f"{current_path} holds no segment")
    return worst, counts, bases, rows, problems


# Take the number of resistors that the analysis solved from its log, so
# that a file cut short at a line's end is seen.
def read_resistor_count(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    found = re.findall(r"^Number of resistors\s*:\s*(\d+)\s*$", text, re.M)
    if len(found) != 1:
        raise CheckError(f"{path} gives no single number of resistors")
    return int(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off folder of a power and ir run")
    parser.add_argument("--limits", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the layout, in read order")
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]
    def_path = f"{args.signoff}/layout/final.def"
    lines = [f"# Grid current density, {args.level}",
             f"sign-off folder  {args.signoff}",
             f"layout           {def_path}",
             f"limits           {args.limits}",
             ""]
    problems = []
    results = []

    try:
        limits = read_limits(args.limits)
        progress(f"{args.level}: {len(limits)} layer limits from {args.limits}")
        tech, block = read_layout(def_path, args.lef)
        progress(f"{args.level}: read {def_path}")
        for net in nets:
            grid = Grid(tech, block, net)
            progress(f"{args.level} {net}: {grid.rect_count} shapes and {grid.via_count} via nodes")
            if grid.skipped:
                problems.append(f"{net}: {grid.skipped} octilinear wires are not read")
            terminals = read_voltages(f"{args.signoff}/ir/{net}.voltage.csv")
            worst, counts, bases, rows, net_problems = judge_net(
                tech, grid, limits, net, f"{args.signoff}/ir/{net}.current.csv")
            solved = read_resistor_count(f"{args.signoff}/ir/{net}.log")
            if rows != solved:
                net_problems.append(f"{rows} resistors in the current file, {solved} in the analysis log")
            progress(f"{args.level} {net}: {sum(counts.values())} of {solved} resistors judged, "
                     f"{len(net_problems)} problems, {terminals} terminals in the voltage file")
            results.append((net, worst, counts, bases, terminals))
            dbu = grid.dbu
            problems.extend(f"{net}: {problem}" for problem in net_problems)
    except CheckError as error:
        problems.append(str(error))

    # Report
    header = f"{'net':5} {'layer':10} {'resistors':>9} {'worst_mA':>10} {'width_um':>9} {'cuts':>5} " \
             f"{'limit_mA':>9} {'ratio':>7}  worst at (um)"
    lines.append(header)
    overall = None
    for net, worst, counts, bases, terminals in results:
        order = sorted(worst, key=lambda name: tech.findLayer(name).getNumber())
        for layer in order:
            item = worst[layer]
            width = f"{item['amount']:.3f}" if item["kind"] == "ROUTING" else "-"
            cuts = f"{item['amount']}" if item["kind"] == "CUT" else "-"
            place = "({:.3f} {:.3f})-({:.3f} {:.3f})".format(*(value / dbu for value in item["start"] + item["end"]))
            lines.append(f"{net:5} {layer:10} {counts[layer]:>9} {item['ma']:>10.4f} {width:>9} {cuts:>5} "
                         f"{item['limit']:>9.3f} {item['ratio']:>7.3f}  {place}")
            if overall is None or item["ratio"] > overall[0]:
                overall = (item["ratio"], net, layer)
        basis = ", ".join(f"{name} {count}" for name, count in sorted(bases.items()))
        lines.append(f"{net:5} basis: {basis}; {terminals} instance terminals")
    lines.append("")
    lines.append("A wire's width is the widest shape of the net that holds both ends of its")
    lines.append("resistor, or else the narrower end's widest shape. A via's cuts are the fewest")
    lines.append("of any via that can stand behind its resistor. Cut limits are per via.")
    lines.append("")
    failed = bool(problems) or overall is None
    for problem in problems[:50]:
        lines.append(f"ERROR: {problem}")
    if len(problems) > 50:
        lines.append(f"ERROR: {len(problems) - 50} more problems")
    if overall is not None and overall[0] > 1.0:
        failed = True
        lines.append(f"verdict: FAIL, current above the limit, worst ratio {overall[0]:.3f} on {overall[1]} {overall[2]}")
    elif failed:
        lines.append(f"verdict: FAIL, {len(problems)} problems, so the grid is not judged in full")
    else:
        lines.append(f"verdict: PASS, worst ratio {overall[0]:.3f} on {overall[1]} {overall[2]}")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    progress(f"{args.level}: report in {args.report}")
    sys.exit(1 if failed else 0)


main()
