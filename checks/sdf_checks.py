#!/usr/bin/env python3
"""Sort the timing-check violations of a gate-level run by cause."""

import argparse
import collections
import re
import sys

RESET_INTERVAL = re.compile(r"^reset (\S+)\.u_sdf_reset_watch ([0-9.]+) ([0-9.]+|end)$")
WATCHERS = re.compile(r"^watchers (\d+)$")
PIN_EVENT = re.compile(r"^sdf: pin (TEST_MODE|SCAN_EN|RST_N) ([01xz]) at ([0-9.]+) ns$")
COLUMNS = ["event_ns", "instance", "cell", "check", "reference_ns", "limit_ns", "short_ns"]

# Causes, in the order in which they are tried
CAUSES = {
    "start": "before the first release of RST_N, while the registers leave their unknown start state",
    "pin": "within the window after a change of TEST_MODE or RST_N at its pin, which no mode times",
    "reset": "a setup or hold check at a clock edge while the flop's RESET_B holds it, after an asynchronous reset assertion",
    "sample": "a sample register in TEST_MODE, where CORE_CLK takes I and Q that the bench drives on SAMPLE_CLK",
}


def fail(message):
    sys.exit(f"sdf: ERROR: {message}")


def read_pin_events(path):
    events = []
    try:
        with open(path, errors="replace") as log:
            for line in log:
                match = PIN_EVENT.match(line.strip())
                if match:
                    events.append((float(match.group(3)), match.group(1), match.group(2)))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not any(pin == "TEST_MODE" for _, pin, _ in events) or not any(pin == "RST_N" for _, pin, _ in events):
        fail(f"{path} names no value of TEST_MODE or RST_N: the pin monitor did not run")
    return sorted(events)


# Each flop's intervals with RESET_B at 0, from the bound watchers
def read_reset_intervals(path):
    intervals = collections.defaultdict(list)
    watchers = None
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                count = WATCHERS.match(line.strip())
                if count:
                    watchers = int(count.group(1))
                    continue
                match = RESET_INTERVAL.match(line.strip())
                if not match:
                    fail(f"{path}:{number}: line not understood: {line.strip()}")
                end = float("inf") if match.group(3) == "end" else float(match.group(3))
                intervals[match.group(1)].append((float(match.group(2)), end))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not watchers:
        fail(f"{path} counts no watcher: the flops' watchers did not run")
    print(f"sdf: {path}: {watchers} flops watched, {sum(len(spans) for spans in intervals.values())} reset intervals")
    return intervals


def read_violations(path):
    rows = []
    try:
        with open(path) as table:
            if table.readline().rstrip("\n").split("\t") != COLUMNS:
                fail(f"{path}: unexpected columns")
            for number, line in enumerate(table, 2):
                words = line.rstrip("\n").split("\t")
                if len(words) != len(COLUMNS):
                    fail(f"{path}:{number}: line not understood: {line.strip()}")
                row = dict(zip(COLUMNS, words))
                row["event_ns"] = float(row["event_ns"])
                row["reference_ns"] = float(row["reference_ns"])
                rows.append(row)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError:
        fail(f"{path}: a time is not a number")
    return rows


def read_pairs(path):
    pairs = {}
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                words = line.split()
                if len(words) != 2 or not words[1].isdigit():
                    fail(f"{path}:{number}: line not understood: {line.strip()}")
                pairs[words[0]] = int(words[1])
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return pairs


