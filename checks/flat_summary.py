#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import hashlib
import json
import os
import re
import sys

CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Fields of each record in a session's figures.tsv
RECORDS = {
    "run": 2,
    "input": 2,
    "black_box": 2,
    "memories": 1,
    "annotation": 2,
    "unclocked": 1,
    "unclocked_pin": 1,
    "insertion": 7,
    "skew": 2,
    "group": 11,
    "lane_entry": 7,
    "memory_clock": 8,
    "memory_margin": 6,
    "slew_limit_call": 1,
    "slew_limit": 1,
    "clock_slew": 6,
    "worst": 6,
    "end": 0,
}


class Broken(Exception):
    pass


MODES = ("func", "bist", "shift")
CORNERS = ("slow", "typ", "fast")


def parse_pending(reason):
    """The figure, unit, modes and corners at the head of a row's reason."""
    match = re.match(r"^([+-]?\d+(?:\.\d+)?)\s+(ns|mW)\s+in\s+(.+?)\s+at\s+(.+?)\s*:", reason)
    if match is None:
        return None
    modes = [word for word in re.split(r",\s*|\s+and\s+", match.group(3)) if word]
    corners = [word for word in re.split(r",\s*|\s+and\s+", match.group(4)) if word]
    if not modes or not corners or any(mode not in MODES for mode in modes) \
            or any(corner not in CORNERS for corner in corners):
        return None
    return {"figure": float(match.group(1)), "unit": match.group(2), "modes": modes, "corners": corners}


def within_listed(value, limit, listed):
    """Whether a missed figure lies no further past its limit than the listed one."""
    try:
        measured = round(float(value), 6)
    except ValueError:
        return False
    listed = round(listed, 6)
    match = re.match(r"^(<=|>=)\s*(\S+)$", limit)
    if match:
        return measured <= listed if match.group(1) == "<=" else measured >= listed
    match = re.match(r"^(?:(\S+)\s+)?within\s+(\S+)$", limit)
    if match:
        target = float(match.group(1)) if match.group(1) else 0.0
        return (measured - target) * (listed - target) > 0 and abs(measured - target) <= abs(listed - target)
    if limit == "0":
        return measured <= listed
    return False


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Broken(f"{where}: '{text}' is not a number")


def whole(text, where):
    try:
        return int(text)
    except ValueError:
        raise Broken(f"{where}: '{text}' is not a count")


