#!/usr/bin/env python3
"""Write a design file that names a patched copy and the bench runs it adds."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--plusarg", action="append", default=[], metavar="ARGUMENTS",
                        help="plusargs of one more bench run, for example +test=sample_lost; may be repeated")
    parser.add_argument("source", help="the frozen design file")
    parser.add_argument("out", help="the design file of the copy")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        design = json.load(source)

    # Name the copy's RTL, model and bench files
    copied = ("rtl/", "model/", "tb/")
    moved = 0
    for files in (design["files"], design["bench"]["files"]):
        for index, name in enumerate(files):
            if name.startswith(copied):
                files[index] = f"{arguments.prefix}/{name}"
                moved += 1
    if design.get("model", "").startswith(copied):
        design["model"] = f"{arguments.prefix}/{design['model']}"
    if moved == 0:
        sys.exit("eco: the design file names no RTL, model or bench file")

    # Add the patch's bench runs
    runs = design["bench"]["plusargs"]
    for plusarg in arguments.plusarg:
        if not plusarg.startswith("+"):
            sys.exit(f"eco: {plusarg!r} is not a plusarg")
        if plusarg in runs:
            sys.exit(f"eco: the design file already runs {plusarg}")
        runs.append(plusarg)

    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco: {arguments.out} names {moved} patched files and {len(runs)} bench runs")


if __name__ == "__main__":
    main()
