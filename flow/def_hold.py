#!/usr/bin/env python3
"""Hold the routed nets of a DEF as special wiring"""

import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# Net options that special nets take as they are
KEPT_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "FIXEDBUMP"}


def fail(message):
    sys.exit(f"def_hold: ERROR: {message}")


def tokens_of(line):
    return TOKEN.findall(line)


# Technology

class Technology:
    def __init__(self):
        self.layers = []
        self.kinds = {}
        self.widths = {}
        self.extensions = {}
        self.vias = {}
        self.rules = {}

    def order(self, layer):
        if layer not in self.kinds:
            fail(f"layer {layer} is in no LEF")
        return self.layers.index(layer)

    def routing(self, layer):
        return self.kinds.get(layer) == "ROUTING"


def lef_microns(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text} is not a number")


def read_lef(path, tech):
    try:
        with open(path) as lef:
            lines = [line.split("#", 1)[0] for line in lef]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        keyword = words[0].upper()
        if keyword not in {"LAYER", "VIA", "NONDEFAULTRULE", "VIARULE", "MACRO", "SITE", "ARRAY",
                           "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "UNITS", "BEGINEXT"}:
            continue

        # Take a block up to its END line
        named = keyword in {"LAYER", "VIA", "NONDEFAULTRULE", "VIARULE", "MACRO", "SITE", "ARRAY"}
        if named and len(words) < 2:
            fail(f"{path} line {index}: {keyword} without a name")
        end = ["ENDEXT"] if keyword == "BEGINEXT" else ["END", words[1] if named else keyword]
        body = []
        while index < len(lines) and lines[index].split()[:len(end)] != end:
            body.append(lines[index])
            index += 1
        if index == len(lines):
            fail(f"{path}: {keyword} {words[1] if named else ''} has no END")
        index += 1
        if keyword == "LAYER":
            read_lef_layer(words[1], body, tech, path)
        elif keyword == "VIA":
            tech.vias[words[1]] = via_layers(body)
        elif keyword == "NONDEFAULTRULE":
            read_lef_rule(words[1], body, tech, path)


def read_lef_layer(name, body, tech, path):
    if name not in tech.kinds:
        tech.layers.append(name)
    for line in body:
        words = line.replace(";", " ;").split()
        if len(words) >= 3 and words[0] == "TYPE":
            tech.kinds[name] = words[1].upper()
        elif len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and name not in tech.widths:
            tech.widths[name] = lef_microns(words[1], f"{path} layer {name}")
        elif len(words) == 3 and words[0] == "WIREEXTENSION":
            tech.extensions[name] = lef_microns(words[1], f"{path} layer {name}")


def via_layers(body):
    layers = []
    for line in body:
        words = line.replace(";", " ;").split()
        if len(words) >= 2 and words[0] == "LAYER" and words[1] not in layers:
            layers.append(words[1])
    return layers


def read_lef_rule(name, body, tech, path):
    rule = tech.rules.setdefault(name, {"widths": {}, "extensions": {}, "lef": True})
    layer = None
    for line in body:
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "VIA" and len(words) >= 2:
            layer = None
        elif words[0] == "END":
            layer = None
        elif layer and words[0] == "WIDTH" and len(words) >= 2:
            rule["widths"][layer] = lef_microns(words[1], f"{path} rule {name}")
        elif layer and words[0] == "WIREEXTENSION" and len(words) >= 2:
            rule["extensions"][layer] = lef_microns(words[1], f"{path} rule {name}")
    # The vias of a rule stand in the LEF by name as well
    index = 0
    while index < len(body):
        words = body[index].split()
        index += 1
        if len(words) >= 2 and words[0] == "VIA":
            via = words[1]
            layers = []
            while index < len(body) and body[index].split()[:2] != ["END", via]:
                layers += [layer for layer in via_layers([body[index]]) if layer not in layers]
                index += 1
            tech.vias[via] = layers


# DEF sections

def find_line(lines, pattern, start=0):
    compiled = re.compile(pattern)
    for index in range(start, len(lines)):
        if compiled.match(lines[index]):
            return index
    return None


def entries(lines, start, end):
    """Split a section's lines into entries, each a list of line indices and its tokens"""
    found = []
    current = None
    for index in range(start, end):
        words = tokens_of(lines[index])
        if not words:
            if current is not None:
                current[0].append(index)
            continue
        if current is None:
            if words[0] != "-":
                fail(f"line {index + 1}: an entry must begin with '-': {lines[index].strip()}")
            current = ([], [])
        current[0].append(index)
        current[1].extend(words)
        if words[-1] == ";":
            found.append(current)
            current = None
    if current is not None:
        fail(f"line {current[0][0] + 1}: the entry of {current[1][1]} has no ';'")
    return found


def section(lines, name):
    start = find_line(lines, rf"^\s*{name}\s+\d+\s*;")
    if start is None:
        return None, None
    end = find_line(lines, rf"^\s*END\s+{name}\b", start)
    if end is None:
        fail(f"{name} has no END")
    return start, end


def split_net(words, where):
    """Name, connection token groups and options (keyword, tokens) of a net entry"""
    words = words[:-1]
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        start = index
        if words[index] == "MUSTJOIN":
            index += 1
        if index >= len(words) or words[index] != "(":
            fail(f"{where}: net {name}: cannot read its connections at '{words[index] if index < len(words) else ''}'")
        close = words.index(")", index)
        connections.append(words[start:close + 1])
        index = close + 1
    options = []
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            fail(f"{where}: net {name}: cannot read '{' '.join(words[index:index + 4])}'")
        keyword = words[index + 1]
        index += 2
        start = index
        while index < len(words) and words[index] != "+":
            index += 1
        options.append((keyword, words[start:index]))
    return name, connections, options


def read_def_rules(lines, tech):
    start, end = section(lines, "NONDEFAULTRULES")
    if start is None:
        return
    for _, words in entries(lines, start + 1, end):
        name = words[1]
        rule = {"widths": {}, "extensions": {}, "lef": False}
        index = 2
        layer = None
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                index += 2
            elif word == "WIDTH" and layer:
                rule["widths"][layer] = int(words[index + 1])
                index += 2
            elif word == "WIREEXT" and layer:
                rule["extensions"][layer] = int(words[index + 1])
                index += 2
            elif word in {"VIA", "VIARULE", "MINCUTS", "DIAGWIDTH", "SPACING"}:
                layer = layer if word in {"DIAGWIDTH", "SPACING"} else None
                index += 2 if word != "MINCUTS" else 3
            else:
                index += 1
        tech.rules[name] = rule


def read_def_vias(lines, tech):
    start, end = section(lines, "VIAS")
    if start is None:
        return
    for _, words in entries(lines, start + 1, end):
        name = words[1]
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers = words[index + 1:index + 4]
            elif word in {"RECT", "POLYGON"} and words[index - 1] == "+":
                if words[index + 1] not in layers:
                    layers.append(words[index + 1])
        tech.vias[name] = layers


# Wiring

class Held:
    def __init__(self):
        self.paths = []
        self.rects = []
        self.segments = 0
        self.vias = 0
        self.patches = 0
        self.split = 0


def to_dbu(value, units, where):
    dbu = value * units
    if abs(dbu - round(dbu)) > 1e-6:
        fail(f"{where}: {value} um is off the {units} per um grid")
    return int(round(dbu))


def wire_width(tech, rule, layer, taper, units, where):
    """Width of a wire in DEF units, from its rule or its layer"""
    if not tech.routing(layer):
        fail(f"{where}: a wire on {layer}, which is no routing layer")
    # TAPER takes the default width, TAPERRULE another rule's
    name = rule if taper is None else (taper or None)
    if name is not None:
        if name not in tech.rules:
            fail(f"{where}: rule {name} is in neither the DEF nor a LEF")
        values = tech.rules[name]
        if layer in values["widths"]:
            width = values["widths"][layer]
            width = to_dbu(width, units, where) if values["lef"] else width
            extension = values["extensions"].get(layer)
            if extension is not None:
                extension = to_dbu(extension, units, where) if values["lef"] else extension
                if extension * 2 != width:
                    fail(f"{where}: rule {name} extends {layer} by {extension}, not half its width")
            return check_width(width, layer, where)
    if layer not in tech.widths:
        fail(f"{where}: layer {layer} has no WIDTH in the LEFs")
    width = to_dbu(tech.widths[layer], units, where)
    if layer in tech.extensions and to_dbu(tech.extensions[layer], units, where) * 2 != width:
        fail(f"{where}: {layer} has a WIREEXTENSION other than half its width")
    return check_width(width, layer, where)


def check_width(width, layer, where):
    # A special wire lies half its width each side of its centre line
    if width % 2:
        fail(f"{where}: {layer} is {width} wide, an odd number of DEF units")
    return width


def other_layer(tech, via, layer, where):
    if via not in tech.vias:
        fail(f"{where}: via {via} is in neither the DEF nor a LEF")
    routing = [name for name in tech.vias[via] if tech.routing(name)]
    if len(routing) != 2 or layer not in routing:
        fail(f"{where}: via {via} on layers {' '.join(tech.vias[via])} does not join {layer}")
    return routing[1] if routing[0] == layer else routing[0]


def bottom_layer(tech, via):
    routing = [name for name in tech.vias[via] if tech.routing(name)]
    return min(routing, key=tech.order)


def read_point(words, index, last, where):
    """Point at words[index] == '(': x, y, extension or None, and the next index"""
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        fail(f"{where}: point ( {' '.join(values)} ) is not ( x y [ext] )")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                fail(f"{where}: '*' in the first point of a path")
            point.append(last[axis])
        else:
            point.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return point[0], point[1], extension, close + 1


def hold_path(words, tech, rule, units, held, where):
    """Turn one routing statement (layer and points) into special paths and rectangles"""
    layer = words[0]
    index = 1
    taper = None
    if index < len(words) and words[index] == "TAPER":
        taper = ""
        index += 1
    elif index < len(words) and words[index] == "TAPERRULE":
        taper = words[index + 1]
        index += 2
    if index < len(words) and words[index] == "STYLE":
        fail(f"{where}: STYLE wiring is not supported")
    last = None
    mask = None
    while index < len(words):
        word = words[index]
        if word == "MASK":
            mask = words[index + 1]
            index += 2
            continue
        # A virtual point starts the next segment without joining the last
        if word == "VIRTUAL":
            x, y, _, index = read_point(words, index + 1, last, where)
            last = (x, y, None)
            continue
        if word == "(":
            x, y, extension, index = read_point(words, index, last, where)
            if last is not None:
                add_segment(tech, rule, taper, units, layer, last, (x, y, extension), mask, held, where)
            last = (x, y, extension)
            mask = None
            continue
        if word == "RECT":
            if last is None or words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"]:
                fail(f"{where}: RECT without a point before it, or not of four values")
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            hold_rect(layer, mask, last[0] + min(dx1, dx2), last[1] + min(dy1, dy2), last[0] + max(dx1, dx2),
                      last[1] + max(dy1, dy2), held, where)
            mask = None
            index += 7
            continue
        if last is None:
            fail(f"{where}: via {word} without a point before it")
        via = word
        index += 1
        orient = None
        if index < len(words) and words[index] in ORIENTS:
            orient = words[index]
            index += 1
        next_layer = other_layer(tech, via, layer, where)
        held.paths.append((bottom_layer(tech, via), 0, [f"( {last[0]} {last[1]} )"]
                           + ([f"MASK {mask}"] if mask else []) + [via] + ([orient] if orient else [])))
        held.vias += 1
        layer = next_layer
        mask = None
        last = (last[0], last[1], None)


def hold_rect(layer, mask, x1, y1, x2, y2, held, where):
    # The DEF reader refuses a special rectangle whose sides are both odd: lay
    # two that overlap by all but one unit instead
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        if x2 - x1 > 1:
            boxes = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
        elif y2 - y1 > 1:
            boxes = [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
        else:
            fail(f"{where}: RECT ( {x1} {y1} ) ( {x2} {y2} ) is one unit square")
        held.split += 1
    else:
        boxes = [(x1, y1, x2, y2)]
    for box in boxes:
        held.rects.append((layer, mask, box[:2], box[2:]))
    held.patches += 1


def add_segment(tech, rule, taper, units, layer, start, end, mask, held, where):
    width = wire_width(tech, rule, layer, taper, units, where)
    half = width // 2
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if x1 != x2 and y1 != y2:
        fail(f"{where}: segment ( {x1} {y1} ) ( {x2} {y2} ) is not parallel to an axis")
    # Turn the path's extended ends into the flush ends of a special wire
    if y1 == y2:
        if x2 < x1:
            x1, x2, ext1, ext2 = x2, x1, ext2, ext1
        points = [f"( {x1 - ext1} {y1} )", f"( {x2 + ext2} {y2} )"]
    else:
        if y2 < y1:
            y1, y2, ext1, ext2 = y2, y1, ext2, ext1
        points = [f"( {x1} {y1 - ext1} )", f"( {x2} {y2 + ext2} )"]
    if mask:
        points.insert(1, f"MASK {mask}")
    held.paths.append((layer, width, points))
    held.segments += 1


def hold_net(words, tech, units, where):
    name, connections, options = split_net(words, where)
    rule = None
    for keyword, values in options:
        if keyword == "NONDEFAULTRULE":
            rule = values[0]
    held = Held()
    kept = []
    for keyword, values in options:
        if keyword in WIRING:
            statements = [[]]
            for word in values:
                if word == "NEW":
                    statements.append([])
                else:
                    statements[-1].append(word)
            for statement in statements:
                if not statement:
                    fail(f"{where}: net {name} has an empty routing statement")
                hold_path(statement, tech, rule, units, held, f"{where}: net {name}")
        elif keyword == "NONDEFAULTRULE":
            continue
        elif keyword in KEPT_OPTIONS:
            kept.append(" ".join(["+", keyword] + values))
        else:
            fail(f"{where}: net {name} has + {keyword}, which a special net cannot hold")
    return name, connections, held, kept, rule


def special_entry(name, connections, held, kept):
    lines = []
    head = f"    - {name}"
    for connection in connections:
        text = " ".join(connection)
        if len(head) + len(text) > 160:
            lines.append(head)
            head = "      "
        head += " " + text
    lines.append(head)
    keyword = "+ ROUTED"
    for layer, width, points in held.paths:
        lines.append(f"      {keyword} {layer} {width} {' '.join(points)}")
        keyword = "NEW"
    for layer, mask, first, second in held.rects:
        masked = f" + MASK {mask}" if mask else ""
        lines.append(f"      + RECT {layer}{masked} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )")
    for option in kept:
        lines.append(f"      {option}")
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the changed nets unrouted")
    parser.add_argument("--nets", required=True, help="changed nets, one a line, as the DEF names them")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, and any LEF with vias")
    parser.add_argument("--out", required=True, help="DEF for the routing session")
    parser.add_argument("--report", required=True, help="counts")
    args = parser.parse_args()

    # Read the inputs
    tech = Technology()
    for path in args.lef:
        read_lef(path, tech)
    try:
        with open(args.def_file) as source:
            lines = source.readlines()
        with open(args.nets) as source:
            changed = [line.strip() for line in source if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        fail(str(error))
    if not changed:
        fail(f"{args.nets} names no net")
    if len(set(changed)) != len(changed):
        fail(f"{args.nets} names a net twice")
    unit_line = find_line(lines, r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+\d+")
    if unit_line is None:
        fail(f"{args.def_file} has no UNITS")
    units = int(lines[unit_line].split()[3])
    read_def_rules(lines, tech)
    read_def_vias(lines, tech)
    print(f"def_hold: {len(tech.layers)} layers, {len(tech.vias)} vias, {len(tech.rules)} non-default rules")

    nets_start, nets_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    if nets_start is None:
        fail(f"{args.def_file} has no NETS")
    special_names = set()
    if special_start is not None:
        special_names = {words[1] for _, words in entries(lines, special_start + 1, special_end)}

    # Sort the nets into changed and held
    kept_lines = []
    held_lines = []
    found = set()
    counts = dict(held_nets=0, held_unwired=0, held_ndr=0, segments=0, vias=0, patches=0, split=0)
    wanted = set(changed)
    for indices, words in entries(lines, nets_start + 1, nets_end):
        where = f"line {indices[0] + 1}"
        name = words[1]
        if name in wanted:
            _, _, options = split_net(words, where)
            if any(keyword in WIRING for keyword, _ in options):
                fail(f"{where}: changed net {name} still has wiring")
            found.add(name)
            kept_lines += [lines[index] for index in indices]
            continue
        if name in special_names:
            fail(f"{where}: net {name} is in SPECIALNETS too")
        name, connections, held, kept, rule = hold_net(words, tech, units, where)
        held_lines += special_entry(name, connections, held, kept)
        counts["held_nets"] += 1
        counts["held_unwired"] += not held.paths and not held.rects
        counts["held_ndr"] += rule is not None
        counts["segments"] += held.segments
        counts["vias"] += held.vias
        counts["patches"] += held.patches
        counts["split"] += held.split
    missing = [name for name in changed if name not in found]
    if missing:
        fail(f"changed nets not in NETS: {' '.join(missing)}")

    # Write the special nets and the changed nets in place of the old sections
    old_special = 0 if special_start is None else int(lines[special_start].split()[1])
    out_lines = []
    for index, line in enumerate(lines):
        if index == special_start:
            out_lines.append(f"SPECIALNETS {old_special + counts['held_nets']} ;\n")
        elif index == special_end:
            out_lines += held_lines
            out_lines.append(line)
        elif index == nets_start:
            if special_start is None:
                out_lines.append(f"SPECIALNETS {counts['held_nets']} ;\n")
                out_lines += held_lines
                out_lines.append("END SPECIALNETS\n")
            out_lines.append(f"NETS {len(changed)} ;\n")
        elif nets_start < index < nets_end:
            continue
        elif index == nets_end:
            out_lines += kept_lines
            out_lines.append(line)
        else:
            out_lines.append(line)
    with open(args.out, "w") as out:
        out.writelines(out_lines)

    # Write the counts
    report = [("changed_nets", len(changed)), ("held_nets", counts["held_nets"]),
              ("held_nets_without_wire", counts["held_unwired"]), ("held_nets_with_rule", counts["held_ndr"]),
              ("special_nets_before", old_special), ("special_nets_after", old_special + counts["held_nets"]),
              ("held_segments", counts["segments"]), ("held_vias", counts["vias"]), ("held_patches", counts["patches"]),
              ("patches_laid_as_two", counts["split"])]
    with open(args.report, "w") as out:
        out.write("# nets held as special wiring\n")
        for key, value in report:
            out.write(f"{key:<28} {value}\n")
            print(f"def_hold: {key:<28} {value}")
    print(f"def_hold: wrote {args.out}")


if __name__ == "__main__":
    main()
