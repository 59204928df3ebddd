#!/usr/bin/env python3
# Hand-off manifest

import argparse
import collections
import datetime
import fnmatch
import hashlib
import itertools
import json
import pathlib
import re
import subprocess
import sys

import klayout.db

PHYSICAL_ONLY = ["sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_Filler*", "sg13g2_Corner"]
HEADER_KEYS = ("*DATE", "*VERSION", "*PROGRAM", "*VENDOR", "*C_UNIT")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def note(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


# Readers

def read_lef(path, macro):
    size = None
    pins = {}
    inside = False
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = "SIGNAL"
        elif words[0] == "USE" and pin is not None:
            pins[pin] = words[1]
        elif words[:2] == ["END", pin]:
            pin = None
    if size is None:
        raise ValueError(f"{path} has no SIZE for macro {macro}")
    return size, pins


def read_def(path):
    die = None
    components = collections.Counter()
    declared = None
    inside = False
    for line in open(path):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4 or numbers[0] != 0 or numbers[1] != 0:
                raise ValueError(f"{path}: unexpected DIEAREA {line.strip()}")
            die = (numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            declared = int(line.split()[1])
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            components[line.split()[2]] += 1
    if die is None or declared is None:
        raise ValueError(f"{path} has no DIEAREA or COMPONENTS")
    if sum(components.values()) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {sum(components.values())}")
    return die, components


def read_verilog(path):
    text = open(path).read()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, not one")
    ports = set()
    for low, high, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
        if low == "":
            ports.add(name)
        else:
            first, last = sorted((int(low), int(high)))
            ports.update(f"{name}[{index}]" for index in range(first, last + 1))
    instances = collections.Counter()
    for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in KEYWORDS:
            instances[master] += 1
    return modules[0], ports, instances


def gds_box(path, top):
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise ValueError(f"{path} has top cells {tops}, expected {top}")
    box = layout.top_cell().bbox()
    scale = layout.dbu * 1000
    return (round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))


def spef_difference(first, second):
    lines = 0
    changed = 0
    with open(first) as one, open(second) as other:
        for left, right in itertools.zip_longest(one, other):
            lines += 1
            if left != right and not (left or "").startswith(HEADER_KEYS):
                changed += 1
    return lines, changed


def spef_capacitance(path):
    unit = None
    total = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    if unit is None:
        raise ValueError(f"{path} has no *C_UNIT")
    return unit, total * unit


def library_body_digest(path, name):
    digest = hashlib.sha256()
    for line in open(path):
        digest.update(line.replace(name, "LIBRARY").encode())
    return digest.hexdigest()


# Consistency of the views of one level

def level_checks(folder, level, def_path, corners, scales, signoff):
    checks = []

    def check(name, passed, detail):
        checks.append({"name": f"{level}: {name}", "result": "pass" if passed else "fail", "detail": detail})
        note(f"{'PASS' if passed else 'FAIL'} {level}: {name}: {detail}")

    die, components = read_def(def_path)
    size, pins = read_lef(folder / f"{level}.lef", level)
    box = gds_box(folder / f"{level}.gds", level)
    check("LEF SIZE, GDS box and DEF DIEAREA agree",
          size == die and box == (0, 0, *die),
          f"LEF {size[0] / 1000} x {size[1] / 1000} um, GDS ({box[0] / 1000}, {box[1] / 1000}) to "
          f"({box[2] / 1000}, {box[3] / 1000}) um, DEF {die[0] / 1000} x {die[1] / 1000} um")

    name, ports, instances = read_verilog(folder / f"{level}.v")
    name_pg, ports_pg, instances_pg = read_verilog(folder / f"{level}_pg.v")
    supplies = {pin for pin, use in pins.items() if use in ("POWER", "GROUND")}
    check("netlists name the level", name == level and name_pg == level, f"modules {name}, {name_pg}")
    check("LEF pins equal the ports of the netlist with supplies",
          set(pins) == ports_pg,
          f"{len(pins)} pins ({len(supplies)} supplies), {len(ports_pg)} ports; "
          f"only in LEF {sorted(set(pins) - ports_pg)[:5]}, only in netlist {sorted(ports_pg - set(pins))[:5]}")
    check("LEF signal pins equal the ports of the netlist without supplies",
          set(pins) - supplies == ports,
          f"{len(set(pins) - supplies)} signal pins, {len(ports)} ports")

    physical = collections.Counter({master: count for master, count in components.items()
                                    if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_ONLY)})
    logical = components - physical
    check("netlist instances equal the DEF components less physical-only cells, master by master",
          instances == logical,
          f"{sum(instances.values())} instances; DEF {sum(components.values())} components less "
          f"{sum(physical.values())} physical-only ({', '.join(f'{m} {c}' for m, c in sorted(physical.items()))}) "
          f"= {sum(logical.values())}; differing masters {sorted(set(instances.keys()) ^ set(logical.keys()))[:5]}")
    check("netlist with supplies holds every DEF component",
          instances_pg == components,
          f"{sum(instances_pg.values())} instances against {sum(components.values())} components")

    first = folder / f"{level}_{corners[0]}.spef"
    for corner in corners:
        path = folder / f"{level}_{corner}.spef"
        unit, total = spef_capacitance(path)
        wanted = scales.get(corner)
        check(f"SPEF of {corner} carries the corner's capacitance scale",
              wanted is not None and abs(unit - wanted) < 1e-6,
              f"C_UNIT {unit:g} PF, corner scale {wanted}")
        if corner != corners[0]:
            lines, changed = spef_difference(first, path)
            detail = f"{changed} of {lines} lines differ from {corners[0]}, header and C_UNIT aside"
            checks.append({"name": f"{level}: SPEF of {corner} against {corners[0]}", "result": "figure", "detail": detail})
            note(f"FIGURE {level}: SPEF of {corner}: {detail}")
        reference = signoff.get(f"{level}_{corner}")
        if reference and reference.is_file():
            theirs = spef_capacitance(reference)[1]
            detail = (f"total {total:.2f} pF against sign-off's {theirs:.2f} pF "
                      f"({100.0 * (total / theirs - 1.0):+.1f}%) in {reference}")
            checks.append({"name": f"{level}: SPEF of {corner} against sign-off", "result": "figure", "detail": detail})
            note(f"FIGURE {level}: SPEF of {corner} against sign-off: {detail}")

    views = {corner: library_body_digest(folder / f"{level}_{corner}.lib", f"{level}_{corner}") for corner in corners}
    check("timing views of the corners differ", len(set(views.values())) == len(corners),
          f"{len(set(views.values()))} distinct views for {len(corners)} corners")
    return checks


