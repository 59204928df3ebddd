#!/usr/bin/env python3
"""Distance from each register of a placed level to its nearest spare cluster, by group of registers."""

import argparse
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (sg13g2_\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--group", action="append", default=[], help="NAME=PATTERN of register names (a regular expression)")
    parser.add_argument("--kind", default="", help="only clusters that hold this master, such as sg13g2_nand3b_1")
    options = parser.parse_args()

    units = 1000.0
    cells = {}
    for line in open(options.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = COMPONENT.match(line)
        if match:
            cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)

    # Center of each spare cluster
    members = {}
    for name, (master, x, y) in cells.items():
        match = re.match(r"spare_(c\d+)_", name)
        if match:
            members.setdefault(match.group(1), []).append((master, x, y))
    centers = {cluster: (statistics.mean(p[1] for p in cells_), statistics.mean(p[2] for p in cells_))
               for cluster, cells_ in members.items()
               if not options.kind or any(p[0] == options.kind for p in cells_)}
    if not centers:
        sys.exit("spare_distance: no spare cluster in " + options.def_file)

    groups = [("all", ".*")] + [tuple(group.split("=", 1)) for group in options.group]
    print(f"# {options.def_file}: {len(centers)} clusters{' holding ' + options.kind if options.kind else ''}; "
          "Manhattan distance in um from each register to the nearest cluster's center")
    print(f"{'group':24} {'registers':>9} {'median':>7} {'p90':>7} {'max':>7}")
    for name, pattern in groups:
        distances = sorted(min(abs(x - cx) + abs(y - cy) for cx, cy in centers.values())
                           for cell, (master, x, y) in cells.items()
                           if master.startswith("sg13g2_sdf") and not cell.startswith("spare_") and re.match(pattern, cell))
        if not distances:
            sys.exit(f"spare_distance: group {name} matches no register")
        p90 = distances[int(0.9 * (len(distances) - 1))]
        print(f"{name:24} {len(distances):9d} {statistics.median(distances):7.0f} {p90:7.0f} {distances[-1]:7.0f}")


if __name__ == "__main__":
    main()
