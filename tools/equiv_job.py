#!/usr/bin/env python3
"""Run one eqcheck job on a reference and a netlist."""

import argparse
import json
import os
import shutil
import subprocess
import sys


def quote(text):
    return "'" + text.replace("'", "''") + "'"


def yaml_list(items):
    return "[" + ", ".join(quote(item) for item in items) + "]"


def port_values(items, what):
    pairs = []
    for item in items:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equiv: {what} '{item}' is not PORT=0 or PORT=1")
        pairs.append(f"{port}: {value}")
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="work folder; its real path is used")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference from gatesyn ref, with its .boxes beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--hints", help="stages folder of the synthesis")
    parser.add_argument("--mode", default="replace", help="replace, or reset for two designs compared from a reset")
    parser.add_argument("--reset", action="append", default=[], help="PORT=0|1, held for --reset-cycles ticks")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--key", action="append", default=[], help="further job key as KEY=VALUE")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tool", default="eqcheck")
    parser.add_argument("--expect", type=int, default=0, help="exit code that this job must give")
    options = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its own folder
    work = os.path.realpath(options.dir)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("report.json", "eqcheck.log", "eqcheck.out"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    # Copy the inputs one folder below
    boxes = options.reference + ".boxes"
    for path in (options.reference, boxes, options.netlist):
        if not os.path.isfile(path):
            sys.exit(f"equiv: input missing: {path}")
    shutil.copyfile(options.reference, os.path.join(inputs, "reference.v"))
    shutil.copyfile(boxes, os.path.join(inputs, "reference.v.boxes"))
    shutil.copyfile(options.netlist, os.path.join(inputs, "netlist.v"))
    if options.hints:
        if not os.path.isdir(options.hints):
            sys.exit(f"equiv: hints folder missing: {options.hints}")
        shutil.copytree(options.hints, os.path.join(inputs, "stages"))
    for lib in options.lib:
        if not os.path.isfile(lib):
            sys.exit(f"equiv: library missing: {lib}")

    # Write the job
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: {quote(options.top)}",
        f"verilog_design2_top: {quote(options.top)}",
        f"liberty_files: {yaml_list([os.path.realpath(lib) for lib in options.lib])}",
        f"mode: {options.mode}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(options.clock)}",
    ]
    if options.constant:
        lines.append("constants: {" + ", ".join(port_values(options.constant, "constant")) + "}")
    if options.reset:
        lines.append("reset: {" + ", ".join(port_values(options.reset, "reset")) + "}")
        lines.append(f"reset_cycles: {options.reset_cycles}")
    if options.hints:
        lines.append("hints: ['in/stages']")
    for item in options.key:
        key, _, value = item.partition("=")
        lines.append(f"{key}: {value}")
    lines += [
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv: {options.top}: job in {work}/job.yaml, budget {options.budget} s", flush=True)

    # Run it in the work folder
    with open(os.path.join(work, "eqcheck.out"), "w") as out:
        code = subprocess.call([options.tool, "--config", "job.yaml"], cwd=work, stdout=out, stderr=subprocess.STDOUT)

    verdict = ""
    report = os.path.join(work, "report.json")
    if os.path.exists(report):
        with open(report) as source:
            verdict = json.load(source).get("verdict", "")
    with open(os.path.join(work, "eqcheck.out")) as source:
        summary = [line.strip() for line in source if "Verdict:" in line]
    print(f"equiv: {options.top}: exit {code}, verdict {verdict or 'missing'}")
    for line in summary[-1:]:
        print("equiv: " + line[line.find("Verdict:"):])

    if options.expect == 0:
        passed = code == 0 and verdict == "EQUIVALENT"
    else:
        passed = code == options.expect and verdict != "EQUIVALENT"
    if not passed:
        print(f"equiv: {options.top}: FAIL, exit {code} where {options.expect} is required; see {work}/eqcheck.out")
        return 1
    print(f"equiv: {options.top}: exit {code} as required")
    return 0


if __name__ == "__main__":
    sys.exit(main())
