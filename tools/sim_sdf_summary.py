#!/usr/bin/env python3
"""Annotation and timing-check figures of one poppy run with an SDF file."""

import argparse
import re
import sys

# poppy's own summary lines
ANNOTATION = re.compile(
    r"^\[sdf\] .*: cells (\d+)/(\d+) matched .*; IOPATH (\d+) \((\d+) applied\); "
    r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); TIMINGCHECK (\d+) \((\d+) applied\);")
CHECKS = re.compile(r"^\[tchk\] timing checks \((.*)\): (\d+) violation\(s\) on (\d+) instance\(s\)")
UNIT = re.compile(r"unit (\d+)(fs|ps|ns)")
SCALE_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def fail(message):
    sys.exit(f"sim_sdf_summary: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="simulator log")
    parser.add_argument("--violations", required=True, help="the run's -tchk_report file")
    parser.add_argument("--out", required=True, help="violations in ns, one a line")
    parser.add_argument("--figures", required=True, help="annotation and check counts, one a line")
    arguments = parser.parse_args()

    annotation = None
    checks = None
    try:
        with open(arguments.log, errors="replace") as log:
            for line in log:
                if line.startswith("[sdf]"):
                    annotation = ANNOTATION.match(line) or fail(f"{arguments.log}: SDF summary not understood: {line.strip()}")
                elif line.startswith("[tchk]"):
                    checks = CHECKS.match(line) or fail(f"{arguments.log}: check summary not understood: {line.strip()}")
    except OSError as error:
        fail(f"cannot read {arguments.log}: {error.strerror}")
    if annotation is None:
        fail(f"{arguments.log} has no SDF summary: the file was not read")
    if checks is None:
        fail(f"{arguments.log} has no timing-check summary: the run did not end")
    unit = UNIT.search(checks.group(1)) or fail(f"no time unit in the check summary: {checks.group(0)}")
    scale = int(unit.group(1)) * SCALE_NS[unit.group(2)]

    # Convert every row, and count them against the summary
    rows = []
    try:
        with open(arguments.violations) as report:
            header = report.readline().rstrip("\n").split("\t")
            if header != HEADER:
                fail(f"{arguments.violations}: unexpected columns {header}")
            for number, line in enumerate(report, 2):
                words = line.rstrip("\n").split("\t")
                if len(words) != len(HEADER):
                    fail(f"{arguments.violations}:{number}: line not understood: {line.strip()}")
                time, instance, cell, check, reference, event, limit, short = words
                rows.append([f"{int(event) * scale:.3f}", instance, cell, check.lstrip("$"),
                             f"{int(reference) * scale:.3f}", f"{int(limit) * scale:.3f}", f"{int(short) * scale:.3f}"])
    except OSError as error:
        fail(f"cannot read {arguments.violations}: {error.strerror}")
    except ValueError:
        fail(f"{arguments.violations}: a time is not a whole number")
    if len(rows) != int(checks.group(2)):
        fail(f"{arguments.violations} lists {len(rows)} violations, the log counts {checks.group(2)}")

    with open(arguments.out, "w") as out:
        out.write("event_ns\tinstance\tcell\tcheck\treference_ns\tlimit_ns\tshort_ns\n")
        for row in rows:
            out.write("\t".join(row) + "\n")

    cells_matched, cells, delays, delays_applied, wires, wires_applied, wires_unresolved, timing_checks, checks_applied = \
        annotation.groups()
    figures = {
        "cells": cells, "cells_matched": cells_matched,
        "delays": delays, "delays_applied": delays_applied,
        "wires": wires, "wires_applied": wires_applied, "wires_unresolved": wires_unresolved,
        "checks": timing_checks, "checks_applied": checks_applied,
        "violations": len(rows), "violating_instances": checks.group(3),
    }
    with open(arguments.figures, "w") as out:
        for key, value in figures.items():
            out.write(f"{key}\t{value}\n")


if __name__ == "__main__":
    main()