# Every cell and delay must be annotated. Only the wires from the chip's ports
# to their pads, and only the memories' checks, may be left unapplied.
def annotation(name, figures, counts):
    needed = ["cells", "cells_matched", "delays", "delays_applied", "wires", "wires_applied", "wires_unresolved",
              "checks", "checks_applied"]
    missing = [key for key in needed if key not in figures] + \
        [key for key in ["instances", "wires", "port_wires", "checks", "memory_checks"] if key not in counts]
    if missing:
        fail(f"{name}: annotation figures lack {', '.join(missing)}")
    unapplied = figures["checks"] - figures["checks_applied"]
    print(f"sdf: {name}: {figures['cells_matched']} of {figures['cells']} cells, {figures['delays_applied']} of "
          f"{figures['delays']} cell delays, {figures['wires_applied']} of {figures['wires']} wire delays and "
          f"{figures['checks_applied']} of {figures['checks']} timing checks annotated")
    problems = []
    if figures["cells"] != counts["instances"] + 1 or figures["cells_matched"] != figures["cells"]:
        problems.append(f"{figures['cells_matched']} of {figures['cells']} SDF cells found, "
                        f"for {counts['instances']} instances and the top")
    if figures["delays_applied"] != figures["delays"]:
        problems.append(f"{figures['delays'] - figures['delays_applied']} cell delays not applied")
    if figures["wires"] != counts["wires"] or figures["wires_unresolved"] > counts["port_wires"]:
        problems.append(f"{figures['wires_unresolved']} wire delays unresolved, "
                        f"more than the {counts['port_wires']} at the chip's ports")
    if figures["checks"] != counts["checks"] or unapplied > counts["memory_checks"]:
        problems.append(f"{unapplied} timing checks not applied, more than the {counts['memory_checks']} on the memories")
    for problem in problems:
        print(f"sdf: {name}: FAIL, {problem}")
    return not problems


def value_at(events, pin, time):
    value = "x"
    for at, name, level in events:
        if at > time:
            break
        if name == pin:
            value = level
    return value


def held_in_reset(row, intervals):
    if row["check"] not in ("setup", "hold"):
        return False
    return any(fell <= row["reference_ns"] <= rose for fell, rose in intervals.get(row["instance"], []))


def cause(row, events, window, first_release, intervals):
    # Take the later of the two times, since a hold or removal check ends at the data edge
    time = max(row["event_ns"], row["reference_ns"])
    if time < first_release:
        return "start"
    for at, pin, _ in events:
        if pin in ("TEST_MODE", "RST_N") and at <= time <= at + window:
            return "pin"
    if held_in_reset(row, intervals):
        return "reset"
    if ".u_sample_capture." in row["instance"] and value_at(events, "TEST_MODE", time) == "1":
        return "sample"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="simulation log with the pin monitor's lines")
    parser.add_argument("--violations", required=True, help="violations, one a line, in ns")
    parser.add_argument("--out", required=True, help="the violations with their causes")
    parser.add_argument("--name", required=True, help="run name for the messages")
    parser.add_argument("--resets", required=True, help="the flops' reset intervals from the run")
    parser.add_argument("--window", type=float, default=15.0, help="ns after a pin change")
    parser.add_argument("--figures", required=True, help="the run's annotation figures")
    parser.add_argument("--counts", required=True, help="the SDF file's entries by kind")
    arguments = parser.parse_args()

    annotated = annotation(arguments.name, read_pairs(arguments.figures), read_pairs(arguments.counts))
    events = read_pin_events(arguments.log)
    rows = read_violations(arguments.violations)
    intervals = read_reset_intervals(arguments.resets)
    # A bench that never pulls RST_N low starts at once
    first_release = 0.0
    low = False
    for at, pin, level in events:
        if pin == "RST_N" and level == "0":
            low = True
        elif pin == "RST_N" and level == "1" and low:
            first_release = at
            break

    counts = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    unexplained = []
    with open(arguments.out, "w") as out:
        out.write("cause\t" + "\t".join(COLUMNS) + "\n")
        for row in rows:
            found = cause(row, events, arguments.window, first_release, intervals)
            counts[found or "unexplained"] += 1
            kinds[found or "unexplained"][row["check"]] += 1
            if found is None:
                unexplained.append(row)
            out.write("\t".join([found or "unexplained"] + [str(row[column]) for column in COLUMNS]) + "\n")

    print(f"sdf: {arguments.name}: {len(rows)} timing-check violations")
    for name, reason in CAUSES.items():
        if counts[name]:
            checks = ", ".join(f"{count} {check}" for check, count in sorted(kinds[name].items()))
            print(f"sdf: {arguments.name}: {counts[name]} {reason} ({checks})")
    for row in unexplained[:20]:
        print(f"sdf: {arguments.name}: unexplained {row['check']} at {row['event_ns']:.3f} ns on {row['instance']}")
    if unexplained:
        print(f"sdf: {arguments.name}: FAIL, {len(unexplained)} violations have no known cause")
    if unexplained or not annotated:
        sys.exit(1)


if __name__ == "__main__":
    main()
