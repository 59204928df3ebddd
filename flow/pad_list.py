#!/usr/bin/env python3
"""Pad list and bond table"""

import argparse
import collections
import copy
import math
import re
import sys

# Package bodies, nominal sizes of 56-lead QFN outlines (JEDEC MO-220) in um
Package = collections.namedtuple("Package", "name body pitch lead_width lead_length paddle")
PACKAGES = {
    "7x7": Package("7x7", 7000.0, 400.0, 200.0, 400.0, 4500.0),
    "8x8": Package("8x8", 8000.0, 500.0, 250.0, 400.0, 4500.0),
}
CHOSEN = "7x7"
LEADS_PER_SIDE = 14
PADDLE_CHAMFER_UM = 300.0
DIE_MARGIN_UM = 200.0

# Bond wire, 25 um gold; the length limit is the project's own assumption
WIRE_DIAMETER_UM = 25.0
WIRE_LIMIT_UM = 3000.0

# Bond pad, bondpad_70x70 with its origin at the lower-left corner
BOND_PAD_UM = 70.0

# Sides of the pins, as the previous part had them
SIGNAL_SIDES = {
    "west": ["CORE_CLK", "RST_N", "SAMPLE_CLK", "I[0]", "I[1]", "Q[0]", "Q[1]"],
    "north": ["SCLK", "CS_N", "MOSI", "MISO", "IRQ", "EPOCH"],
    "east": ["TEST_MODE", "SCAN_EN", "BIST_DONE"] + [f"SCAN_IN[{bit}]" for bit in range(4)]
            + [f"SCAN_OUT[{bit}]" for bit in range(4)],
    "south": [],
}
SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")
SUPPLY_COUNTS = {
    "west": (2, 3, 1, 1),
    "north": (2, 2, 2, 2),
    "east": (1, 0, 1, 1),
    "south": (5, 5, 2, 2),
}
SIDES = ("west", "north", "east", "south")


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


def bond_pads(def_path):
    width, height, masters, places = read_def(def_path)

    # sort the bond pads by side, counting round the die from its lower-left corner
    rows = []
    for bond, (x, y, _) in places.items():
        if not bond.startswith("IO_BOND_"):
            continue
        pad = bond[len("IO_BOND_"):]
        if pad not in masters:
            sys.exit(f"pad_list: bond pad {bond} has no pad {pad}")
        cx, cy = x + BOND_PAD_UM / 2, y + BOND_PAD_UM / 2
        edge = min((cx, "west"), (height - cy, "north"), (width - cx, "east"), (cy, "south"))[1]
        key = {"west": cy, "north": cx, "east": height - cy, "south": width - cx}[edge]
        rows.append((SIDES.index(edge), key, edge, pin_name(pad), masters[pad], pad, cx, cy))
    if len(rows) != 4 * LEADS_PER_SIDE:
        sys.exit(f"pad_list: {len(rows)} bond pads, not {4 * LEADS_PER_SIDE}")
    rows.sort()

    pads = []
    for number, (_, _, edge, pin, master, instance, cx, cy) in enumerate(rows, start=1):
        pads.append({"number": number, "side": edge, "signal": pin, "cell": master,
                     "instance": instance, "x": cx, "y": cy})
    return width, height, pads


def pin_order_faults(pads):
    faults = []
    by_side = {side: [pad for pad in pads if pad["side"] == side] for side in SIDES}

    # count the pads of each side
    for side in SIDES:
        if len(by_side[side]) != LEADS_PER_SIDE:
            faults.append(f"the {side} side holds {len(by_side[side])} pads, not {LEADS_PER_SIDE}")

    # place each signal on its side
    home = {signal: side for side, signals in SIGNAL_SIDES.items() for signal in signals}
    found = {}
    for pad in pads:
        signal = pad["signal"]
        if signal in SUPPLIES:
            continue
        if signal not in home:
            faults.append(f"{signal} is not a pin of the previous part")
            continue
        if signal in found:
            faults.append(f"{signal} has two bond pads")
        found[signal] = pad
        if pad["side"] != home[signal]:
            faults.append(f"{signal} is on the {pad['side']} side, but belongs on the {home[signal]} side")
    for signal in home:
        if signal not in found:
            faults.append(f"{signal} has no bond pad")

    # keep CORE_CLK at the lower-left corner
    west = by_side["west"]
    if west and west[0]["signal"] != "CORE_CLK":
        faults.append(f"the southernmost pad of the west side is {west[0]['signal']}, not CORE_CLK")

    # count the supplies of each side
    for side in SIDES:
        counts = tuple(sum(1 for pad in by_side[side] if pad["signal"] == supply) for supply in SUPPLIES)
        if counts != SUPPLY_COUNTS[side]:
            have = ", ".join(f"{count} {supply}" for supply, count in zip(SUPPLIES, counts))
            want = ", ".join(f"{count} {supply}" for supply, count in zip(SUPPLIES, SUPPLY_COUNTS[side]))
            faults.append(f"the {side} side holds {have}, not {want}")
    return faults


