#!/usr/bin/env python3
"""Stricter antenna run on a GDS, crediting a diode only at the metal that joins it."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK_FOLDER = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each edit, and how often it must match the installed deck
EDITS = [
    # A diode on the net no longer lifts the limit to the protected one
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's ratio sees the diodes joined up to that layer
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # and counts that layer's area only while no diode is joined yet
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(pdk_root, out_path):
    folder = os.path.join(pdk_root, DECK_FOLDER)
    text = open(os.path.join(folder, "antenna.drc")).read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda m: replacement, text)
        if count != expected:
            sys.exit(f"antenna: the deck matched '{pattern}' {count} times, not {expected}; the installed deck has changed")

    # Keep the deck's own rule values beside it
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{folder}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"antenna: the deck's script_dir line matched {count} times, not 1")
    with open(out_path, "w") as handle:
        handle.write(text)


def read_markers(report):
    if not os.path.exists(report):
        sys.exit(f"antenna: the run wrote no report {report}")
    root = ElementTree.parse(report).getroot()
    if root.find("items") is None or root.find("categories") is None:
        sys.exit(f"antenna: {report} has no categories or items section")
    counts = {}
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, report and log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    if not os.path.exists(args.gds):
        sys.exit(f"antenna: no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict_antenna.drc")
    report = os.path.abspath(os.path.join(args.out, "antenna.lyrdb"))
    log = os.path.join(args.out, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    write_deck(pdk_root, deck)
    print(f"antenna: wrote {deck} from the installed deck; running on {args.gds}", flush=True)

    # Run the deck
    start = time.time()
    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60.0
    if result.returncode != 0:
        sys.exit(f"antenna: the deck stopped with exit code {result.returncode} after {minutes:.1f} minutes (see {log})")
    if "Ant.b" not in open(log).read():
        sys.exit(f"antenna: {log} does not show rule Ant.b being run")

    # Judge the markers
    counts = read_markers(report)
    total = sum(counts.values())
    lines = [f"gds: {args.gds}", f"top: {args.top}", f"deck: {deck}", f"minutes: {minutes:.1f}"]
    for category in sorted(counts):
        lines.append(f"rule {category}: {counts[category]} markers")
    lines.append(f"verdict: {'PASS' if total == 0 else 'FAIL'}, {total} markers")
    with open(os.path.join(args.out, "antenna.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"antenna: {line}" for line in lines), flush=True)
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
