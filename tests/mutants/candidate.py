#!/usr/bin/env python3
"""Write a mutated RTL copy as a flat netlist of generic gates."""

import argparse
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty of cells and macros, read as boxes")
    parser.add_argument("--boxes", help="ports of the modules left as black boxes")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    for path in options.lib + options.files + ([options.boxes] if options.boxes else []):
        if not os.path.isfile(path):
            sys.exit(f"mutants: input missing: {path}")

    # Keep the netlist close to the RTL: no optimisation beyond what the
    # checker's reader needs (tables and arrays as logic and flip-flops,
    # assertions dropped, async loads of constants made resets, undriven
    # bits tied low).
    script = [f"read_liberty -lib {lib}" for lib in options.lib]
    if options.boxes:
        script.append(f"read_verilog -lib {options.boxes}")
    script += [
        f"read_slang {' '.join(options.files)} --top {options.top}",
        f"hierarchy -top {options.top}",
        "proc -norom",
        "flatten",
        "memory -nomap",
        "memory_map",
        "chformal -remove",
        "opt_dff -nodffe -nosdff -keepdc",
        "techmap",
        "setundef -zero",
        "opt_clean -purge",
        f"write_verilog -noattr -noexpr {options.out}",
    ]
    script_path = options.out + ".ys"
    with open(script_path, "w") as out:
        out.write("\n".join(script) + "\n")

    # Yosys's abc hangs with a long TMPDIR
    env = dict(os.environ, TMPDIR="/tmp")
    with open(options.out + ".log", "w") as log:
        code = subprocess.call(["yosys", "-q", script_path], env=env,
                               stdout=log, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.isfile(options.out):
        sys.exit(f"mutants: netlist of {options.top} failed, see {options.out}.log")
    print(f"mutants: {options.top} written as generic gates to {options.out}", flush=True)


if __name__ == "__main__":
    main()
