#!/usr/bin/env python3
"""Prove a mutated module equal to the frozen one in a miter."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CELL_MODELS = os.path.join(HERE, "cell_models.sv")
UNRESET_KINDS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff")


def module_script(files, unit, name, defines, multiclock):
    """Read one RTL copy under its unit and leave it, flat, as module NAME."""
    lines = [
        f"read_slang {defines} {' '.join(files)} {CELL_MODELS} {unit} --top {os.path.basename(unit)[:-3]}",
        f"hierarchy -top {os.path.basename(unit)[:-3]}",
        "proc",
        "flatten",
        "chformal -remove a:src=*rtl/*",
    ]

    # Turn gated clocks into enables, and stop if a latch or a falling edge
    # is left, since the single-clock model would misread it.
    if not multiclock:
        lines += [
            "opt_clean -purge",
            "formalff -declockgate",
            "opt_clean -purge",
            "select -assert-none t:$dlatch t:$adlatch t:$_DLATCH_*",
            "select -assert-none r:CLK_POLARITY=0",
        ]
    lines += [
        f"rename {os.path.basename(unit)[:-3]} {name}",
        f"design -stash {name}",
    ]
    return lines


def tie_unreset(source, target):
    """Start each register without reset from the same value in both copies."""
    text = open(source).read()
    cells = {}
    for match in re.finditer(r"^  cell (\$\w+) (\S+)\n(.*?)^  end\n", text, re.M | re.S):
        kind, name, body = match.groups()
        if kind not in UNRESET_KINDS:
            continue
        width = re.search(r"parameter \\WIDTH (\d+)", body)
        q = re.search(r"connect \\Q (.+)", body)
        cells[name] = (kind, int(width.group(1)), q.group(1).strip())

    lines = ["  wire $tie$init", "  cell $initstate $tie$initstate", "    connect \\Y $tie$init", "  end"]
    count = 0
    for name, (kind, width, q) in sorted(cells.items()):
        if not name.startswith("$flatten\\gold."):
            continue
        other = cells.get(name.replace("$flatten\\gold.", "$flatten\\gate.", 1))
        if other is None or other[:2] != (kind, width):
            continue
        count += 1
        lines += [
            f"  wire $tie$equal${count}",
            f"  cell $eq $tie$compare${count}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {q}",
            f"    connect \\B {other[2]}",
            f"    connect \\Y $tie$equal${count}",
            "  end",
            f"  cell $assume $tie$assume${count}",
            f"    connect \\A $tie$equal${count}",
            "    connect \\EN $tie$init",
            "  end",
        ]
    module = text.index("module \\miter")
    end = text.index("\nend\n", module)
    with open(target, "w") as out:
        out.write(text[:end] + "\n" + "\n".join(lines) + text[end:])
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--number", required=True, help="mutant, from tests/mutants/NUMBER.patch")
    parser.add_argument("--unit", required=True, help="SystemVerilog unit around the mutated module, with its assumptions")
    parser.add_argument("--dir", required=True, help="work folder")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--mode", default="prove", choices=("prove", "bmc"))
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--multiclock", action="store_true")
    parser.add_argument("--budget", type=int, default=600, help="seconds")
    parser.add_argument("--expect", default="pass", choices=("pass", "fail"))
    parser.add_argument("--frozen-only", action="store_true", help="prove the unit's own assertions on the frozen RTL")
    parser.add_argument("files", nargs="+", help="frozen RTL files, from the repository root")
    options = parser.parse_args()

    label = f"mutants: {options.number}"
    patch = os.path.join(HERE, f"{options.number}.patch")
    for path in [patch, options.unit, CELL_MODELS] + options.files:
        if not os.path.isfile(os.path.join(ROOT, path)):
            sys.exit(f"{label}: input missing: {path}")
    for tool in ("yosys", "sby", "yosys-abc", "yosys-smtbmc"):
        if shutil.which(tool) is None:
            sys.exit(f"{label}: {tool} not found")

    # copy the RTL and apply the mutant
    work = os.path.abspath(options.dir)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "mutant", "rtl"))
    with open(patch) as source:
        code = subprocess.call(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", os.path.join(work, "mutant")],
                               stdin=source)
    if code != 0:
        sys.exit(f"{label}: {patch} does not apply")
    frozen = [os.path.join(ROOT, path) for path in options.files]
    mutant = [os.path.join(work, "mutant", path) for path in options.files]

    # write the model of the miter, from a reset
    defines = " ".join(f"-D {name}" for name in options.define)
    unit = os.path.join(ROOT, options.unit)
    script = module_script(frozen, unit, "frozen", defines, options.multiclock)
    if options.frozen_only:
        script += [
            "design -load frozen",
            "hierarchy -top frozen",
            "fminit -seq rst_n 0,'z",
            "opt_clean",
            f"write_rtlil {work}/miter_raw.il",
        ]
    else:
        script += module_script(mutant, unit, "mutant", defines, options.multiclock)
        script += [
            "design -copy-from frozen frozen",
            "design -copy-from mutant mutant",
            "miter -equiv -flatten -make_assert frozen mutant miter",
            "hierarchy -top miter",
            "fminit -seq in_rst_n 0,'z",
            "opt_clean",
            f"write_rtlil {work}/miter_raw.il",
        ]
    with open(os.path.join(work, "miter.ys"), "w") as out:
        out.write("\n".join(script) + "\n")

    # check the model before the proof
    with open(os.path.join(work, "miter.log"), "w") as log:
        code = subprocess.call(["yosys", "-q", "-p", f"script {work}/miter.ys; stat"], stdout=log,
                               stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if code != 0:
        print(f"{label}: the miter does not build, see {work}/miter.log")
        return 1

    # Registers without reset power up alike in both copies, as the
    # equivalence checker's default takes them; a mutated one stays free.
    if options.frozen_only:
        shutil.copyfile(os.path.join(work, "miter_raw.il"), os.path.join(work, "miter.il"))
    else:
        ties = tie_unreset(os.path.join(work, "miter_raw.il"), os.path.join(work, "miter.il"))
        print(f"{label}: {ties} registers without reset start alike in both copies", flush=True)

    engine = options.engine if options.mode == "prove" else "smtbmc yices"
    sby = [
        "[options]",
        f"mode {options.mode}",
        f"depth {options.depth}",
        f"multiclock {'on' if options.multiclock else 'off'}",
        f"timeout {options.budget}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        f"read_rtlil {work}/miter.il",
        "",
    ]
    with open(os.path.join(work, "miter.sby"), "w") as out:
        out.write("\n".join(sby) + "\n")
    what = " ".join([os.path.basename(options.unit)] + [f"-D {name}" for name in options.define])
    print(f"{label}: {what}: {options.mode} with {engine}, budget {options.budget} s", flush=True)

    # run the proof and pass on its progress
    start = time.time()
    status = ""
    with open(os.path.join(work, "sby.out"), "w") as log:
        process = subprocess.Popen(["sby", "-f", "-d", os.path.join(work, "sby"), os.path.join(work, "miter.sby")],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work,
                                   env=dict(os.environ, TMPDIR="/tmp", OMP_NUM_THREADS="4"),
                                   start_new_session=True)

        # stop the run if the tool outlives its own time-out
        watchdog = threading.Timer(options.budget + 60, os.killpg, (process.pid, signal.SIGTERM))
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            text = line.rstrip()
            match = re.search(r"DONE \((\w+), rc=", text)
            if match:
                status = match.group(1)
            if re.search(r"summary:|DONE|Checking assertions|induction|counterexample|Status:|ERROR", text,
                         re.IGNORECASE):
                print(f"{label}: {text[text.find('['):] if '[' in text else text}", flush=True)
        process.wait()
        watchdog.cancel()
    seconds = time.time() - start

    verdict = {"PASS": "proved", "FAIL": "disproved"}.get(status, "undecided")
    if not options.frozen_only:
        verdict = {"PASS": "equivalent", "FAIL": "not equivalent"}.get(status, "undecided")

    # A bounded search proves nothing, so only its counterexample counts.
    if options.mode == "bmc" and status == "PASS":
        verdict = f"no difference within {options.depth} cycles, which is no proof"
        status = "BOUNDED"
    print(f"{label}: {verdict} ({status or 'no status'}) after {seconds:.0f} s")
    if options.expect == "pass" and status == "PASS":
        print(f"{label}: PASS")
        return 0
    if options.expect == "fail" and status == "FAIL":
        print(f"{label}: PASS, the case fails as it must")
        return 0
    print(f"{label}: FAIL, {options.expect} required; see {work}/sby.out")
    return 1


if __name__ == "__main__":
    sys.exit(main())
