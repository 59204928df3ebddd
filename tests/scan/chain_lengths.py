#!/usr/bin/env python3
"""Chain lengths of the chip from the flow's scan reports."""

import argparse
import sys


def read_report(path):
    values = {}
    try:
        source = open(path)
    except OSError as error:
        sys.exit(f"chain_lengths: cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2:
                sys.exit(f"chain_lengths: {path}:{number}: line not understood: {line.rstrip()}")
            values[words[0]] = " ".join(words[1:])
    return values


def whole_number(values, key, path):
    if key not in values:
        sys.exit(f"chain_lengths: {path} has no {key}")
    try:
        return int(values[key])
    except ValueError:
        sys.exit(f"chain_lengths: {path}: {key} is not a whole number: {values[key]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chip_report")
    parser.add_argument("lane_report")
    parser.add_argument("--adjust", action="append", default=[], help="CHAIN=DELTA added to a length")
    options = parser.parse_args()

    chip = read_report(options.chip_report)
    lane = read_report(options.lane_report)
    if whole_number(lane, "chains", options.lane_report) != 1:
        sys.exit(f"chain_lengths: {options.lane_report} does not report one chain")
    lane_length = whole_number(lane, "chain_length", options.lane_report)
    chains = whole_number(chip, "chains", options.chip_report)

    # Chain k runs through its share of the top and then lane k; lockup
    # latches pass data in the low phase and add no cycle
    top = [whole_number(chip, f"chain{k}_top_flops", options.chip_report) for k in range(chains)]
    lengths = [flops + lane_length for flops in top]
    for k in range(chains):
        print(f"chain_lengths: chain {k}: {top[k]} top flops and {lane_length} in lane {k}", file=sys.stderr)
    for item in options.adjust:
        chain, _, delta = item.partition("=")
        lengths[int(chain)] += int(delta)
        print(f"chain_lengths: chain {chain} given as {lengths[int(chain)]} flops, {int(delta):+d} against the reports",
              file=sys.stderr)
    print(" ".join(f"+chain{k}={length}" for k, length in enumerate(lengths)))


if __name__ == "__main__":
    main()
