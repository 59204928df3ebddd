#!/usr/bin/env python3
"""Copy a flat netlist with its spare flops taken out of the scan chain.

The spare flops have no partner in the RTL, so the equivalence job cannot
hold them to its guard against pulses. This script checks each one on its
own and then takes it out: its data input must come from a tie cell of a
spare cluster, and its output may reach scan inputs (SCD) alone. Each scan
input that it fed is fed instead from the spare's own scan input, so that
the chain keeps its order without the spare. Any other use of a spare's
output, or a spare with its data input not tied, fails the script.
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--spare", required=True, help="name pattern of the spare flops")
    parser.add_argument("--tie", required=True, help="name pattern of the spare clusters' tie cells")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    header = re.search(r"\bmodule\s+" + re.escape(options.top) + r"\s*\(", text)
    if header is None:
        sys.exit(f"drop_spares: module {options.top} not found in {options.netlist}")
    body_start = text.find(";", header.end()) + 1
    body_end = text.find("endmodule", body_start)
    if body_start <= 0 or body_end < 0:
        sys.exit(f"drop_spares: {options.top} has no body")
    body = text[body_start:body_end]

    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        instances.append((cell, name, pins, match.span()))
    if not instances:
        sys.exit(f"drop_spares: no instances read in {options.top}")

    drivers = {}
    loads = {}
    for cell, name, pins, _ in instances:
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"):
                drivers.setdefault(net, []).append((name, cell, pin))
            else:
                loads.setdefault(net, []).append((name, cell, pin))
    tie_names = {name for cell, name, _, _ in instances
                 if fnmatch.fnmatchcase(name, options.tie) and cell.startswith("sg13g2_tie")}

    spares = [(cell, name, pins, span) for cell, name, pins, span in instances
              if fnmatch.fnmatchcase(name, options.spare)]
    if not spares:
        sys.exit(f"drop_spares: no instance matches {options.spare}")
    faults = []
    bypass = {}
    for cell, name, pins, _ in spares:
        for pin in ("Q", "D", "SCD"):
            if not pins.get(pin):
                faults.append(f"{name} ({cell}) has no {pin} connection")
        if faults:
            continue
        tie = [driver for driver in drivers.get(pins["D"], []) if driver[0] in tie_names]
        if not tie or len(drivers.get(pins["D"], [])) != 1:
            faults.append(f"{name}: D net {pins['D']} is not driven by one tie cell of a spare cluster")
        if re.search(r"\bassign\b[^;]*" + re.escape(pins["Q"]) + r"\b", body):
            faults.append(f"{name}: Q net {pins['Q']} is used in an assign statement")
        for load, load_cell, load_pin in loads.get(pins["Q"], []):
            if load_pin != "SCD":
                faults.append(f"{name}: Q net {pins['Q']} reaches {load}/{load_pin} ({load_cell}), not a scan input")
        bypass[pins["Q"]] = pins["SCD"]
    if faults:
        for fault in faults[:20]:
            print(f"drop_spares: FAIL {fault}")
        sys.exit(f"drop_spares: {len(faults)} faults in {len(spares)} spare flops")

    def source_of(net):
        seen = set()
        while net in bypass:
            if net in seen:
                sys.exit(f"drop_spares: the spare flops form a loop at {net}")
            seen.add(net)
            net = bypass[net]
        return net

    # Rebuild the body without the spares, their outputs replaced by the
    # scan input that they took
    spare_names = {name for _, name, _, _ in spares}
    pieces = []
    last = 0
    rewired = 0
    for cell, name, pins, (start, end) in instances:
        pieces.append(body[last:start])
        last = end
        if name in spare_names:
            continue
        statement = body[start:end]
        for pin, net in pins.items():
            if pin == "SCD" and net in bypass:
                source = source_of(net)
                # An escaped name ends at white space
                replacement = f".SCD({source} )" if source.startswith("\\") else f".SCD({source})"
                statement, count = re.subn(r"\.SCD\s*\(\s*" + re.escape(net) + r"\s*\)",
                                           lambda _: replacement, statement)
                rewired += count
        pieces.append(statement)
    pieces.append(body[last:])
    text = text[:body_start] + "".join(pieces) + text[body_end:]
    with open(options.output, "w") as target:
        target.write(text)
    print(f"drop_spares: {len(spares)} spare flops of {options.top}, each with D tied and Q on scan inputs alone, "
          f"taken out; {rewired} scan inputs fed from the chain before them")


if __name__ == "__main__":
    main()
