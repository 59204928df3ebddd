#!/usr/bin/env python3
"""Bond diagram"""

import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pad_list  # noqa: E402

IMAGE_PIXELS = 2200
NAME_HEIGHT_UM = 150.0
NUMBER_HEIGHT_UM = 150.0
CAPTION_HEIGHT_UM = 120.0
WIRE_WIDTH_UM = 14.0
MARGIN_UM = 1700.0

# Layers, drawn with the last one on top
STYLES = [
    ("body", 0x17202a, False),
    ("paddle", 0xd5d8dc, True),
    ("leads", 0x909497, True),
    ("die fill", 0xeaf2f8, True),
    ("die", 0x7fb3d5, False),
    ("bond pads", 0xb7950b, True),
    ("wires", 0x1f4e9a, True),
    ("pin 1", 0xd35400, True),
    ("caption", 0x333333, True),
    ("io supply names", 0x6c3483, True),
    ("core supply names", 0xc0392b, True),
    ("signal names", 0x000000, True),
    ("numbers", 0x000000, True),
]


def write_text(shapes, dbu, text, height, anchor, align, rotate=False):
    # Scale by 1 / 0.7, because the font's capitals are 0.7 of its size.
    region = db.TextGenerator.default_generator().text(text, dbu, height / 0.7)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    x, y = anchor
    horizontal = {"left": box.left, "right": box.right, "centre": box.center().x}[align[0]]
    vertical = {"bottom": box.bottom, "top": box.top, "centre": box.center().y}[align[1]]
    region.move(round(x / dbu) - horizontal, round(y / dbu) - vertical)
    shapes.insert(region)


