#!/usr/bin/env python3
# Chip utilization

import argparse
import re
import sys
from collections import Counter

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign")
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)


class CheckError(Exception):
    pass


def progress(message):
    print(f"utilization: {message}", flush=True)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what}: {error}")


def read_lefs(paths):
    """Class and area of every macro, by name."""
    macros = {}
    for path in paths:
        name = None
        kind = None
        size = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name, kind, size = words[1], None, None
            elif name and kind is None and words[0] == "CLASS":
                kind = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: unread SIZE of {name}")
                size = float(words[1]) * float(words[3])
            elif name and words == ["END", name]:
                if kind is None or size is None:
                    raise CheckError(f"{path}: macro {name} has no CLASS or SIZE")
                macros[name] = (kind, size)
                name = None
    return macros


def classify(master, macros, lane):
    """One of cell, sram, lane or left out."""
    if master == lane:
        return "lane"
    if master not in macros:
        return None
    kind = macros[master][0]
    if kind in ("CORE", "CORE ANTENNACELL"):
        return "cell"
    if kind == "BLOCK" and master.startswith("RM_IHPSG13_"):
        return "sram"
    if kind.startswith("PAD") or kind in ("CORE SPACER", "CORE WELLTAP", "COVER") or kind.startswith("ENDCAP"):
        return "left out"
    return None


