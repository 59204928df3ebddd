#!/usr/bin/env python3
"""Antenna case: a gate whose diode is joined only on Metal2."""

import sys

import klayout.db as db


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    activ, gatpoly, cont = layout.layer(1, 0), layout.layer(5, 0), layout.layer(6, 0)
    metal1, via1, metal2 = layout.layer(8, 0), layout.layer(19, 0), layout.layer(10, 0)

    # Draw a 0.5 x 0.5 um gate with its contact on field poly
    box(cell, activ, 0.0, 0.0, 2.0, 0.5)
    box(cell, gatpoly, 0.75, -0.2, 1.25, 1.4)
    box(cell, cont, 0.92, 1.0, 1.08, 1.16)

    # Join 100 um2 of Metal1 to it, 400 times the gate area
    box(cell, metal1, 0.8, 0.9, 10.8, 10.9)

    # Join a 1 um2 N diffusion only through Metal2, so that Metal1 alone
    # sees no diode
    box(cell, via1, 10.0, 10.0, 10.19, 10.19)
    box(cell, metal2, 9.9, 9.9, 30.3, 10.3)
    box(cell, via1, 30.0, 10.0, 30.19, 10.19)
    box(cell, metal1, 29.9, 9.0, 30.3, 10.3)
    box(cell, cont, 30.02, 9.1, 30.18, 9.26)
    box(cell, activ, 29.6, 8.2, 30.6, 9.6)

    layout.write(sys.argv[1])
    print(f"antenna case: wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