def add_png_text(path, keyword, text):
    data = open(path, "rb").read()
    body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    # Insert the chunk after IHDR, which follows the 8-byte signature and is 25 bytes long
    end_of_header = 8 + 25
    open(path, "wb").write(data[:end_of_header] + chunk + data[end_of_header:])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bond_diagram.py CHIP.def OUT.png")
    def_path, png_path = sys.argv[1:]
    package = pad_list.PACKAGES[pad_list.CHOSEN]
    width, height, pads = pad_list.load(def_path, "bond_diagram", package)

    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("bond_diagram")
    layers = {name: layout.layer(number, 0) for number, (name, _, _) in enumerate(STYLES, start=1)}
    shapes = {name: top.shapes(layers[name]) for name in layers}
    box = lambda x1, y1, x2, y2: db.DBox(x1, y1, x2, y2)

    # draw the body, its pin-1 dot and the paddle with its chamfer
    half = package.body / 2
    shapes["body"].insert(box(-half, -half, half, half))
    shapes["pin 1"].insert(db.DPolygon.ellipse(box(-half + 140, half - 340, -half + 340, half - 140), 48))
    paddle = package.paddle / 2
    chamfer = pad_list.PADDLE_CHAMFER_UM
    shapes["paddle"].insert(db.DPolygon([db.DPoint(-paddle, -paddle), db.DPoint(paddle, -paddle),
                                         db.DPoint(paddle, paddle), db.DPoint(-paddle + chamfer, paddle),
                                         db.DPoint(-paddle, paddle - chamfer)]))

    # draw the die, its corner mark towards lead 1 and its bond pads
    shapes["die fill"].insert(box(-width / 2, -height / 2, width / 2, height / 2))
    shapes["die"].insert(box(-width / 2, -height / 2, width / 2, height / 2))
    corner = (-width / 2 + 260, height / 2 - 260)
    shapes["pin 1"].insert(db.DPolygon.ellipse(box(corner[0] - 55, corner[1] - 55, corner[0] + 55, corner[1] + 55), 32))
    write_text(shapes["caption"], dbu, "osoyoos_corr", CAPTION_HEIGHT_UM, (0, 0), ("centre", "centre"))
    write_text(shapes["caption"], dbu, "exposed paddle", CAPTION_HEIGHT_UM, (0, -paddle + 60), ("centre", "bottom"))
    pad_half = pad_list.BOND_PAD_UM / 2
    for pad in pads:
        x, y = pad["start"]
        shapes["bond pads"].insert(box(x - pad_half, y - pad_half, x + pad_half, y + pad_half))

    # draw each lead with its number, and the signal name outside the body
    for pad in pads:
        side, (tip_x, tip_y) = pad_list.lead_geometry(pad["lead"], package)
        along = tip_y if side in ("west", "east") else tip_x
        lead_half = package.lead_width / 2
        inner = half - package.lead_length
        if side == "west":
            shapes["leads"].insert(box(-half, along - lead_half, -inner, along + lead_half))
            number_at, name_at, align = (-half + package.lead_length / 2, along), (-half - 90, along), ("right", "centre")
        elif side == "east":
            shapes["leads"].insert(box(inner, along - lead_half, half, along + lead_half))
            number_at, name_at, align = (half - package.lead_length / 2, along), (half + 90, along), ("left", "centre")
        elif side == "south":
            shapes["leads"].insert(box(along - lead_half, -half, along + lead_half, -inner))
            number_at, name_at, align = (along, -half + package.lead_length / 2), (along, -half - 90), ("centre", "top")
        else:
            shapes["leads"].insert(box(along - lead_half, inner, along + lead_half, half))
            number_at, name_at, align = (along, half - package.lead_length / 2), (along, half + 90), ("centre", "bottom")
        write_text(shapes["numbers"], dbu, str(pad["lead"]), NUMBER_HEIGHT_UM, number_at, ("centre", "centre"))
        kind = {"VDD": "core supply names", "VSS": "core supply names",
                "IOVDD": "io supply names", "IOVSS": "io supply names"}.get(pad["signal"], "signal names")
        write_text(shapes[kind], dbu, pad["signal"], NAME_HEIGHT_UM, name_at, align, rotate=side in ("north", "south"))

    # draw the wires
    for pad in pads:
        path = db.DPath([db.DPoint(*pad["start"]), db.DPoint(*pad["tip"])], WIRE_WIDTH_UM)
        shapes["wires"].insert(path)

    # write the caption under the south names
    longest = max(pads, key=lambda pad: pad["wire"])
    caption = [f"osoyoos_corr in a {package.body / 1000:g} x {package.body / 1000:g} mm "
               f"{4 * pad_list.LEADS_PER_SIDE}-lead QFN at {package.pitch / 1000:g} mm pitch (assumed), top view",
               f"pin 1 at the upper left, die {width:.0f} um, paddle {package.paddle:.0f} um",
               f"longest wire {longest['wire']:.0f} um (lead {longest['lead']}), "
               f"limit {pad_list.WIRE_LIMIT_UM:.0f} um",
               f"generated by flow/bond_diagram.py from {def_path}"]
    for row, line in enumerate(caption):
        write_text(shapes["caption"], dbu, line, CAPTION_HEIGHT_UM,
                   (-half - MARGIN_UM + 100, -half - MARGIN_UM - 120 - row * 1.9 * CAPTION_HEIGHT_UM), ("left", "top"))

    # render the layers, solid and framed
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, color, filled) in enumerate(STYLES, start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.name = name
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0 if filled else 1
        node.width = 1 if filled else 3
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = half + MARGIN_UM
    bottom = -extent - 120 - len(caption) * 1.9 * CAPTION_HEIGHT_UM
    target = db.DBox(-extent, bottom, extent, extent)
    pixels_per_um = IMAGE_PIXELS / target.width()
    view.save_image_with_options(png_path, IMAGE_PIXELS, round(target.height() * pixels_per_um),
                                 0, 2, 0, target, False)
    add_png_text(png_path, "Comment", f"Generated by flow/bond_diagram.py from {def_path}; do not edit.")
    print(f"bond_diagram: wrote {png_path}")


if __name__ == "__main__":
    main()