def read_netlist(path):
    """Instances of every master in the top module, flattened."""
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    order = []
    for chunk in re.split(r"\bendmodule\b", text):
        statements = [statement.strip() for statement in chunk.split(";")]
        statements = [statement for statement in statements if statement]
        if not statements:
            continue
        header = re.match(r"module\s+(\\\S+|[A-Za-z_][\w$]*)", statements[0])
        if not header:
            raise CheckError(f"{path}: unread text before a module: {statements[0][:80]}")
        name = header.group(1)
        counts = Counter()
        for statement in statements[1:]:
            if statement.split(None, 1)[0] in DECLARATIONS:
                continue
            match = INSTANCE.fullmatch(statement)
            if not match or match.group(1) in ("module", "endmodule"):
                raise CheckError(f"{path}: unread statement in {name}: {statement[:80]}")
            counts[match.group(1)] += 1
        modules[name] = counts
        order.append(name)
    if not order:
        raise CheckError(f"{path} holds no module")

    # The last module is the top, as synthesis writes it
    def flatten(name, depth):
        if depth > 32:
            raise CheckError(f"{path}: module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return order[-1], flatten(order[-1], 0)


def read_def(path):
    """Masters of the placed components, and the die side."""
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    counts = Counter()
    unplaced = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unread component {statement.strip()[:80]}")
        counts[words[2]] += 1
        if not any(word in ("PLACED", "FIXED", "COVER") for word in words[3:]):
            unplaced += 1
    declared = int(section.group(1))
    if sum(counts.values()) != declared:
        raise CheckError(f"{path}: {sum(counts.values())} components read, {declared} declared")
    return counts, unplaced, ((x1 - x0) / dbu, (y1 - y0) / dbu)


def read_plan(path):
    values = {}
    for line in read_text(path, "plan report").splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        values[words[0]] = words[1:]
    needed = ("core_side_um", "die_side_um", "start_utilization", "all_cell_area_um2",
              "all_scan_cell_area_um2", "sram_area_um2")
    plan = {}
    for key in needed:
        try:
            plan[key] = float(values[key][0])
        except (KeyError, IndexError, ValueError):
            raise CheckError(f"{path} gives no number for {key}")
    return plan


def tally(counts, macros, lane, where):
    """Cell count and area, SRAM area, lanes, and what is left out."""
    result = {"cells": 0, "cell_area": 0.0, "srams": 0, "sram_area": 0.0, "lanes": 0, "left_out": Counter()}
    unknown = []
    for master, count in counts.items():
        kind = classify(master, macros, lane)
        if kind is None:
            unknown.append(master)
        elif kind == "cell":
            result["cells"] += count
            result["cell_area"] += count * macros[master][1]
        elif kind == "sram":
            result["srams"] += count
            result["sram_area"] += count * macros[master][1]
        elif kind == "lane":
            result["lanes"] += count
        else:
            result["left_out"][macros[master][0]] += count
    if unknown:
        raise CheckError(f"{where}: masters of no known class: {', '.join(sorted(unknown))}")
    return result


def combine(top, lane, lanes):
    return {
        "top_cells": top["cells"], "top_area": top["cell_area"],
        "lane_cells": lane["cells"], "lane_area": lane["cell_area"],
        "cells": top["cells"] + lanes * lane["cells"],
        "cell_area": top["cell_area"] + lanes * lane["cell_area"],
        "sram_area": top["sram_area"] + lanes * lane["sram_area"],
        "srams": top["srams"] + lanes * lane["srams"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--chip-netlist", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--chip-def", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lane", default="corr_lane")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--srams", type=int, default=11)
    parser.add_argument("--target", type=float, required=True, help="starting utilization, a fraction")
    parser.add_argument("--margin", type=float, default=0.01)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    problems = []
    stages = {}
    plan = None

    try:
        macros = read_lefs(args.lef)
        progress(f"{len(macros)} macros from {len(args.lef)} LEF files")
        plan = read_plan(args.plan)
        core_area = plan["core_side_um"] ** 2
        progress(f"core {plan['core_side_um']:.2f} um square from {args.plan}")
        if abs(plan["start_utilization"] - args.target) > 1e-6:
            problems.append(f"the plan starts at {plan['start_utilization']:.2f}, not at the target {args.target:.2f}")

        # Synthesized netlists
        lane_top, lane_counts = read_netlist(args.lane_netlist)
        chip_top, chip_counts = read_netlist(args.chip_netlist)
        progress(f"{lane_top}: {sum(lane_counts.values())} instances in {args.lane_netlist}")
        progress(f"{chip_top}: {sum(chip_counts.values())} instances in {args.chip_netlist}")
        lane = tally(lane_counts, macros, args.lane, args.lane_netlist)
        top = tally(chip_counts, macros, args.lane, args.chip_netlist)
        if top["lanes"] != args.lanes:
            problems.append(f"{args.chip_netlist} holds {top['lanes']} {args.lane} instances, not {args.lanes}")
        stages["synthesized"] = combine(top, lane, args.lanes)

        # Final layouts
        lane_counts, lane_unplaced, _ = read_def(args.lane_def)
        chip_counts, chip_unplaced, die = read_def(args.chip_def)
        progress(f"{sum(lane_counts.values())} components in {args.lane_def}")
        progress(f"{sum(chip_counts.values())} components in {args.chip_def}")
        for path, unplaced in ((args.lane_def, lane_unplaced), (args.chip_def, chip_unplaced)):
            if unplaced:
                problems.append(f"{path}: {unplaced} components are not placed")
        if max(abs(side - plan["die_side_um"]) for side in die) > 0.005:
            problems.append(f"the die of {args.chip_def} is {die[0]:.2f} x {die[1]:.2f} um, "
                            f"the plan's is {plan['die_side_um']:.2f} um square")
        lane_final = tally(lane_counts, macros, args.lane, args.lane_def)
        top_final = tally(chip_counts, macros, args.lane, args.chip_def)
        if top_final["lanes"] != args.lanes:
            problems.append(f"{args.chip_def} holds {top_final['lanes']} {args.lane} instances, not {args.lanes}")
        stages["final"] = combine(top_final, lane_final, args.lanes)
        left_out = top_final["left_out"] + Counter({kind: args.lanes * count
                                                    for kind, count in lane_final["left_out"].items()})

        for stage, figures in stages.items():
            if figures["srams"] != args.srams:
                problems.append(f"{stage}: {figures['srams']} SRAMs, not {args.srams}")
            figures["utilization"] = (figures["cell_area"] + figures["sram_area"]) / core_area

        # Hold the plan to the netlists it was made from
        synthesized = stages["synthesized"]
        for key, mine in (("all_cell_area_um2", synthesized["cell_area"]), ("sram_area_um2", synthesized["sram_area"])):
            if abs(plan[key] - mine) > 0.001 * plan[key]:
                problems.append(f"the plan's {key} {plan[key]:.2f} differs from the netlists' {mine:.2f}, "
                                f"so it was made from other netlists")
    except CheckError as error:
        problems.append(str(error))

    # Report
    limit = args.target + args.margin
    lines = ["# Chip utilization",
             f"plan             {args.plan}",
             f"netlists         {args.lane_netlist} (x{args.lanes}), {args.chip_netlist}",
             f"layouts          {args.lane_def} (x{args.lanes}), {args.chip_def}",
             f"target           {100 * args.target:.1f}% at the start, at most {100 * limit:.1f}%",
             ""]
    if plan:
        lines.append(f"core             {plan['core_side_um']:.2f} um square, {plan['core_side_um'] ** 2:.0f} um2")
        scan = (plan["all_scan_cell_area_um2"] + plan["sram_area_um2"]) / plan["core_side_um"] ** 2
        lines.append(f"plan             {100 * scan:.2f}% with every flop at its scan flop's area")
        lines.append("")
    lines.append(f"{'stage':12} {'top_cells':>9} {'top_um2':>10} {'lane_cells':>10} {'lane_um2':>10} "
                 f"{'all_cells':>9} {'cell_um2':>10} {'sram_um2':>10} {'utilization':>11}")
    for stage, figures in stages.items():
        if "utilization" not in figures:
            continue
        lines.append(f"{stage:12} {figures['top_cells']:>9} {figures['top_area']:>10.0f} {figures['lane_cells']:>10} "
                     f"{figures['lane_area']:>10.0f} {figures['cells']:>9} {figures['cell_area']:>10.0f} "
                     f"{figures['sram_area']:>10.0f} {100 * figures['utilization']:>10.2f}%")
    if "final" in stages and "utilization" in stages["final"]:
        growth = stages["final"]["cell_area"] / stages["synthesized"]["cell_area"] - 1
        lines.append(f"cell area from synthesis to the final layouts: {100 * growth:+.1f}%")
        lines.append("left out of the final count: "
                     + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    lines.append("")
    for problem in problems:
        lines.append(f"ERROR: {problem}")
    start = stages.get("synthesized", {}).get("utilization")
    final = stages.get("final", {}).get("utilization")
    if start is not None and start > limit:
        verdict = f"FAIL, starting utilization {100 * start:.2f}% is above {100 * limit:.1f}%"
    elif problems or start is None or final is None:
        verdict = f"FAIL, {len(problems)} problems, so utilization is not judged"
    else:
        verdict = f"PASS, starting utilization {100 * start:.2f}% against {100 * args.target:.1f}%, final {100 * final:.2f}%"
    lines.append(f"verdict: {verdict}")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    progress(f"report in {args.report}")
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