def lead_of_pad(number):
    # Die pads count clockwise from the lower-left corner, leads counter-clockwise
    # from the upper-left one, so the two numbers run in opposite directions.
    total = 4 * LEADS_PER_SIDE
    return (LEADS_PER_SIDE + 1 - number) % total or total


def lead_geometry(lead, package):
    """Side and inner tip of a lead, in um from the package centre."""
    side = ("west", "south", "east", "north")[(lead - 1) // LEADS_PER_SIDE]
    step = (lead - 1) % LEADS_PER_SIDE
    along = (LEADS_PER_SIDE - 1) * package.pitch / 2 - step * package.pitch
    inner = package.body / 2 - package.lead_length
    tip = {"west": (-inner, along), "south": (-along, -inner),
           "east": (inner, -along), "north": (along, inner)}[side]
    return side, tip


def crossing(first, second):
    def turn(a, b, c):
        return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
    (a, b), (c, d) = first, second
    return turn(a, b, c) * turn(a, b, d) < 0 and turn(c, d, a) * turn(c, d, b) < 0


def die_margin(width, height, package):
    return (package.paddle - max(width, height)) / 2


def lead_gap(package):
    return package.body / 2 - package.lead_length - package.paddle / 2


def bond_wires(width, height, pads, package):
    faults = []
    for pad in pads:
        lead = lead_of_pad(pad["number"])
        side, tip = lead_geometry(lead, package)
        if side != pad["side"]:
            faults.append(f"die pad {pad['number']} on the {pad['side']} side lands on lead {lead} on the {side} side")
        start = (pad["x"] - width / 2, pad["y"] - height / 2)
        pad.update(lead=lead, start=start, tip=tip, wire=math.dist(start, tip))

    # check the die on the paddle and the paddle against the lead tips
    margin = die_margin(width, height, package)
    if margin < DIE_MARGIN_UM:
        faults.append(f"the die leaves {margin:.0f} um of the paddle round it, less than {DIE_MARGIN_UM:.0f} um")
    gap = lead_gap(package)
    if gap <= 0:
        faults.append(f"the lead tips overlap the paddle by {-gap:.0f} um")

    # check every wire against the limit and against each other
    for pad in pads:
        if pad["wire"] > WIRE_LIMIT_UM:
            faults.append(f"the wire from die pad {pad['number']} ({pad['signal']}) to lead {pad['lead']} "
                          f"is {pad['wire']:.0f} um, over {WIRE_LIMIT_UM:.0f} um")
    for index, pad in enumerate(pads):
        for other in pads[index + 1:]:
            if crossing((pad["start"], pad["tip"]), (other["start"], other["tip"])):
                faults.append(f"the wires to leads {pad['lead']} and {other['lead']} cross")
    return faults


def load(def_path, tag, package):
    width, height, pads = bond_pads(def_path)
    print(f"{tag}: read {len(pads)} bond pads from {def_path}, die {width:.2f} x {height:.2f} um")

    # stop on a pin order that the previous part's boards cannot take
    faults = pin_order_faults(pads)
    for fault in faults:
        print(f"{tag}: pin order: {fault}", file=sys.stderr)
    if faults:
        sys.exit(f"{tag}: FAIL, the pin order does not keep the sides of the previous part ({len(faults)} {'fault' if len(faults) == 1 else 'faults'})")
    print(f"{tag}: pin order keeps the sides of the previous part: "
          + ", ".join(f"{side} {sum(pad['side'] == side for pad in pads)}" for side in SIDES))

    # stop on a die or a wire that the package cannot take
    print(f"{tag}: package {package.name} mm, {package.pitch:.0f} um pitch, paddle {package.paddle:.0f} um, "
          f"wire limit {WIRE_LIMIT_UM:.0f} um")
    faults = bond_wires(width, height, pads, package)
    for fault in faults:
        print(f"{tag}: package: {fault}", file=sys.stderr)
    if faults:
        sys.exit(f"{tag}: FAIL, the die does not bond in the {package.name} mm package ({len(faults)} {'fault' if len(faults) == 1 else 'faults'})")
    longest = max(pads, key=lambda pad: pad["wire"])
    shortest = min(pads, key=lambda pad: pad["wire"])
    print(f"{tag}: {len(pads)} wires from {shortest['wire']:.0f} um (lead {shortest['lead']}) to "
          f"{longest['wire']:.0f} um (lead {longest['lead']}), all within {WIRE_LIMIT_UM:.0f} um; "
          f"die margin {die_margin(width, height, package):.0f} um, lead gap {lead_gap(package):.0f} um")
    return width, height, pads


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out + [""]


def write_rst(path, def_path, width, height, pads, package):
    longest = max(pads, key=lambda pad: pad["wire"])
    shortest = min(pads, key=lambda pad: pad["wire"])
    mm = lambda um: f"{um / 1000:g}"

    out = [f".. Generated by flow/pad_list.py from {def_path}; do not edit.", "",
           "Pad list", "========", "",
           f"This file is written by ``flow/pad_list.py`` from ``{def_path}``. "
           "Pads are numbered round the die from its lower-left corner: the west side from south to north, "
           "the north side from west to east, the east side from north to south and the south side from east to west. "
           f"The die is {width:.2f} x {height:.2f} um, and the coordinates are the bond-pad centres.", ""]
    out += table(["pad", "side", "signal", "cell", "instance", "x (um)", "y (um)"],
                 [[pad["number"], pad["side"], pad["signal"], pad["cell"], pad["instance"],
                   f"{pad['x']:.1f}", f"{pad['y']:.1f}"] for pad in pads])

    out += ["Pin order", "---------", "",
            "The pins keep the sides of the previous part, so that its boards still fit. "
            "CORE_CLK is the southernmost pad of the west side, and every side holds 14 pads. "
            "``flow/pad_list.py`` stops without writing when the routed DEF breaks any of these rules, "
            "and ``make pads-case`` shows it failing on a DEF with SCLK and SCAN_IN[0] swapped.", ""]
    out += table(["side", "signals", "VDD", "VSS", "IOVDD", "IOVSS"],
                 [[side, ", ".join(SIGNAL_SIDES[side]) or "none"] + list(SUPPLY_COUNTS[side]) for side in SIDES])

    # compare the standard bodies on the same bond pads
    candidates = []
    for other in PACKAGES.values():
        trial = copy.deepcopy(pads)
        bond_wires(width, height, trial, other)
        wires = [pad["wire"] for pad in trial]
        over = sum(wire > WIRE_LIMIT_UM for wire in wires)
        candidates.append([f"{mm(other.body)} x {mm(other.body)} mm", f"{mm(other.pitch)} mm",
                           f"{mm(other.paddle)} x {mm(other.paddle)} mm",
                           f"{die_margin(width, height, other):.0f}", f"{lead_gap(other):.0f}",
                           f"{min(wires):.0f} to {max(wires):.0f}", over])
    previous = PACKAGES["8x8"]

    out += ["Package", "-------", "",
            "The specification does not give the package. The die is bonded face up into a 56-lead QFN of the "
            "JEDEC MO-220 family, with the nominal sizes below. They are the project's assumption until you have "
            "the assembly drawing of the chosen leadframe. Then set its values at the top of "
            "``flow/pad_list.py`` and run ``make docs`` again.", ""]
    out += table(["dimension", "value"],
                 [["body", f"{mm(package.body)} x {mm(package.body)} mm, {LEADS_PER_SIDE} leads a side"],
                  ["lead pitch", f"{mm(package.pitch)} mm"],
                  ["lead width and length", f"{mm(package.lead_width)} mm and {mm(package.lead_length)} mm"],
                  ["exposed paddle", f"{mm(package.paddle)} x {mm(package.paddle)} mm, "
                                     "pin-1 chamfer at the upper-left corner"],
                  ["die placement", "centred on the paddle, its west side towards leads 1 to 14"],
                  ["least paddle margin round the die", f"{DIE_MARGIN_UM:.0f} um"],
                  ["bond wire", f"gold, {WIRE_DIAMETER_UM:.0f} um diameter"],
                  ["longest wire allowed", f"{WIRE_LIMIT_UM:.0f} um in the package plane"]])
    out += [f"The wire limit of {mm(WIRE_LIMIT_UM)} mm is the project's assumption and not an assembly house's rule. "
            "It is kept short because the mould compound sweeps long wires sideways during transfer moulding, "
            "and a swept wire can touch its neighbour. "
            "Replace it with the rule of the assembly house once the house is chosen.", "",
            "Two standard bodies take 56 leads. The table compares them on the same bond pads. "
            "Die margin is the paddle left on each side of the die, and lead gap is the space between the paddle "
            "and the lead tips.", ""]
    out += table(["body", "lead pitch", "paddle", "die margin (um)", "lead gap (um)", "wires (um)",
                  f"wires over {WIRE_LIMIT_UM:.0f} um"], candidates)
    out += [f"In the {mm(previous.body)} x {mm(previous.body)} mm body the wires to the leads near the corners "
            f"are over the limit. The {mm(package.body)} x {mm(package.body)} mm body with its {mm(package.pitch)} mm "
            "pitch brings the lead tips closer to the die and keeps every wire within the limit, so it is the chosen "
            f"body. The paddle changes no wire length, and {mm(package.paddle)} mm leaves the die "
            f"{die_margin(width, height, package):.0f} um of margin and the lead tips {lead_gap(package):.0f} um "
            "of gap. "
            "``flow/pad_list.py`` stops without writing when any wire is over the limit, or when the die leaves less "
            f"than {DIE_MARGIN_UM:.0f} um of paddle round it. ``make pads-case`` shows both failures, with the "
            f"{mm(previous.body)} x {mm(previous.body)} mm body and with a paddle too small for the die.", "",
            "Leads are numbered counter-clockwise seen from the top, as JEDEC numbers a QFN, from lead 1 at the "
            "upper end of the west side. Die pad 1 (CORE_CLK) therefore bonds to lead 14 at the lower-left corner. "
            "The wires run from "
            f"{shortest['wire']:.0f} um (lead {shortest['lead']}, {shortest['signal']}) to {longest['wire']:.0f} um "
            f"(lead {longest['lead']}, {longest['signal']}), and no two of them cross in the package plane.", ""]

    out += ["Bond table", "----------", "",
            "Each wire length is the straight distance in the package plane from the bond-pad centre to the middle "
            "of the lead's inner tip. Loop height is not included.", ""]
    out += table(["die pad", "lead", "signal", "cell", "x (um)", "y (um)", "wire (um)"],
                 [[pad["number"], f"{pad['lead']} (pin 1)" if pad["lead"] == 1 else pad["lead"], pad["signal"],
                   pad["cell"], f"{pad['x']:.1f}", f"{pad['y']:.1f}", f"{pad['wire']:.0f}"] for pad in pads])

    out += ["Bond diagram", "------------", "",
            f"The diagram is drawn by ``flow/bond_diagram.py`` from the same DEF and shows the package from the top.", "",
            ".. image:: bond_diagram.png", "   :width: 100%", ""]
    open(path, "w").write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Pad list, bond table and package check")
    parser.add_argument("--package", choices=sorted(PACKAGES), default=CHOSEN, help="body to bond into")
    parser.add_argument("--paddle", type=float, help="paddle side in um, in place of the body's own")
    parser.add_argument("def_path", metavar="CHIP.def")
    parser.add_argument("rst_path", metavar="OUT.rst")
    args = parser.parse_args()

    package = PACKAGES[args.package]
    if args.paddle:
        package = package._replace(paddle=args.paddle)
    width, height, pads = load(args.def_path, "pad_list", package)
    write_rst(args.rst_path, args.def_path, width, height, pads, package)
    print(f"pad_list: wrote {args.rst_path}")


if __name__ == "__main__":
    main()
