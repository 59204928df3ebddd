#!/usr/bin/env python3
"""Add two setup violations at one flop of a BIST run, one while its reset holds it and one not,
or check how the check sorted them."""

import argparse
import sys

COLUMNS = ["event_ns", "instance", "cell", "check", "reference_ns", "limit_ns", "short_ns"]


# The added rows carry limit 0.355 and shortfall 0.055
def verify(path, flop):
    causes = []
    with open(path) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if len(words) == 8 and words[2] == flop and words[4] == "setup" and words[6:] == ["0.355", "0.055"]:
                causes.append(words[0])
    if sorted(causes) != ["reset", "unexplained"]:
        sys.exit(f"sdf: case: the added violations were sorted as {causes or 'nothing'}, not as reset and unexplained")
    print("sdf: case: the violation inside the reset was sorted as reset, the one outside left unexplained")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True, help="the run's sorted violations")
    parser.add_argument("--resets", required=True, help="the run's reset intervals")
    parser.add_argument("--flop", required=True, help="the flop that takes both violations")
    parser.add_argument("--out", help="the violations with the two added")
    parser.add_argument("--verify", help="the check's sorted violations, to be read back")
    arguments = parser.parse_args()
    if arguments.verify:
        verify(arguments.verify, arguments.flop)
        return
    if not arguments.out:
        sys.exit("sdf: case: --out or --verify is needed")

    # Take the flop's first interval after the bench's first resets that
    # follows at least 1 us without reset, so that 100 ns before it the flop runs
    intervals = []
    with open(arguments.resets) as table:
        for line in table:
            words = line.split()
            if len(words) == 4 and words[1] == f"{arguments.flop}.u_sdf_reset_watch" and words[3] != "end":
                intervals.append((float(words[2]), float(words[3])))
    intervals.sort()
    chosen = [current for previous, current in zip(intervals, intervals[1:])
              if current[0] > 2000.0 and current[0] - previous[1] > 1000.0 and current[1] - current[0] > 1.0]
    if not chosen:
        sys.exit(f"sdf: case: {arguments.flop} has no reset interval after 2 us and 1 us of running in {arguments.resets}")
    fell, rose = chosen[0]

    # One edge inside the interval, one 100 ns before it
    inside = (fell + rose) / 2.0
    outside = fell - 100.0
    with open(arguments.violations) as source, open(arguments.out, "w") as out:
        header = source.readline()
        if header.rstrip("\n").split("\t") != COLUMNS:
            sys.exit(f"sdf: case: {arguments.violations}: unexpected columns")
        out.write(header)
        out.writelines(source.readlines())
        for reference in (inside, outside):
            row = [f"{reference - 0.300:.3f}", arguments.flop, "sg13g2_sdfrbpq_1", "setup", f"{reference:.3f}", "0.355", "0.055"]
            out.write("\t".join(row) + "\n")
    print(f"sdf: case: setup violations added at {arguments.flop}, at {inside:.3f} ns (reset low from {fell:.3f} "
          f"to {rose:.3f} ns) and at {outside:.3f} ns, which must stay unexplained")


if __name__ == "__main__":
    main()