def main():
    parser = argparse.ArgumentParser(description="Write and check the hand-off manifest")
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--commands", required=True, type=pathlib.Path)
    parser.add_argument("--note", action="append", default=[], help="GLOB=TEXT")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=DEF")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--scale", action="append", default=[], help="CORNER=FACTOR of the extracted capacitance")
    parser.add_argument("--signoff-spef", action="append", default=[], help="LEVEL_CORNER=sign-off's SPEF, for a figure")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    if args.out.exists():
        args.out.unlink()
    notes = [entry.split("=", 1) for entry in args.note]
    problems = []

    # Every view present, filled and with its command
    files = []
    for view in args.views:
        path = args.dir / view
        record = args.commands / pathlib.Path(view).name
        if not path.is_file():
            problems.append(f"{view} is missing")
            continue
        if path.stat().st_size == 0:
            problems.append(f"{view} is empty")
            continue
        if not record.is_file() or not record.read_text().strip():
            problems.append(f"{view} has no recorded command in {args.commands}")
            continue
        files.append({
            "path": view,
            "bytes": path.stat().st_size,
            "sha256": sha256(path),
            "command": record.read_text().strip(),
            "notes": [text for pattern, text in notes if fnmatch.fnmatch(view, pattern)],
        })
    note(f"{len(files)} of {len(args.views)} views present and filled")

    # Nothing else in the folder
    listed = set(args.views) | {args.out.name}
    extra = sorted(str(path.relative_to(args.dir)) for path in args.dir.rglob("*")
                   if not path.is_dir() and str(path.relative_to(args.dir)) not in listed)
    problems += [f"{path} is not a listed view" for path in extra]

    checks = []
    if not problems:
        corners = args.corners.split()
        for entry in args.defs:
            level, def_path = entry.split("=", 1)
            try:
                checks += level_checks(args.dir, level, pathlib.Path(def_path), corners,
                                       {key: float(value) for key, value in (entry.split("=", 1) for entry in args.scale)},
                                       {key: pathlib.Path(value) for key, value in (entry.split("=", 1) for entry in args.signoff_spef)})
            except (OSError, ValueError) as error:
                problems.append(f"{level}: {error}")
        problems += [check["name"] for check in checks if check["result"] == "fail"]

    if problems:
        for problem in problems:
            note(f"FAIL {problem}")
        note(f"{len(problems)} problems, no manifest written")
        sys.exit(1)

    manifest = {
        "commit": commit(),
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "writer": "flow/handoff_manifest.py",
        "files": files,
        "checks": checks,
    }
    args.out.write_text(json.dumps(manifest, indent=2) + "\n")
    note(f"wrote {args.out}: {len(files)} views, {len(checks)} checks, commit {manifest['commit']}")


if __name__ == "__main__":
    main()
