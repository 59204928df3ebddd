#!/usr/bin/env python3
"""Power that a level's spare cells take in sign-off's workload run: the spares themselves, and the share of each clock buffer that drives spare flops."""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's routed DEF")
    parser.add_argument("instances", help="sign-off's power/instances.tsv of the same layout")
    options = parser.parse_args()

    power = {}
    with open(options.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]), float(row["leakage_w"]))
    if not power:
        sys.exit("spare_power: no instance in " + options.instances)

    # Clock buffers and the sinks on their outputs
    loads = {}
    text = open(options.def_file).read()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in nets.split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0])
        if "+ USE CLOCK" not in statement or not pins:
            continue
        pins = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        drivers = [inst for inst, pin in pins if pin == "X" and power.get(inst, ("",))[0].startswith("sg13g2_buf")]
        if len(drivers) == 1:
            loads[drivers[0]] = [inst for inst, pin in pins if inst != drivers[0]]

    spare_total = sum(p[1] for name, p in power.items() if name.startswith("spare_"))
    spare_leakage = sum(p[2] for name, p in power.items() if name.startswith("spare_"))
    flop_total = sum(p[1] for name, p in power.items() if name.startswith("spare_") and p[0].startswith("sg13g2_sdf"))
    share = 0.0
    only = 0
    for buffer, sinks in loads.items():
        spares = sum(1 for sink in sinks if sink.startswith("spare_"))
        if spares:
            share += power[buffer][1] * spares / len(sinks)
            only += spares == len(sinks)
    print(f"spare_power: {options.def_file}")
    print(f"{'spares_mw':28} {1e3 * spare_total:.4f}")
    print(f"{'spare_flops_mw':28} {1e3 * flop_total:.4f}")
    print(f"{'spare_leakage_uw':28} {1e6 * spare_leakage:.3f}")
    print(f"{'clock_buffer_share_mw':28} {1e3 * share:.4f}")
    print(f"{'buffers_driving_only_spares':28} {only}")
    print(f"{'spare_flops_clock_share_mw':28} {1e3 * (flop_total + share):.4f}")


if __name__ == "__main__":
    main()
