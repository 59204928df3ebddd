#!/usr/bin/env python3
"""Pad list of the chip, written as reStructuredText from its DEF."""

import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    masters = {}
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for line in section.splitlines():
        found = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
        if found:
            name, master, x, y, orient = found.groups()
            masters[name] = master
            places[name] = (int(x) / units, int(y) / units, orient)
    return die[2] / units, die[3] / units, masters, places


def pin_name(instance):
    base = instance[len("u_pad_"):]
    supply = re.match(r"(iovdd|iovss|vdd|vss)_\d+$", base)
    if supply:
        return supply.group(1).upper()
    bit = re.match(r"(.*)_(\d+)$", base)
    if bit and bit.group(1) in ("I", "Q", "SCAN_IN", "SCAN_OUT"):
        return f"{bit.group(1)}[{bit.group(2)}]"
    return base


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pad_list.py CHIP.def OUT.rst")
    width, height, masters, places = read_def(sys.argv[1])

    # sort the bond pads by side, counting round the die from its lower-left corner
    rows = []
    for bond, (x, y, _) in places.items():
        if not bond.startswith("IO_BOND_"):
            continue
        pad = bond[len("IO_BOND_"):]
        if pad not in masters:
            sys.exit(f"pad_list: bond pad {bond} has no pad {pad}")
        cx, cy = x + 35.0, y + 35.0
        edge = min((cx, "west"), (height - cy, "north"), (width - cx, "east"), (cy, "south"))[1]
        key = {"west": cy, "north": cx, "east": height - cy, "south": width - cx}[edge]
        rank = ("west", "north", "east", "south").index(edge)
        rows.append((rank, key, edge, pin_name(pad), masters[pad], pad, cx, cy))
    if len(rows) != 56:
        sys.exit(f"pad_list: {len(rows)} bond pads, not 56")
    rows.sort()

    # write the table
    out = ["Pad list", "========", "",
           f"This file is written by ``flow/pad_list.py`` from ``{sys.argv[1]}``. "
           "Pads are numbered round the die from its lower-left corner: the west side from south to north, "
           "the north side from west to east, the east side from north to south and the south side from east to west. "
           f"The die is {width:.2f} x {height:.2f} um, and the coordinates are the bond-pad centres.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - pad", "     - side", "     - signal", "     - cell", "     - instance", "     - x (um)", "     - y (um)"]
    for number, (_, _, edge, pin, master, pad, cx, cy) in enumerate(rows, start=1):
        out += [f"   * - {number}", f"     - {edge}", f"     - {pin}", f"     - {master}", f"     - {pad}",
                f"     - {cx:.1f}", f"     - {cy:.1f}"]
    open(sys.argv[2], "w").write("\n".join(out) + "\n")
    counts = {}
    for row in rows:
        counts[row[2]] = counts.get(row[2], 0) + 1
    print("pad_list: " + ", ".join(f"{side} {counts.get(side, 0)}" for side in ("west", "north", "east", "south")))


if __name__ == "__main__":
    main()
