#!/usr/bin/env python3
"""Derive the gate-level patch of a metal-only change from a synthesis of the patched RTL and the routed chip."""

import argparse
import fnmatch
import random
import re
import sys
from collections import Counter

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w$]+)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
EXHAUSTIVE_LIMIT = 22


def fail(message):
    sys.exit(f"metal_patch: ERROR: {message}")


def note(message):
    print(f"metal_patch: {message}", flush=True)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name.replace("\\", "")


def register_key(instance):
    return REGISTER_SUFFIX.sub("", instance)


# Cell views: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for line in lines:
            match = CELL.match(line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}})
                pin = None
                continue
            match = PIN.match(line)
            if match and cell is not None:
                pin = match.group(1)
                continue
            if cell is None or pin is None:
                continue
            match = DIRECTION.match(line)
            if match:
                if match.group(1) == "input":
                    cell["inputs"].add(pin)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                continue
            match = FUNCTION.match(line)
            if match and pin in cell["outputs"]:
                cell["outputs"][pin] = match.group(1)
    return cells


def read_lef_directions(paths, cells):
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = cells.setdefault(words[1], {"inputs": set(), "outputs": {}})
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "INPUT":
                    macro["inputs"].add(pin)
                elif words[1] == "OUTPUT":
                    macro["outputs"].setdefault(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


def compile_function(text):
    expression = text.replace("!", " ~").replace("'", "").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    return compile(expression.strip(), text, "eval")


# Netlists as instances with pins, and nets with their driver
class Netlist:
    def __init__(self, name):
        self.name = name
        self.normal = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.ports = set()

    def add(self, name, master, pins):
        self.instances[name] = {"master": master, "pins": pins}
        self.normal[unescape(name)] = name

    def index(self, cells):
        for name, instance in self.instances.items():
            view = cells.get(instance["master"])
            if view is None:
                if instance["pins"]:
                    fail(f"{self.name}: no view of {instance['master']} ({name})")
                continue
            for pin, net in instance["pins"].items():
                if pin in view["outputs"]:
                    if net in self.driver:
                        fail(f"{self.name}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif pin in view["inputs"]:
                    self.loads.setdefault(net, []).append((name, pin))


def read_verilog(path, top):
    netlist = Netlist(path)
    in_top = False
    header = False
    current = None
    for number, line in enumerate(open(path), 1):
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
                base = unescape(words[-1])
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    netlist.ports.update(f"{base}[{k}]" for k in range(min(high, low), max(high, low) + 1))
                else:
                    netlist.ports.add(base)
                continue
            if words[0] in ("wire", "reg"):
                continue
            if stripped.startswith("assign"):
                fail(f"{path}:{number}: assign statements are not handled")
            match = INSTANCE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: line not understood: {stripped}")
            current = (match.group(1), unescape(match.group(2)), {})
            continue
        if stripped == ");":
            netlist.add(current[1], current[0], current[2])
            current = None
            continue
        match = CONNECTION.match(line)
        if not match:
            fail(f"{path}:{number}: connection not understood: {stripped}")
        value = match.group(2).strip()
        if value == "":
            continue
        if value.startswith("{"):
            bits = [unescape(word) for word in value.strip("{}").split(",")]
            for index, bit in enumerate(reversed(bits)):
                current[2][f"{match.group(1)}[{index}]"] = constant_net(bit)
            continue
        current[2][match.group(1)] = constant_net(unescape(value))
    return netlist


def constant_net(value):
    match = re.match(r"^\d*'[bh]([01])$", value)
    if match:
        return f"<const{match.group(1)}>"
    return value


def read_def(path):
    netlist = Netlist(path)
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("PINS "):
                section = "pins"
            continue
        if stripped.startswith("END "):
            section = None
            statement = ""
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if not words or words[0] != "-":
            continue
        if section == "components":
            netlist.add(words[1], words[2], {})
        elif section == "pins":
            netlist.ports.add(unescape(words[1]))
        elif section == "nets":
            net = words[1]
            text = " ".join(words[2:]).split(" + ")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if inst == "PIN":
                    continue
                instance = netlist.instances.get(inst)
                if instance is None:
                    fail(f"{path}: net {net} names a missing instance {inst}")
                instance["pins"][pin] = net
    for instance in netlist.instances.values():
        for pin in list(instance["pins"]):
            if instance["pins"][pin] is None:
                del instance["pins"][pin]
    return netlist


# Bit-parallel simulation of the combinational logic between sources
class Simulator:
    def __init__(self, netlist, cells, width, values, functional_pins):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.values = values
        self.functional_pins = functional_pins
        self.memo = {}
        self.support_memo = {}

    def source_key(self, net):
        if net.startswith("<const"):
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            if unescape(net) in self.netlist.ports:
                return ("port", unescape(net))
            return ("open", net)
        instance = self.netlist.instances[driver[0]]
        master = instance["master"]
        if SEQUENTIAL.match(master):
            return ("reg", register_key(unescape(driver[0])))
        if not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad"):
            return ("pin", unescape(driver[0]), driver[1])
        return None

    def function_of(self, instance_name, pin):
        master = self.netlist.instances[instance_name]["master"]
        text = self.cells[master]["outputs"].get(pin)
        if not text:
            fail(f"{self.netlist.name}: no function for {master}/{pin}")
        if (master, pin) not in compiled:
            compiled[(master, pin)] = compile_function(text)
        return compiled[(master, pin)]

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("<const"):
                self.memo[current] = self.mask if current == "<const1>" else 0
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.memo[current] = self.values(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[name]
            master = instance["master"]
            if master in ("sg13g2_tielo", "sg13g2_tiehi"):
                self.memo[current] = self.mask if master == "sg13g2_tiehi" else 0
                stack.pop()
                continue
            inputs = [instance["pins"][p] for p in self.cells[master]["inputs"] if p in instance["pins"]]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.memo[instance["pins"][p]] for p in self.cells[master]["inputs"] if p in instance["pins"]}
            self.memo[current] = eval(self.function_of(name, pin), {}, scope) & self.mask
            stack.pop()
        return self.memo[net]

    def support(self, net, limit):
        if net in self.support_memo:
            return self.support_memo[net]
        seen = set()
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("<const"):
                continue
            seen.add(current)
            key = self.source_key(current)
            if key is not None:
                found.add(key)
                if len(found) > limit:
                    break
                continue
            name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[name]
            for p in self.cells[instance["master"]]["inputs"]:
                if p in instance["pins"]:
                    stack.append(instance["pins"][p])
        result = frozenset(found) if len(found) <= limit else None
        self.support_memo[net] = result
        return result


compiled = {}


def random_values(seed, width, biases):
    """Random source values: half the patterns bit by bit at the given
    biases, half word by word, where each register vector takes a small
    random value, so that decodes of its constants are met."""
    cache = {}
    bit_patterns = width // 2
    share = bit_patterns // len(biases)
    word_patterns = width - bit_patterns

    def vector_of(key):
        name = key[-1] if key[0] != "pin" else f"{key[1]}/{key[2]}"
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            return match.group(1), int(match.group(2))
        return name, 0

    def values(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            word = 0
            for index, bias in enumerate(biases):
                for bit in range(share):
                    if generator.random() < bias:
                        word |= 1 << (index * share + bit)
            vector, position = vector_of(key)
            words = random.Random(f"{seed}:vector:{vector}")
            for pattern in range(word_patterns):
                value = words.getrandbits(2 + pattern % 7)
                if (value >> position) & 1:
                    word |= 1 << (bit_patterns + pattern)
            cache[key] = word
        return cache[key]
    return values


def exhaustive_values(order):
    count = len(order)
    width = 1 << count
    patterns = {}
    for index, key in enumerate(order):
        block = 1 << index
        word = ((1 << block) - 1) << block
        length = 2 * block
        while length < width:
            word |= word << length
            length *= 2
        patterns[key] = word & ((1 << width) - 1)

    def values(key):
        return patterns.get(key, 0)
    return values, width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL, mapped to the spare kinds")
    parser.add_argument("--layout", required=True, help="the product chip's routed DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block without Liberty")
    parser.add_argument("--kinds", required=True, help="the spare kinds, space separated")
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", default="metal")
    parser.add_argument("--prefix", default="metal_")
    parser.add_argument("--fanout", type=int, default=8, help="the cells' fanout limit")
    parser.add_argument("--ignore", action="append", default=[],
                        help="an endpoint that the layout flow rewires (scan), as INSTANCE/PIN with wildcards")
    parser.add_argument("--out", required=True, help="Tcl data file")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    read_lef_directions(args.lef, cells)
    note(f"{len(cells)} cell views")
    patched = read_verilog(args.patched, args.top)
    layout = read_def(args.layout)
    patched.index(cells)
    layout.index(cells)
    note(f"patched netlist: {len(patched.instances)} instances; layout: {len(layout.instances)} instances")

    kinds = set(args.kinds.split())

    # Registers and endpoints of both netlists
    def registers(netlist):
        found = {}
        for name, instance in netlist.instances.items():
            if SEQUENTIAL.match(instance["master"]) and "Q" in instance["pins"] and "D" in instance["pins"] \
                    and not instance["master"].startswith(("sg13g2_dl", "sg13g2_lgcp", "sg13g2_slgcp")):
                found[register_key(unescape(name))] = name
        return found

    patched_registers = registers(patched)
    layout_registers = registers(layout)
    new_registers = sorted(k for k in patched_registers if k not in layout_registers)
    note(f"{len(new_registers)} new registers: {', '.join(new_registers)}")

    biases = [0.5, 0.1, 0.9, 0.02, 0.98, 0.3, 0.7, 0.5]
    values = random_values(args.seed, args.width, biases)
    sim_patched = Simulator(patched, cells, args.width, values, None)
    sim_layout = Simulator(layout, cells, args.width, values, None)

    # Endpoints: register D pins, and inputs of macros, pads and blocks
    def endpoints(netlist):
        found = {}
        for name, instance in netlist.instances.items():
            master = instance["master"]
            if SEQUENTIAL.match(master) and "D" in instance["pins"] and name not in ():
                if not master.startswith(("sg13g2_dl", "sg13g2_lgcp", "sg13g2_slgcp")):
                    found[("reg", register_key(unescape(name)))] = instance["pins"]["D"]
            elif master in cells and (not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad")):
                for pin in cells[master]["inputs"]:
                    if pin in instance["pins"] and unescape(instance["pins"][pin]) not in netlist.ports:
                        found[("pin", unescape(name), pin)] = instance["pins"][pin]
        return found

    patched_ends = endpoints(patched)
    layout_ends = endpoints(layout)
    changed = []
    ignored = 0
    for key, net in sorted(patched_ends.items()):
        if key[0] == "pin" and any(fnmatch.fnmatchcase(f"{key[1]}/{key[2]}", pattern) for pattern in args.ignore):
            ignored += 1
            continue
        if key[0] == "reg" and key[1] in new_registers:
            changed.append((key, net, "new"))
            continue
        if key not in layout_ends:
            if key[0] == "pin":
                fail(f"endpoint {key} of the patched netlist is missing from the layout")
            continue
        if sim_patched.value(net) != sim_layout.value(layout_ends[key]):
            changed.append((key, net, "changed"))
    note(f"{ignored} scan endpoints left out")
    note(f"{len(changed)} endpoints change: " + ", ".join("/".join(k[1:]) for k, n, s in changed))

    # Layout nets by signature, for reuse
    by_signature = {}
    for net in layout.driver:
        instance = layout.instances[layout.driver[net][0]]
        if instance["master"].startswith(("sg13g2_lgcp", "sg13g2_slgcp", "sg13g2_dl")):
            continue
        signature = sim_layout.value(net)
        by_signature.setdefault(signature, []).append(net)
    note(f"{len(by_signature)} distinct signatures among the layout's nets")

    def equal_exhaustively(patched_net, layout_net, left):
        right = sim_layout.support(layout_net, EXHAUSTIVE_LIMIT)
        if right != left:
            return False
        order = sorted(left)
        exhaustive, width = exhaustive_values(order)
        first = Simulator(patched, cells, width, exhaustive, None)
        second = Simulator(layout, cells, width, exhaustive, None)
        return first.value(patched_net) == second.value(layout_net)

    def reusable(net):
        if net.startswith("<const"):
            return None
        signature = sim_patched.value(net)
        candidates = by_signature.get(signature, [])
        if not candidates:
            return None
        ones = bin(signature).count("1")
        balanced = min(ones, args.width - ones) >= args.width // 20
        left = sim_patched.support(net, EXHAUSTIVE_LIMIT)
        if left is None and not balanced:
            return None
        ranked = sorted(candidates, key=lambda n: (layout.instances[layout.driver[n][0]]["master"].startswith("sg13g2_tie"), n))
        for candidate in ranked[:64]:
            if left is None:
                return candidate
            if equal_exhaustively(net, candidate, left):
                return candidate
        return None

    # Walk back from each changed endpoint: reuse a layout net where one
    # matches, else take the patched gate
    gates = {}
    sources = {}
    order = []

    def take(net):
        if net in sources:
            return sources[net]
        if net.startswith("<const"):
            sources[net] = ("const", net[6])
            return sources[net]
        key = sim_patched.source_key(net)
        if key is not None:
            if key[0] == "reg" and key[1] in new_registers:
                sources[net] = ("new", key[1])
            elif key[0] == "reg":
                sources[net] = ("layout", layout.instances[layout_registers[key[1]]]["pins"]["Q"])
            elif key[0] == "pin":
                layout_instance = layout.instances.get(layout.normal.get(key[1], key[1]))
                if layout_instance is None or key[2] not in layout_instance["pins"]:
                    fail(f"source {key} is missing from the layout")
                sources[net] = ("layout", layout_instance["pins"][key[2]])
            else:
                fail(f"source {key} of {net} has no place in the layout")
            return sources[net]
        match = reusable(net)
        if match is not None:
            sources[net] = ("layout", match)
            return sources[net]
        return build(net)

    def build(net):
        name, pin = patched.driver[net]
        instance = patched.instances[name]
        if instance["master"] in ("sg13g2_tielo", "sg13g2_tiehi"):
            sources[net] = ("const", "1" if instance["master"] == "sg13g2_tiehi" else "0")
            return sources[net]
        if instance["master"] not in kinds:
            fail(f"the patch needs {instance['master']} ({name}), which the spares do not hold")
        key = f"{name}#{len(gates)}" if name in gates else name
        gate = f"{args.prefix}g{len(gates)}"
        gates[key] = {"name": gate, "master": instance["master"], "output": pin, "net": f"{args.prefix}n{len(gates)}", "pins": {}}
        if net not in sources or sources[net][0] != "patch":
            sources[net] = ("patch", gates[key]["net"])
        result = ("patch", gates[key]["net"])
        for input_pin in sorted(cells[instance["master"]]["inputs"]):
            if input_pin in instance["pins"]:
                gates[key]["pins"][input_pin] = use(instance["pins"][input_pin])
        order.append(key)
        return result

    # Each use of a product chip's net adds a load to it; a net at the
    # cells' fanout limit gives way to an equal net with room, else the
    # patch builds the function again
    added = Counter()

    def room(layout_net):
        return len(layout.loads.get(layout_net, [])) + added[layout_net] < args.fanout

    def use(net):
        source = take(net)
        if source[0] != "layout":
            return source
        if room(source[1]):
            added[source[1]] += 1
            return source
        signature = sim_patched.value(net)
        left = sim_patched.support(net, EXHAUSTIVE_LIMIT)
        ones = bin(signature).count("1")
        balanced = min(ones, args.width - ones) >= args.width // 20
        for candidate in sorted(by_signature.get(signature, [])):
            if not room(candidate):
                continue
            if (left is None and balanced) or (left is not None and equal_exhaustively(net, candidate, left)):
                added[candidate] += 1
                return ("layout", candidate)
        if sim_patched.source_key(net) is None and net in patched.driver:
            return build(net)
        note(f"WARNING {source[1]} takes a load over the fanout limit of {args.fanout}, for want of an equal net")
        fanout_misses.append(source[1])
        added[source[1]] += 1
        return source

    fanout_misses = []
    loads = []
    for key, net, state in changed:
        source = use(net)
        if key[0] == "reg":
            target = ("new", key[1]) if state == "new" else ("layout", layout_registers[key[1]])
            loads.append((target, "D", source))
        else:
            loads.append((("layout", layout.normal[key[1]]), key[2], source))

    # Spare flops for the new registers: their clock and reset must be the
    # ones the spares already have, the core clock and the register file's reset
    for register in new_registers:
        instance = patched.instances[patched_registers[register]]
        if instance["master"] not in ("sg13g2_dfrbpq_1", "sg13g2_dfrbp_1"):
            fail(f"new register {register} is a {instance['master']}, which no spare flop takes")

    kinds_used = Counter(gates[name]["master"] for name in order)
    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/metal_patch.py from {args.patched} and {args.layout}; do not edit\n")
        out.write("set ::metal_registers {" + " ".join("{" + r + "}" for r in new_registers) + "}\n")
        out.write("set ::metal_gates {\n")
        for name in order:
            gate = gates[name]
            pins = " ".join(f"{pin} {{{kind} {{{value}}}}}" for pin, (kind, value) in gate["pins"].items())
            out.write(f"  {{{gate['name']} {gate['master']} {gate['output']} {{{gate['net']}}} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set ::metal_loads {\n")
        for (kind, target), pin, (source_kind, value) in loads:
            out.write(f"  {{{kind} {{{target}}} {pin} {source_kind} {{{value}}}}}\n")
        out.write("}\n")
    with open(args.report, "w") as report:
        report.write("# metal-only patch\n")
        report.write(f"{'new_registers':28} {len(new_registers)}\n")
        report.write(f"{'changed_endpoints':28} {sum(1 for c in changed if c[2] == 'changed')}\n")
        report.write(f"{'gates':28} {len(order)}\n")
        reused = sum(1 for s in sources.values() if s[0] == "layout")
        report.write(f"{'reused_layout_nets':28} {reused}\n")
        report.write(f"{'fanout_misses':28} {len(fanout_misses)}\n")
        for master, count in sorted(kinds_used.items()):
            report.write(f"{'gates_' + master.replace('sg13g2_', ''):28} {count}\n")
        for key, net, state in changed:
            report.write(f"endpoint {state:8} {'/'.join(key[1:])}\n")
    note(f"patch: {len(new_registers)} registers, {len(order)} gates, {len(loads)} loads; written {args.out}")


if __name__ == "__main__":
    main()