def read_session(folder):
    path = os.path.join(folder, "figures.tsv")
    if not os.path.isfile(path):
        raise Broken(f"{path} is missing")
    session = {"inputs": {}, "insertion": {}, "skew": {}, "groups": [], "memory_clock": {},
               "margin": {}, "slew": {}, "slew_calls": [], "worst": {}, "black_box": {}, "entries": []}
    ended = False
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            kind, values = fields[0], fields[1:]
            if kind not in RECORDS:
                raise Broken(f"{where}: unknown record '{kind}'")
            if len(values) != RECORDS[kind]:
                raise Broken(f"{where}: {kind} has {len(values)} fields, not {RECORDS[kind]}")
            if ended:
                raise Broken(f"{where}: record after the end")
            if kind == "run":
                session["mode"], session["corner"] = values
            elif kind == "input":
                session["inputs"][values[0]] = values[1]
            elif kind == "black_box":
                session["black_box"][values[0]] = whole(values[1], where)
            elif kind == "memories":
                session["memories"] = whole(values[0], where)
            elif kind == "annotation":
                session["annotation"] = (whole(values[0], where), whole(values[1], where))
            elif kind == "unclocked":
                session["unclocked"] = whole(values[0], where)
            elif kind == "unclocked_pin":
                session.setdefault("unclocked_pins", []).append(values[0])
            elif kind == "insertion":
                clock, source, count, least, least_pin, largest, largest_pin = values
                session["insertion"][clock] = {
                    "source": source, "count": whole(count, where), "least": number(least, where),
                    "least_pin": least_pin, "largest": number(largest, where), "largest_pin": largest_pin}
            elif kind == "skew":
                session["skew"][values[0]] = number(values[1], where)
            elif kind == "group":
                clock, group, sort, count, least, low, median, high, largest, least_pin, largest_pin = values
                session["groups"].append({
                    "clock": clock, "group": group, "kind": sort, "count": whole(count, where),
                    "least": number(least, where), "low": number(low, where), "median": number(median, where),
                    "high": number(high, where), "largest": number(largest, where),
                    "least_pin": least_pin, "largest_pin": largest_pin})
            elif kind == "lane_entry":
                clock, lane, sort, sink, latency, entry, arrival = values
                session["entries"].append({
                    "clock": clock, "lane": lane, "kind": sort, "sink": sink, "latency": number(latency, where),
                    "entry": entry, "arrival": number(arrival, where)})
            elif kind == "memory_clock":
                instance, clock, arrival, count, least, median, largest, lead = values
                session["memory_clock"][instance] = {
                    "clock": clock, "arrival": number(arrival, where), "neighbours": whole(count, where),
                    "least": number(least, where), "median": number(median, where),
                    "largest": number(largest, where), "lead": number(lead, where)}
            elif kind == "memory_margin":
                instance, direction, side, slack, start, end = values
                session["margin"][(instance, direction, side)] = {
                    "slack": None if slack == "none" else number(slack, where), "start": start, "end": end}
            elif kind == "slew_limit_call":
                session["slew_calls"].append(values[0])
            elif kind == "slew_limit":
                session["slew_limit"] = None if values[0] == "none" else number(values[0], where)
            elif kind == "clock_slew":
                clock, count, largest, pin, sink_largest, sink_pin = values
                session["slew"][clock] = {"count": whole(count, where), "largest": number(largest, where), "pin": pin,
                                          "sink_largest": number(sink_largest, where), "sink_pin": sink_pin}
            elif kind == "worst":
                side, slack, role, failing, start, end = values
                session["worst"][side] = {"slack": number(slack, where), "role": role,
                                          "failing": whole(failing, where), "start": start, "end": end}
            elif kind == "end":
                ended = True
    if not ended:
        raise Broken(f"{path} has no end record, so its session did not finish")
    for key in ("mode", "corner", "memories", "annotation", "unclocked", "slew_limit"):
        if key not in session:
            raise Broken(f"{path} has no {key} record")
    for side in ("max", "min"):
        if side not in session["worst"]:
            raise Broken(f"{path} has no worst {side} slack")
    for clock in session["insertion"]:
        if clock not in session["skew"] or clock not in session["slew"]:
            raise Broken(f"{path} lacks the skew or slew of {clock}")
    return session


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="one folder for each mode and corner")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock", default="core_clk", help="the clock held to the limits")
    parser.add_argument("--insertion", type=float, required=True, help="largest insertion, ns")
    parser.add_argument("--skew", type=float, required=True, help="largest skew, ns")
    parser.add_argument("--skew-modes", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True, help="least memory setup margin, ns")
    parser.add_argument("--margin-modes", nargs="+", required=True)
    parser.add_argument("--skew-budget", type=float, required=True, help="skew of the budget, ns")
    parser.add_argument("--trim", type=float, required=True, help="tolerance of each median and lead, ns")
    parser.add_argument("--trim-corner", required=True, help="corner at which the shares are judged")
    parser.add_argument("--lead", type=float, required=True, help="share of each memory's clock lead, ns")
    parser.add_argument("--lead-corner", help="corner at which each memory's lead is judged against the lanes' "
                        "proportion of its lead at the trim corner")
    parser.add_argument("--lead-tolerance", type=float, help="tolerance of that lead, ns; default the trim's")
    parser.add_argument("--levels", nargs="+", required=True, help="register groups aimed at one target")
    parser.add_argument("--clock-cells", nargs="*", default=[], metavar="LEVEL=REPORT",
                        help="clock network of each level, from checks/clock_cells.py")
    parser.add_argument("--pending", help="list of open items; rows KEY:FIGURE name misses that stay open")
    parser.add_argument("--pending-key", default="flat-timing", help="the key of this check's rows")
    parser.add_argument("--signoff", nargs="*", default=[], metavar="LEVEL=REPORT",
                        help="sign-off reports whose slack is listed beside the flat figures")
    options = parser.parse_args()

    rows = []
    misses = []
    notes = []
    opened = []

    # Figures whose misses stand in the list of open items. Each row names
    # the figure that it keeps open, its modes and its corners:
    #   KEY:NAME  FIGURE UNIT in MODE[, MODE and MODE] at CORNER[ and CORNER]: cause
    # and only a miss in those modes and corners, no further past its limit
    # than that figure, is opened; a larger miss still fails.
    listed = {}
    if options.pending:
        if not os.path.isfile(options.pending):
            print(f"flat: {options.pending} is missing")
            return 1
        with open(options.pending) as handle:
            for number_of_line, line in enumerate(handle, 1):
                key = line.split()[0] if line.strip() and not line.startswith("#") else ""
                if not key.startswith(options.pending_key + ":"):
                    continue
                row = parse_pending(line[len(key):].strip())
                if row is None:
                    misses.append(f"{options.pending}:{number_of_line}: row {key} does not begin "
                                  "'FIGURE UNIT in MODES at CORNERS:'")
                    continue
                listed[key.split(":", 1)[1]] = row

    def figure(name, mode, corner, value, unit, limit, verdict, where=""):
        if verdict == "miss" and name in listed:
            row = listed[name]
            if mode in row["modes"] and corner in row["corners"] and unit == row["unit"] \
                    and within_listed(value, limit, row["figure"]):
                verdict = "open"
                opened.append(f"{name} {mode} {corner}: {value} {unit} against {limit} ({where}), "
                              f"within the listed {row['figure']:g} {row['unit']}")
            else:
                where = (f"{where}; beyond the row of {options.pending}, which keeps {row['figure']:g} "
                         f"{row['unit']} open in {' '.join(row['modes'])} at {' '.join(row['corners'])}")
        rows.append((name, mode, corner, value, unit, limit, verdict, where))
        if verdict == "miss":
            misses.append(f"{name} {mode} {corner}: {value} {unit} against {limit} ({where})")

    leads = {}
    sessions = []
    for folder in options.sessions:
        print(f"flat: reading {folder}")
        try:
            sessions.append(read_session(folder))
        except Broken as problem:
            misses.append(f"session {folder}: {problem}")

    inputs = {}
    for session in sessions:
        for kind, path in session["inputs"].items():
            inputs.setdefault(path, kind)

    for session in sessions:
        mode, corner = session["mode"], session["corner"]
        unannotated, partial = session["annotation"]
        figure("unannotated_drivers", mode, corner, unannotated + partial, "", "0",
               "pass" if unannotated + partial == 0 else "miss")
        figure("unclocked_clock_pins", mode, corner, session["unclocked"], "", "0",
               "pass" if session["unclocked"] == 0 else "miss",
               " ".join(session.get("unclocked_pins", [])[:3]))

        if options.clock not in session["insertion"]:
            misses.append(f"{mode} {corner}: no insertion of {options.clock}")
            continue
        for clock, insertion in session["insertion"].items():
            judged = clock == options.clock
            largest = insertion["largest"]
            figure(f"{clock}.insertion_largest", mode, corner, f"{largest:.3f}", "ns",
                   f"<= {options.insertion}" if judged else "-",
                   ("pass" if largest <= options.insertion else "miss") if judged else "info",
                   insertion["largest_pin"])
            figure(f"{clock}.insertion_least", mode, corner, f"{insertion['least']:.3f}", "ns", "-", "info",
                   insertion["least_pin"])
            skew = session["skew"][clock]
            skew_judged = judged and mode in options.skew_modes
            figure(f"{clock}.skew", mode, corner, f"{skew:.3f}", "ns",
                   f"<= {options.skew}" if skew_judged else "-",
                   ("pass" if skew <= options.skew else "miss") if skew_judged else "info",
                   f"{insertion['count']} sinks from {insertion['source']}")
            if skew_judged:
                figure(f"{clock}.skew_budget", mode, corner, f"{skew:.3f}", "ns", f"<= {options.skew_budget}",
                       "pass" if skew <= options.skew_budget else "miss", "the budget's skew, 0.1 ns under the limit")

        # Each level's register median against the common target, and in
        # scan shift the registers behind the clock muxes too
        medians = {}
        level_medians = medians
        for group in session["groups"]:
            if group["clock"] == options.clock and group["kind"] == "register":
                medians[group["group"]] = group["median"]
        missing = [level for level in options.levels if level not in medians]
        if missing:
            misses.append(f"{mode} {corner}: no register group of {', '.join(missing)}")
        else:
            target = sum(medians[level] for level in options.levels) / len(options.levels)
            figure(f"{options.clock}.median_target", mode, corner, f"{target:.3f}", "ns", "-", "info",
                   "mean of the register medians of " + " ".join(options.levels))
            trim_judged = corner == options.trim_corner
            checked = list(options.levels)
            if mode == "shift":
                if "behind_mux" not in medians:
                    misses.append(f"{mode} {corner}: no register group behind the clock muxes")
                else:
                    checked.append("behind_mux")
            for level in checked:
                offset = medians[level] - target
                figure(f"{level}.median_offset", mode, corner, f"{offset:+.3f}", "ns",
                       f"within {options.trim}" if trim_judged else "-",
                       ("pass" if abs(offset) <= options.trim else "miss") if trim_judged else "info",
                       f"median {medians[level]:.3f} ns")

        if len(session["memory_clock"]) != session["memories"]:
            misses.append(f"{mode} {corner}: {len(session['memory_clock'])} memory clock records "
                          f"for {session['memories']} memories")
        for instance, memory in sorted(session["memory_clock"].items()):
            figure(f"{instance}.clock_lead_local", mode, corner, f"{memory['lead']:.3f}", "ns", "-", "info",
                   f"A_CLK {memory['arrival']:.3f} ns, median of {memory['neighbours']} registers around it "
                   f"{memory['median']:.3f} ns")
            level = next((lane for lane in options.levels if instance.startswith(f"{lane}/")), "top")
            if level in level_medians:
                lead = level_medians[level] - memory["arrival"]
                leads.setdefault((mode, corner), {})[instance] = lead
                lead_judged = corner == options.trim_corner
                figure(f"{instance}.clock_lead", mode, corner, f"{lead:.3f}", "ns",
                       f"{options.lead} within {options.trim}" if lead_judged else "-",
                       ("pass" if abs(lead - options.lead) <= options.trim else "miss") if lead_judged
                       else "info",
                       f"A_CLK {memory['arrival']:.3f} ns, register median of {level} {level_medians[level]:.3f} ns")
            else:
                misses.append(f"{mode} {corner}: no register median of {level} for {instance}")
            # Paths in may reach the memory by its own pins or by its BIST port
            for side in ("max", "min"):
                for direction, classes in (("in", ("in", "bist_in")), ("out", ("out",))):
                    found = []
                    for sort in classes:
                        key = (instance, sort, side)
                        if key not in session["margin"]:
                            misses.append(f"{mode} {corner}: no {side} margin {sort} of {instance}")
                            continue
                        if session["margin"][key]["slack"] is not None:
                            found.append(session["margin"][key])
                    name = f"{instance}.{'setup' if side == 'max' else 'hold'}_{direction}"
                    judged = side == "max" and mode in options.margin_modes
                    limit = f">= {options.margin}" if judged else "-"
                    if not found:
                        figure(name, mode, corner, "none", "ns", limit, "miss" if judged else "info",
                               "no constrained path")
                        continue
                    margin = min(found, key=lambda item: item["slack"])
                    verdict = ("pass" if margin["slack"] >= options.margin else "miss") if judged else "info"
                    figure(name, mode, corner, f"{margin['slack']:.3f}", "ns", limit, verdict,
                           f"{margin['start']} to {margin['end']}")

        limit = session["slew_limit"]
        for clock, slew in sorted(session["slew"].items()):
            if limit is None:
                figure(f"{clock}.clock_slew_largest", mode, corner, f"{slew['largest']:.3f}", "ns",
                       "none", "n/a", f"no set_max_transition in the constraints; largest at {slew['pin']}")
            else:
                figure(f"{clock}.clock_slew_largest", mode, corner, f"{slew['largest']:.3f}", "ns",
                       f"<= {limit}", "pass" if slew["largest"] <= limit else "miss", slew["pin"])
            figure(f"{clock}.clock_pin_slew_largest", mode, corner, f"{slew['sink_largest']:.3f}", "ns",
                   "-", "info", slew["sink_pin"])

        for side, word in (("max", "setup"), ("min", "hold")):
            worst = session["worst"][side]
            figure(f"worst_{word}_slack", mode, corner, f"{worst['slack']:.3f}", "ns", ">= 0",
                   "pass" if worst["slack"] >= 0 else "miss",
                   f"{worst['role']}, {worst['failing']} failing endpoints, {worst['start']} to {worst['end']}")

    # Each memory's lead at the lead corner against its lead at the trim
    # corner times the mean proportion of the two in the lanes' memories
    if options.lead_corner:
        tolerance = options.trim if options.lead_tolerance is None else options.lead_tolerance
        lanes = [level for level in options.levels if level != "top"]
        for mode in sorted({session["mode"] for session in sessions}):
            slow = leads.get((mode, options.trim_corner))
            fast = leads.get((mode, options.lead_corner))
            if slow is None or fast is None:
                misses.append(f"{mode}: no memory leads at both {options.trim_corner} and {options.lead_corner}")
                continue
            ratios = [fast[name] / slow[name] for name in slow
                      if name in fast and slow[name] > 0 and any(name.startswith(f"{lane}/") for lane in lanes)]
            if not ratios:
                misses.append(f"{mode}: no lane memory lead to take the proportion from")
                continue
            ratio = sum(ratios) / len(ratios)
            for name in sorted(slow):
                if name not in fast:
                    misses.append(f"{mode} {options.lead_corner}: no lead of {name}")
                    continue
                expected = ratio * slow[name]
                deviation = abs(fast[name] - expected)
                figure(f"{name}.clock_lead_{options.lead_corner}", mode, options.lead_corner, f"{fast[name]:.3f}", "ns",
                       f"{expected:.3f} within {tolerance}", "pass" if deviation <= tolerance else "miss",
                       f"off by {deviation:.6f} ns; {ratio:.3f} of its {options.trim_corner} lead {slow[name]:.3f} ns, "
                       "the lanes' memories' proportion")

    # Sign-off's own slack of each level, for comparison only
    comparison = []
    for item in options.signoff:
        level, _, path = item.partition("=")
        if not os.path.isfile(path):
            notes.append(f"No sign-off report of {level} at {path}, so its slack is not listed.")
            continue
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
        for session in sessions:
            corner = CORNER_NAMES[session["corner"]]
            for word in ("setup", "hold"):
                key = f"{word}_slack_{session['mode']}_{corner}_ns"
                if key in figures:
                    comparison.append((level, session["mode"], session["corner"], word, figures[key]))

    # Clock network of each level and sign-off's clock power
    networks = []
    for item in options.clock_cells:
        level, _, path = item.partition("=")
        if not os.path.isfile(path):
            misses.append(f"no clock network report of {level} at {path}")
            continue
        with open(path) as handle:
            networks.append((level, json.load(handle)))
    clock_power = {}
    for item in options.signoff:
        level, _, path = item.partition("=")
        if os.path.isfile(path):
            with open(path) as handle:
                value = json.load(handle).get("figures", {}).get("clock_power_mw")
            if value is not None:
                clock_power[level] = value
                figure(f"{level}.clock_power", "-", "-", f"{value:.3f}", "mW", "-", "info", "sign-off's clock_power_mw")
    for level, network in networks:
        figure(f"{level}.clock_cells", "-", "-", network["cells"], "", "-", "info",
               " ".join(f"{master} {count}" for master, count in sorted(network["masters"].items())))

    with open(options.summary, "w") as out:
        out.write("# Flat timing figures, one line each; written by checks/flat_summary.py\n")
        for path, kind in sorted(inputs.items(), key=lambda item: item[1]):
            digest = sha256(path) if os.path.isfile(path) else "missing"
            out.write(f"# input {kind} {path} sha256 {digest}\n")
        out.write("figure\tmode\tcorner\tvalue\tunit\tlimit\tverdict\twhere\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")

    with open(options.report, "w") as out:
        out.write("Flat timing\n===========\n\n")
        out.write("Sessions read:\n")
        for session in sessions:
            out.write(f"  {session['mode']} {session['corner']}\n")
        out.write("\nInputs:\n")
        for path, kind in sorted(inputs.items(), key=lambda item: item[1]):
            out.write(f"  {kind:14s} {path}\n")

        out.write(f"\nInsertion and skew of {options.clock} (late arrivals, with the constraints' derates)\n")
        for session in sessions:
            insertion = session["insertion"].get(options.clock)
            if insertion:
                out.write(f"  {session['mode']:6s} {session['corner']:5s} least {insertion['least']:.3f}  "
                          f"largest {insertion['largest']:.3f}  skew {session['skew'][options.clock]:.3f} ns\n"
                          f"{'':15s}least at {insertion['least_pin']}\n{'':15s}largest at {insertion['largest_pin']}\n")

        out.write("\nSinks by level and kind (least / 10% / median / 90% / largest, ns)\n")
        for session in sessions:
            for group in session["groups"]:
                out.write(f"  {session['mode']:6s} {session['corner']:5s} {group['clock']:11s} {group['group']:15s} "
                          f"{group['kind']:9s} {group['count']:5d}  {group['least']:.3f} / {group['low']:.3f} / "
                          f"{group['median']:.3f} / {group['high']:.3f} / {group['largest']:.3f}\n")

        out.write("\nClock entry into each lane, on the paths to its least and largest sinks (ns)\n")
        for session in sessions:
            for entry in session["entries"]:
                out.write(f"  {session['mode']:6s} {session['corner']:5s} {entry['clock']:11s} {entry['lane']:15s} "
                          f"{entry['kind']:9s} entry {entry['arrival']:.3f} at {entry['entry']}, "
                          f"sink {entry['latency']:.3f} at {entry['sink']}\n")

        out.write("\nMemory clocks against the registers that feed or take their data (ns)\n")
        for session in sessions:
            for instance, memory in sorted(session["memory_clock"].items()):
                out.write(f"  {session['mode']:6s} {session['corner']:5s} {instance:36s} A_CLK {memory['arrival']:.3f}  "
                          f"registers {memory['least']:.3f} / {memory['median']:.3f} / {memory['largest']:.3f}  "
                          f"lead {memory['lead']:.3f}\n")

        out.write("\nClock slew\n")
        for session in sessions:
            if session["slew_limit"] is None:
                out.write(f"  {session['mode']} {session['corner']}: not judged, because no set_max_transition "
                          "was read from the constraints; the largest slews are listed for information only\n")
            else:
                out.write(f"  {session['mode']} {session['corner']}: limit {session['slew_limit']} ns from "
                          f"{'; '.join(session['slew_calls'])}\n")

        if networks:
            out.write("\nClock network of each level (cells by kind and size) and sign-off's clock power\n")
            for level, network in networks:
                power = clock_power.get(level)
                out.write(f"  {level:14s} {network['cells']} cells, {network['sinks']} sinks"
                          f"{f', {power:.3f} mW' if power is not None else ''}\n")
                for master, count in sorted(network["masters"].items()):
                    out.write(f"    {master:20s} {count:5d}\n")

        if comparison:
            out.write("\nSign-off's slack of each level, for comparison (ns)\n")
            for level, mode, corner, word, value in comparison:
                out.write(f"  {level:14s} {mode:6s} {corner:5s} {word:6s} {value:.3f}\n")

        for note in notes:
            out.write(f"\n{note}\n")

        out.write("\nFigures and verdicts are in the summary beside this report.\n")
        out.write(f"\nMisses: {len(misses)}\n")
        for miss in misses:
            out.write(f"  {miss}\n")
        out.write(f"\nOpen, listed in {options.pending}: {len(opened)}\n")
        for item in opened:
            out.write(f"  {item}\n")

    for note in notes:
        print(f"flat: {note}")
    judged = [row for row in rows if row[6] in ("pass", "miss")]
    print(f"flat: {len(judged)} judged figures, {len(misses)} misses; summary in {options.summary}")
    for miss in misses[:40]:
        print(f"flat: MISS {miss}")
    if len(misses) > 40:
        print(f"flat: and {len(misses) - 40} more misses in {options.report}")
    for item in opened:
        print(f"flat: OPEN {item}, listed in {options.pending}")
    for name in sorted(set(listed) - {row[0] for row in rows if row[6] == "open"}):
        print(f"flat: {options.pending_key}:{name} is listed in {options.pending}, but nothing of it fails")
    if not sessions or misses:
        print("flat: FAIL")
        return 1
    print("flat: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
