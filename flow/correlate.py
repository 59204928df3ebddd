#!/usr/bin/env python3
"""Flow and sign-off timing correlation"""

import argparse
import os
import re
import sys

CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PATH_TYPES = {"setup": "max", "hold": "min"}
POINT = re.compile(r"\s[\^v]\s(\S+)(?:\s\(([^)]*)\))?\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class Broken(Exception):
    pass


def instance(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


def read_flow(path):
    if not os.path.isfile(path):
        raise Broken(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["rank", "slack_ns", "endpoint", "startpoint"]:
            raise Broken(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Broken(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                slack = float(fields[1])
            except ValueError:
                raise Broken(f"{path}:{number}: '{fields[1]}' is not a slack")
            rows.append({"slack": slack, "endpoint": fields[2], "startpoint": fields[3]})
    if not rows:
        raise Broken(f"{path} holds no path")
    return by_endpoint(rows)


# Keep the worst path of each endpoint, worst first
def by_endpoint(rows):
    kept = {}
    for row in sorted(rows, key=lambda row: row["slack"]):
        kept.setdefault(row["endpoint"], row)
    return list(kept.values())


def read_signoff(path, path_type):
    if not os.path.isfile(path):
        raise Broken(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if blocks[0].strip():
        raise Broken(f"{path}: text ahead of the first path")
    rows = []
    for index, block in enumerate(blocks[1:], 1):
        where = f"{path}, path {index}"
        start = re.match(r"Startpoint: (\S+)", block)
        kind = re.search(r"^Path Type: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        if not start or not kind or not group:
            raise Broken(f"{where}: no startpoint, path group or path type")
        if kind.group(1) != path_type:
            raise Broken(f"{where}: path type {kind.group(1)}, expected {path_type}")
        lines = block.splitlines()
        arrival = next((at for at, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        if arrival is None or arrival == 0:
            raise Broken(f"{where}: no data arrival time")
        point = POINT.search(lines[arrival - 1])
        if not point:
            raise Broken(f"{where}: no endpoint pin ahead of the data arrival time")
        slacks = [SLACK.match(line) for line in lines if "slack (" in line]
        if len(slacks) != 1 or not slacks[0]:
            raise Broken(f"{where}: no single slack line")
        rows.append({"slack": float(slacks[0].group(1)), "endpoint": point.group(1),
                     "startpoint": start.group(1), "group": group.group(1).strip()})
    if not rows:
        raise Broken(f"{path} holds no path")
    return by_endpoint(rows)


# Sign-off's worst path of every endpoint, from its timing facts, since its
# path report holds only five paths of each path group
def read_endpoint_slacks(path, path_type):
    if not os.path.isfile(path):
        raise Broken(f"{path} is missing")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise Broken(f"{path}:{number}: {len(fields)} fields in a slack line, expected 7")
            if fields[1] != path_type:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise Broken(f"{path}:{number}: '{fields[4]}' is not a slack")
            rows.append({"slack": slack, "endpoint": fields[5], "startpoint": instance(fields[6]), "from": "sta.tsv"})
    if not rows:
        raise Broken(f"{path} holds no {path_type} slack")
    return by_endpoint(rows)


def compare(mode, corner, check, flow_dir, signoff_dir, layout, count, limit):
    folder = os.path.join(signoff_dir, mode, CORNER_NAMES[corner])
    report = os.path.join(folder, f"{check}.rpt")
    flow = read_flow(os.path.join(flow_dir, f"{mode}_{corner}_{check}.tsv"))
    reported = read_signoff(report, PATH_TYPES[check])
    endpoint_slacks = read_endpoint_slacks(os.path.join(folder, "sta.tsv"), PATH_TYPES[check])
    if layout and os.path.getmtime(report) < os.path.getmtime(layout):
        raise Broken(f"{report} is older than {layout}; sign-off has not timed this layout")

    # Take the path report's paths over the facts for the same endpoint
    signoff_at = {row["endpoint"]: row for row in endpoint_slacks}
    for row in reported:
        row["from"] = "report"
        signoff_at[row["endpoint"]] = row
    signoff = sorted(signoff_at.values(), key=lambda row: row["slack"])
    flow_at = {row["endpoint"]: row for row in flow}

    lines = [f"{mode} mode, {corner} corner, {check}",
             f"  worst slack: flow {flow[0]['slack']:.3f} ns, sign-off {signoff[0]['slack']:.3f} ns, "
             f"difference {flow[0]['slack'] - signoff[0]['slack']:+.3f} ns"]
    flagged = {}
    for side, rows in (("flow", flow), ("sign-off", signoff)):
        lines.append(f"  worst {count} endpoints of the {side}")
        lines.append(f"  {'rank':>4} {'flow':>8} {'sign-off':>8} {'diff':>7}  {'from':<8} {'flag':<10} endpoint / startpoint")
        for rank, row in enumerate(rows[:count], 1):
            endpoint = row["endpoint"]
            ours = flow_at.get(endpoint)
            theirs = signoff_at.get(endpoint)
            if ours is None or theirs is None:
                lines.append(f"  {rank:>4} {fmt(ours):>8} {fmt(theirs):>8} {'-':>7}  {'-':<8} {'MISSING':<10} {endpoint}")
                flagged.setdefault(endpoint, None)
                continue
            difference = ours["slack"] - theirs["slack"]
            flag = "DIFF" if abs(difference) > limit else ""
            start = ours["startpoint"]
            if instance(start) != theirs["startpoint"]:
                flag = (flag + " START").strip()
                start = f"{start} (sign-off: {theirs['startpoint']})"
            lines.append(f"  {rank:>4} {ours['slack']:>8.3f} {theirs['slack']:>8.3f} {difference:>+7.3f}  "
                         f"{theirs['from']:<8} {flag:<10} {endpoint} / {start}")
            if abs(difference) > limit:
                flagged.setdefault(endpoint, difference)
    lines.append(f"  endpoints over {limit * 1000:.0f} ps apart or unmatched: {len(flagged)}")
    return lines, flagged


def fmt(row):
    return "-" if row is None else f"{row['slack']:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="folder of the flow's correlation tables")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the chip")
    parser.add_argument("--layout", help="routed layout, which sign-off's reports must postdate")
    parser.add_argument("--setup", nargs="+", default=[], metavar="MODE_CORNER")
    parser.add_argument("--hold", nargs="+", default=[], metavar="MODE_CORNER")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--limit", type=float, default=0.050, help="difference to flag, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = []
    total = 0
    try:
        for check in ("setup", "hold"):
            for item in getattr(args, check):
                mode, _, corner = item.partition("_")
                if corner not in CORNER_NAMES:
                    raise Broken(f"unknown corner {corner} in {item}")
                print(f"correlate: {mode} {corner} {check}")
                lines, flagged = compare(mode, corner, check, args.flow, args.signoff, args.layout,
                                         args.count, args.limit)
                report.extend(lines + [""])
                total += len(flagged)
                for endpoint, difference in flagged.items():
                    shown = "unmatched" if difference is None else f"{difference:+.3f} ns"
                    print(f"correlate:   {shown} at {endpoint}")
    except Broken as error:
        print(f"correlate: FAILED: {error}")
        return 1
    if not report:
        print("correlate: FAILED: no mode and corner given")
        return 1
    report.append(f"Endpoints with flow and sign-off more than {args.limit * 1000:.0f} ps apart, or unmatched: {total}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"correlate: {total} endpoints over {args.limit * 1000:.0f} ps apart or unmatched, see {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
