#!/usr/bin/env python3
"""Name the spare that a metal-only route's first violation lies beside.

Reads the router's violation report and the list of spares that the change
uses (name, kind, x and y in um), and prints the used spare nearest to the
centre of the first violation, when one lies within the given distance; it
prints nothing otherwise. The round loop of eco/metal.mk leaves that spare
out and makes the edit again, so that its function moves to another spare.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True, help="the router's violation report")
    parser.add_argument("--spares", required=True, help="spares_used.rpt of the edit")
    parser.add_argument("--within", type=float, default=20.0, help="largest distance, um (Manhattan)")
    options = parser.parse_args()

    boxes = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", open(options.violations).read())
    if not boxes:
        sys.exit(f"metal_blame: no violation box in {options.violations}")
    x0, y0, x1, y1 = (float(value) for value in boxes[0])
    x, y = (x0 + x1) / 2, (y0 + y1) / 2

    best = None
    for line in open(options.spares):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 4:
            sys.exit(f"metal_blame: cannot read '{line.strip()}' in {options.spares}")
        distance = abs(float(fields[2]) - x) + abs(float(fields[3]) - y)
        if best is None or distance < best[0]:
            best = (distance, fields[0])
    if best is not None and best[0] <= options.within:
        print(best[1])


if __name__ == "__main__":
    main()
