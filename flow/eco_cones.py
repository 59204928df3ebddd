#!/usr/bin/env python3
"""Write the fan-in cones of an ECO's changed and new registers as Tcl data for the ECO stage."""

import argparse
import re
import sys

# Output pins of the kit's standard cells
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# Standard cells that hold state or gate a clock end a cone
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


def fail(message):
    sys.exit(f"eco_cones: ERROR: {message}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, top):
    instances = {}
    ports = set()
    in_top = False
    header = False
    current = None
    try:
        with open(path) as netlist:
            for number, line in enumerate(netlist, 1):
                stripped = line.strip()
                if stripped.startswith("module "):
                    in_top = stripped.split()[1].split("(")[0] == top
                    header = not stripped.endswith(");")
                    continue
                if header:
                    header = not stripped.endswith(");")
                    continue
                if not in_top or not stripped or stripped.startswith("//"):
                    continue
                if stripped == "endmodule":
                    in_top = False
                    continue
                if current is None:
                    words = stripped.rstrip(";").split()
                    if words[0] in ("input", "output", "inout"):
                        bus = re.match(r"^\[(\d+):(\d+)\]$", words[1])
                        if bus:
                            high, low = int(bus.group(1)), int(bus.group(2))
                            for index in range(min(high, low), max(high, low) + 1):
                                ports.add(f"{net_name(words[-1])}[{index}]")
                        else:
                            ports.add(net_name(words[-1]))
                        continue
                    if words[0] in ("wire", "reg"):
                        continue
                    if stripped.startswith("assign"):
                        fail(f"{path}:{number}: assign statements are not handled: {stripped}")
                    match = INSTANCE.match(line.rstrip("\n"))
                    if not match:
                        fail(f"{path}:{number}: line not understood: {stripped}")
                    current = {"master": match.group(1), "name": net_name(match.group(2)), "pins": {}}
                    continue
                if stripped == ");":
                    instances[current["name"]] = current
                    current = None
                    continue
                match = CONNECTION.match(line)
                if not match:
                    fail(f"{path}:{number}: connection not understood: {stripped}")
                value = match.group(2).strip()
                if value == "":
                    continue
                if "'" in value:
                    fail(f"{path}:{number}: a constant on a pin is not handled: {stripped}")
                if value.startswith("{"):
                    # A bus pin: the first net is the highest bit
                    bits = [net_name(word) for word in value.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        current["pins"][f"{match.group(1)}[{index}]"] = bit
                    continue
                current["pins"][match.group(1)] = net_name(value)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not instances:
        fail(f"{path} has no instance in module {top}")
    return instances, ports


def is_standard(master):
    return master.startswith("sg13g2_")


def is_register(instance):
    return bool(SEQUENTIAL.match(instance["master"])) and "Q" in instance["pins"]


def drivers_of(instances):
    drivers = {}
    for instance in instances.values():
        for pin, net in instance["pins"].items():
            if is_standard(instance["master"]) and pin in OUTPUT_PINS:
                drivers[net] = (instance["name"], pin)
    return drivers


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--released", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--changed", action="append", default=[], help="a register whose next state the ECO changes")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="Tcl data file")
    arguments = parser.parse_args()

    instances, ports = read_netlist(arguments.netlist, arguments.top)
    released, _ = read_netlist(arguments.released, arguments.top)
    drivers = drivers_of(instances)

    # Registers that the patched RTL adds, and those whose next state it changes
    registers = {name for name, instance in instances.items() if is_register(instance)}
    added = sorted(name for name in registers if name not in released)
    removed = sorted(name for name, instance in released.items() if is_register(instance) and name not in instances)
    if removed:
        fail(f"the patched netlist lacks {len(removed)} released registers, first {removed[0]}")
    for name in arguments.changed:
        if name not in registers or name not in released:
            fail(f"changed register {name} is not a register of both netlists")
    endpoints = [(name, "D") for name in added + sorted(arguments.changed)]

    # Walk each cone back to registers, memories, pads, lanes and ports
    cells = {}
    leaves = {}
    pending = [instances[name]["pins"]["D"] for name, _ in endpoints]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            if net in ports:
                leaves[net] = ("port", net, "")
                continue
            # A macro, pad or lane output: a pin of such an instance on the net
            for instance in instances.values():
                if is_standard(instance["master"]):
                    continue
                pins = [pin for pin, other in instance["pins"].items() if other == net]
                if pins:
                    leaves[net] = ("pin", instance["name"], pins[0])
                    break
            if net not in leaves:
                fail(f"net {net} has no driver in {arguments.netlist}")
            continue
        name, pin = driver
        instance = instances[name]
        if is_register(instance) or not is_standard(instance["master"]):
            leaves[net] = ("new" if name in added else "pin", name, pin)
            continue
        cells[name] = instance
        for input_pin, input_net in instance["pins"].items():
            if input_pin not in OUTPUT_PINS:
                pending.append(input_net)

    # Name the new cells and the nets inside the cones
    inside = {net for cell in cells.values() for pin, net in cell["pins"].items() if pin in OUTPUT_PINS}
    net_names = {net: f"{arguments.prefix}n{index}" for index, net in enumerate(sorted(inside))}
    cell_names = {name: f"{arguments.prefix}g{index}" for index, name in enumerate(sorted(cells))}

    def reference(net):
        if net in net_names:
            return ["cone", net_names[net]]
        kind, name, pin = leaves[net]
        return [kind, name, pin]

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from {arguments.netlist}; do not edit\n")
        out.write(f"set ::eco_nets {{{' '.join(tcl_word(name) for name in sorted(net_names.values()))}}}\n")
        out.write("set ::eco_cells {\n")
        for name in sorted(cells):
            cell = cells[name]
            pins = " ".join(f"{pin} {{{' '.join(tcl_word(word) for word in reference(net))}}}"
                            for pin, net in sorted(cell["pins"].items()))
            out.write(f"  {{{cell_names[name]} {cell['master']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set ::eco_registers {\n")
        for name in added:
            instance = instances[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(instance["pins"].items()))
            out.write(f"  {{{tcl_word(name)} {instance['master']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set ::eco_siblings {\n")
        for name in sorted(registers - set(added)):
            pins = instances[name]["pins"]
            if "CLK" in pins and "RESET_B" in pins:
                out.write(f"  {{{tcl_word(name)} {tcl_word(pins['CLK'])} {tcl_word(pins['RESET_B'])}}}\n")
        out.write("}\n")
        out.write("set ::eco_endpoints {\n")
        for name, pin in endpoints:
            net = instances[name]["pins"][pin]
            out.write(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(word) for word in reference(net))}}}}}\n")
        out.write("}\n")

    print(f"eco_cones: {len(added)} new registers, {len(arguments.changed)} changed, "
          f"{len(cells)} cone cells, {len(net_names)} cone nets, {len(leaves)} leaf nets")
    for name in added:
        print(f"eco_cones: new register {name}")


if __name__ == "__main__":
    main()
