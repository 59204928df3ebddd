#!/usr/bin/env python3
"""Splice the routed changed nets into a patched DEF"""

import argparse
import sys

# Keep the source folder free of bytecode
sys.dont_write_bytecode = True
from def_hold import WIRING, entries, section, split_net  # noqa: E402


def fail(message):
    sys.exit(f"def_splice: ERROR: {message}")


def read_lines(path):
    try:
        with open(path) as source:
            return source.readlines()
    except OSError as error:
        fail(str(error))


def read_nets(lines, path):
    """Each net of both net sections: its section, line indices, connections and options"""
    nets = {}
    for name in ("SPECIALNETS", "NETS"):
        start, end = section(lines, name)
        if start is None:
            if name == "NETS":
                fail(f"{path} has no NETS")
            continue
        for indices, words in entries(lines, start + 1, end):
            net, connections, options = split_net(words, f"{path} line {indices[0] + 1}")
            if net in nets:
                fail(f"{path}: net {net} is in both SPECIALNETS and NETS")
            nets[net] = dict(section=name, indices=indices, options=options,
                             connections=sorted(" ".join(connection) for connection in connections))
    return nets


def connections(net, pins):
    """Connections of a net, with ( * PIN ) taken as every component that has the pin in the patched DEF"""
    found = set()
    for connection in net["connections"]:
        words = connection.split()
        if words[:2] == ["(", "*"] and words[3:] == [")"] and net["section"] == "SPECIALNETS":
            found |= pins.get(words[2], {connection})
        else:
            found.add(connection)
    return found


def read_vias(lines):
    vias = {}
    start, end = section(lines, "VIAS")
    if start is not None:
        for indices, words in entries(lines, start + 1, end):
            vias[words[1]] = (indices, words)
    return vias


def wiring_vias(statements):
    """Names of the vias in routing statements"""
    used = set()
    for statement in statements:
        index = 1
        while index < len(statement) and statement[index] in {"TAPER", "TAPERRULE", "STYLE"}:
            index += 1 if statement[index] == "TAPER" else 2
        while index < len(statement):
            word = statement[index]
            if word == "(":
                index = statement.index(")", index) + 1
            elif word in {"MASK", "VIRTUAL"}:
                index += 2 if word == "MASK" else 1
            elif word == "RECT":
                index = statement.index(")", index) + 1
            else:
                used.add(word)
                index += 1
                if index < len(statement) and statement[index] in {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}:
                    index += 1
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="DEF written by the routing session")
    parser.add_argument("--patched", required=True, help="patched DEF with the changed nets unrouted")
    parser.add_argument("--nets", required=True, help="changed nets, one a line, as the DEF names them")
    parser.add_argument("--out", required=True, help="patched DEF with the changed nets wired")
    args = parser.parse_args()

    routed_lines = read_lines(args.routed)
    lines = read_lines(args.patched)
    changed = [line.strip() for line in read_lines(args.nets) if line.strip() and not line.lstrip().startswith("#")]
    if not changed:
        fail(f"{args.nets} names no net")
    routed = read_nets(routed_lines, args.routed)
    patched = read_nets(lines, args.patched)
    pins = {}
    for net in patched.values():
        for connection in net["connections"]:
            words = connection.split()
            if words[0] == "(" and words[1] not in {"*", "PIN"}:
                pins.setdefault(words[2], set()).add(connection)

    # Compare the connections of every net
    missing = sorted(set(patched) - set(routed))
    extra = sorted(set(routed) - set(patched))
    if missing or extra:
        fail(f"nets only in the patched DEF: {' '.join(missing[:10]) or 'none'}; "
             f"only in the routed DEF: {' '.join(extra[:10]) or 'none'}")
    differing = [name for name in patched if connections(patched[name], pins) != connections(routed[name], pins)]
    if differing:
        fail(f"{len(differing)} nets differ in their connections, first {' '.join(differing[:10])}")
    regular = sorted(name for name in routed if routed[name]["section"] == "NETS")
    if regular != sorted(changed):
        fail(f"the routed DEF's regular nets are not the changed ones: {' '.join(sorted(set(regular) ^ set(changed))[:10])}")
    print(f"def_splice: {len(patched)} nets keep their connections")

    # Take the wiring of each changed net
    wiring = {}
    used = set()
    single = []
    for name in changed:
        if patched[name]["section"] != "NETS":
            fail(f"changed net {name} is special in the patched DEF")
        if any(keyword in WIRING for keyword, _ in patched[name]["options"]):
            fail(f"changed net {name} is already wired in the patched DEF")
        statements = []
        for keyword, values in routed[name]["options"]:
            if keyword not in WIRING:
                continue
            statements.append([keyword, []])
            for word in values:
                if word == "NEW":
                    statements.append([None, []])
                else:
                    statements[-1][1].append(word)
        if not statements:
            if len(patched[name]["connections"]) < 2:
                single.append(name)
                continue
            fail(f"changed net {name} is unrouted in {args.routed}")
        wiring[name] = statements
        used |= wiring_vias([words for _, words in statements])

    if single:
        print(f"def_splice: {len(single)} changed nets keep one pin and need no wire: {' '.join(single)}")

    # Copy the definitions of vias that the router made, which the patched DEF lacks
    routed_vias = read_vias(routed_lines)
    patched_vias = read_vias(lines)
    added = []
    for via in sorted(used):
        if via in routed_vias and via not in patched_vias:
            added.append(via)
        elif via in routed_vias and routed_vias[via][1] != patched_vias[via][1]:
            fail(f"via {via} has another definition in {args.routed}")

    # Write the patched DEF with the wiring after each changed net's connections
    replaced = {patched[name]["indices"][-1]: name for name in changed if name in wiring}
    via_start, via_end = section(lines, "VIAS")
    if added and via_start is None:
        fail(f"the routed wiring uses vias {' '.join(added)}, and {args.patched} has no VIAS section to take them")
    out_lines = []
    wiring_lines = 0
    for index, line in enumerate(lines):
        if index in replaced:
            name = replaced[index]
            head = line.rstrip("\n").rstrip()
            if not head.endswith(";"):
                fail(f"line {index + 1}: the entry of {name} does not end in ';'")
            out_lines.append(head[:-1].rstrip() + "\n")
            statements = wiring[name]
            for number, (keyword, words) in enumerate(statements):
                lead = f"+ {keyword}" if keyword else "NEW"
                end = " ;" if number == len(statements) - 1 else ""
                out_lines.append(f"      {lead} {' '.join(words)}{end}\n")
            wiring_lines += len(statements)
        elif index == via_start and added:
            out_lines.append(f"VIAS {len(patched_vias) + len(added)} ;\n")
        elif index == via_end and added:
            for via in added:
                out_lines += [routed_lines[number] for number in routed_vias[via][0]]
            out_lines.append(line)
        else:
            out_lines.append(line)
    with open(args.out, "w") as out:
        out.writelines(out_lines)
    print(f"def_splice: {len(changed)} changed nets take {wiring_lines} routing statements from {args.routed}")
    if added:
        print(f"def_splice: added the router's vias {' '.join(added)}")
    print(f"def_splice: wrote {args.out}")


if __name__ == "__main__":
    main()
