#!/usr/bin/env python3
"""Standard cells by unit"""

import argparse
import os
import re
import sys

COLUMNS = ["instance", "cells", "buffers", "ties", "flops", "area_um2", "buffer_and_tie_area_um2"]

# Instances of one kind that share a row, by their RTL names
GROUPS = [
    (re.compile(r"u_\w+_reset_sync$|u_reset_sync$"), "reset synchronizers"),
    (re.compile(r"u_\w+_clock_mux$"), "clock muxes"),
    (re.compile(r"u_\w+_ram\d*$"), "memory wrappers"),
]

# A clock gate directly below the root counts as the root's own logic
CLOCK_GATE = re.compile(r"u_\w+_gate$")

# Path below which the units of each level lie
UNIT_ROOTS = {"osoyoos_corr": "u_core", "corr_lane": ""}


class Broken(Exception):
    pass


def read_instances(path):
    if not os.path.isfile(path):
        raise Broken(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Broken(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Broken(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                row = {"instance": fields[0]}
                for key, text in zip(COLUMNS[1:5], fields[1:5]):
                    row[key] = int(text)
                row["area_um2"] = float(fields[5])
                row["buffer_and_tie_area_um2"] = float(fields[6])
            except ValueError:
                raise Broken(f"{path}:{number}: a figure is not a number")
            rows.append(row)
    if not rows:
        raise Broken(f"{path} lists no instance")
    return rows


def unit_of(instance, level):
    root = UNIT_ROOTS[level]
    parts = instance.split("/")
    if root:
        if parts[0] != root:
            return f"{level} own logic"
        parts = parts[1:]
    if not parts or parts == [level]:
        return f"{root or level} own logic"
    name = parts[0]
    if CLOCK_GATE.match(name):
        return f"{root or level} own logic"
    for pattern, group in GROUPS:
        if pattern.match(name):
            return group
    return name


def logic(row):
    return row["cells"] - row["buffers"] - row["ties"]


def logic_area(row):
    return row["area_um2"] - row["buffer_and_tie_area_um2"]


def total(rows, key):
    return sum(key(row) for row in rows)


def units(rows, level):
    sums = {}
    for row in rows:
        unit = unit_of(row["instance"], level)
        entry = sums.setdefault(unit, {"cells": 0, "flops": 0, "area": 0.0})
        entry["cells"] += logic(row)
        entry["flops"] += row["flops"]
        entry["area"] += logic_area(row)

    # drop a level that holds only ties or buffers
    kept = [(unit, entry) for unit, entry in sums.items() if entry["cells"] or entry["flops"]]
    return sorted(kept, key=lambda item: -item[1]["cells"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read both runs of both levels
    runs = {}
    for level in ("corr_lane", "osoyoos_corr"):
        for kind in ("flat", "kept"):
            runs[level, kind] = read_instances(os.path.join(args.folder, level, kind, "instances.tsv"))

    # The kept run must hold exactly the logic cells of the flat run, so that
    # only the buffers and ties are taken from the flat run.
    for level in ("corr_lane", "osoyoos_corr"):
        flat = total(runs[level, "flat"], logic)
        kept = total(runs[level, "kept"], logic)
        print(f"cells: {level} has {flat} cells without buffers and ties flat and {kept} with modules kept")
        if flat != kept:
            raise Broken(f"{level}: {kept} logic cells with modules kept against {flat} flat")

    lane_flat = runs["corr_lane", "flat"]
    chip_flat = runs["osoyoos_corr", "flat"]
    chip_total = total(chip_flat, lambda row: row["cells"]) + args.lanes * total(lane_flat, lambda row: row["cells"])
    lane_total = total(lane_flat, lambda row: row["cells"])

    lines = ["level\tunit\tcells\tflops\tarea_um2\tshare"]

    def add(level, unit, cells, flops, area, whole):
        lines.append(f"{level}\t{unit}\t{cells}\t{flops}\t{area:.1f}\t{100.0 * cells / whole:.1f}")

    # chip: the top's units, the lanes, then the buffers and ties of the flat runs
    for unit, entry in units(runs["osoyoos_corr", "kept"], "osoyoos_corr"):
        add("chip", unit, entry["cells"], entry["flops"], entry["area"], chip_total)
    lane_logic = total(lane_flat, logic)
    add("chip", f"corr_lane x {args.lanes}", args.lanes * lane_logic,
        args.lanes * total(lane_flat, lambda row: row["flops"]), args.lanes * total(lane_flat, logic_area), chip_total)
    spare = total(chip_flat, lambda row: row["buffers"] + row["ties"]) + \
        args.lanes * total(lane_flat, lambda row: row["buffers"] + row["ties"])
    spare_area = total(chip_flat, lambda row: row["buffer_and_tie_area_um2"]) + \
        args.lanes * total(lane_flat, lambda row: row["buffer_and_tie_area_um2"])
    add("chip", "buffers and ties (flat runs)", spare, 0, spare_area, chip_total)
    chip_area = total(chip_flat, lambda row: row["area_um2"]) + args.lanes * total(lane_flat, lambda row: row["area_um2"])
    add("chip", "total (flat runs)", chip_total,
        total(chip_flat, lambda row: row["flops"]) + args.lanes * total(lane_flat, lambda row: row["flops"]),
        chip_area, chip_total)

    # one lane
    for unit, entry in units(runs["corr_lane", "kept"], "corr_lane"):
        add("corr_lane", unit, entry["cells"], entry["flops"], entry["area"], lane_total)
    add("corr_lane", "buffers and ties (flat run)", total(lane_flat, lambda row: row["buffers"] + row["ties"]), 0,
        total(lane_flat, lambda row: row["buffer_and_tie_area_um2"]), lane_total)
    add("corr_lane", "total (flat run)", lane_total, total(lane_flat, lambda row: row["flops"]),
        total(lane_flat, lambda row: row["area_um2"]), lane_total)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cells: {chip_total} standard cells in the chip, {lane_total} in a lane, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Broken as error:
        print(f"cells: {error}", file=sys.stderr)
        sys.exit(1)
