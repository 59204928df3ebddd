#!/usr/bin/env python3
"""Copy a flat netlist with some ports of its top module made internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()

    # Find the top's header
    header = re.search(r"\bmodule\s+" + re.escape(options.top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: module {options.top} not found in {options.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in options.port if port not in names]
    if missing:
        sys.exit(f"drop_ports: {options.top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in options.port]
    start, end = header.span(1)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"drop_ports: {options.top} has no endmodule")
    body = text[body_start:body_end]

    # Turn each declaration into a wire
    for port in options.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: expected one output declaration of {port}, found {count}")
        print(f"drop_ports: {options.top}.{port} made an internal wire")

    text = text[:start] + ",\n    ".join(kept) + text[end:body_start] + body + text[body_end:]
    with open(options.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
