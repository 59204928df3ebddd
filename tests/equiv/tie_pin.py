#!/usr/bin/env python3
"""Copy a flat netlist with the net that one instance's output pin drives held at a constant."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN whose net is held")
    parser.add_argument("--value", choices=["0", "1"], required=True)
    options = parser.parse_args()

    instance, pin = options.pin.rsplit("/", 1)
    with open(options.netlist) as source:
        text = source.read()

    # Find the instance and the net on its pin
    match = re.search(r"\b\w+\s+\\?" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"tie_pin: instance {instance} not found in {options.netlist}")
    connection = re.search(r"\." + re.escape(pin) + r"\(\s*([^)]*?)\s*\)", match.group(1))
    if connection is None or not connection.group(1):
        sys.exit(f"tie_pin: {instance} has no net on {pin}")
    net = connection.group(1)

    # Leave the pin open and drive its net from the constant
    start = match.start(1) + connection.start(1)
    end = match.start(1) + connection.end(1)
    text = text[:start] + text[end:]
    last = text.rfind("endmodule")
    text = text[:last] + f"  assign {net} = 1'b{options.value};\n" + text[last:]
    with open(options.output, "w") as out:
        out.write(text)
    print(f"tie_pin: {net} on {options.pin} held at {options.value}")


if __name__ == "__main__":
    main()
