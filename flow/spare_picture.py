#!/usr/bin/env python3
"""Draw a placed level as SVG: macros and blocks, registers, and the spare cells marked by kind."""

import argparse
import re

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the masters' sizes")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes = {}
    for path in options.lef:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

    units = 1000.0
    die = None
    cells = []
    for line in open(options.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        match = COMPONENT.match(line)
        if match:
            cells.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                          match.group(5)))

    x0, y0, x1, y1 = die
    scale = options.width / (x1 - x0)
    height = round((y1 - y0) * scale)

    def box(x, y, w, h):
        return (f'x="{(x - x0) * scale:.1f}" y="{height - (y - y0 + h) * scale:.1f}" '
                f'width="{max(w * scale, 0.6):.1f}" height="{max(h * scale, 0.6):.1f}"')

    shapes = []
    spares = 0
    for name, master, x, y, orient in cells:
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if w * h > 2000:
            shapes.append(f'<rect {box(x, y, w, h)} fill="#cfd8e3" stroke="#5a6b7d" stroke-width="0.5"/>')
        elif name.startswith("spare_"):
            spares += 1
            colour = "#d62728" if "_sdf" in name else "#1f77b4"
            shapes.append(f'<rect {box(x - 1.5, y - 1.5, w + 3, h + 3)} fill="{colour}"/>')
        elif master.startswith("sg13g2_sdf"):
            shapes.append(f'<rect {box(x, y, w, h)} fill="#c8c8c8"/>')
    with open(options.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{options.width}" height="{height + 24}" '
                  f'viewBox="0 0 {options.width} {height + 24}">\n')
        out.write(f'<rect x="0" y="0" width="{options.width}" height="{height}" fill="white" stroke="black"/>\n')
        out.write("\n".join(shapes) + "\n")
        out.write(f'<text x="4" y="{height + 17}" font-family="sans-serif" font-size="13">{options.title} '
                  f'({spares} spare cells: flops red, other spares blue, registers grey, macros and blocks outlined)'
                  f'</text>\n</svg>\n')
    print(f"spare_picture: wrote {options.out}, {spares} spare cells")


if __name__ == "__main__":
    main()
