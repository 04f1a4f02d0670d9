#!/usr/bin/env python3
"""Draws the bonding diagram of the chip from the pad list of scripts/pad_list.py."""

import argparse
import sys

sys.dont_write_bytecode = True
import pad_list  # noqa: E402

import klayout.db as db  # noqa: E402
import klayout.lay as lay  # noqa: E402

SEAL_RING = 70.0
LABEL_GAP = 60.0
LABEL_SIZE = 34.0
LEGEND_SIZE = 48.0
TITLE_SIZE = 60.0

# layer number, fill, frame, dither pattern (0 solid, 1 hollow)
STYLES = {
    "seal": (1, 0xd9d9d9, 0xa0a0a0, 0),
    "cell": (2, 0xf2f2f2, 0x909090, 0),
    "in": (3, 0xffffff, 0x000000, 0),
    "out": (4, 0x9a9a9a, 0x000000, 0),
    "VDD": (5, 0xd62728, 0x000000, 0),
    "VSS": (6, 0x1f4e9c, 0x000000, 0),
    "IOVDD": (7, 0xff9f1c, 0x000000, 0),
    "IOVSS": (8, 0x2ca02c, 0x000000, 0),
    "marker": (9, 0x000000, 0x000000, 0),
    "die": (10, 0xffffff, 0x000000, 1),
    "text": (11, 0x000000, 0x000000, 0),
}
LEGEND = [
    ("VDD", "VDD, core supply"),
    ("VSS", "VSS, core ground"),
    ("IOVDD", "IOVDD, I/O supply"),
    ("IOVSS", "IOVSS, I/O ground"),
    ("in", "signal input"),
    ("out", "signal output"),
    ("cell", "pad cell"),
    ("seal", "seal ring"),
]


def style_of(pad):
    if pad["direction"] in ("power", "ground"):
        return pad["name"]
    return pad["direction"]


def label(shapes, string, x, y, rotation, halign, size=LABEL_SIZE):
    text = db.DText(string, db.DTrans(rotation, x, y))
    text.size = size
    text.halign = halign
    text.valign = db.VAlign.VAlignCenter
    shapes.insert(text)


def draw(die, pads, png, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bonding")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLES.items()}
    shapes = {name: top.shapes(layer) for name, layer in layers.items()}
    x0, y0, x1, y1 = die

    # die and seal ring
    shapes["die"].insert(db.DBox(x0, y0, x1, y1))
    ring = db.Region(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    ring -= db.Region(db.DBox(x0 + SEAL_RING, y0 + SEAL_RING, x1 - SEAL_RING, y1 - SEAL_RING).to_itype(layout.dbu))
    shapes["seal"].insert(ring)

    # pads and their labels
    for pad in pads:
        shapes["cell"].insert(db.DBox(*pad["box"]))
        shapes[style_of(pad)].insert(db.DBox(*pad["bond_box"]))
        string = f"{pad['number']} {pad['name']}"
        if pad["side"] == "west":
            label(shapes["text"], string, x0 - LABEL_GAP, pad["y"], db.DTrans.R0, db.HAlign.HAlignRight)
        elif pad["side"] == "east":
            label(shapes["text"], string, x1 + LABEL_GAP, pad["y"], db.DTrans.R0, db.HAlign.HAlignLeft)
        elif pad["side"] == "north":
            label(shapes["text"], string, pad["x"], y1 + LABEL_GAP, db.DTrans.R90, db.HAlign.HAlignLeft)
        else:
            label(shapes["text"], string, pad["x"], y0 - LABEL_GAP, db.DTrans.R90, db.HAlign.HAlignRight)

    # pin 1: a triangle inside the die pointing at its pad cell
    first = pads[0]
    inward = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}[first["side"]]
    box = first["box"]
    edge_x = box[2] if inward[0] > 0 else box[0] if inward[0] < 0 else first["x"]
    edge_y = box[3] if inward[1] > 0 else box[1] if inward[1] < 0 else first["y"]
    tip = db.DPoint(edge_x + 30 * inward[0], edge_y + 30 * inward[1])
    back = db.DPoint(tip.x + 140 * inward[0], tip.y + 140 * inward[1])
    side = db.DVector(-inward[1] * 60, inward[0] * 60)
    shapes["marker"].insert(db.DPolygon([tip, back + side, back - side]))
    label(shapes["text"], "pin 1", back.x + 40 * inward[0], back.y + 40 * inward[1], db.DTrans.R0,
          db.HAlign.HAlignLeft if inward[0] >= 0 else db.HAlign.HAlignRight, LEGEND_SIZE)

    # title and legend in the middle of the die
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    label(shapes["text"], "Calendula-HPT bonding diagram, top view", centre_x, centre_y + 560, db.DTrans.R0,
          db.HAlign.HAlignCenter, TITLE_SIZE)
    label(shapes["text"], f"die {x1 - x0:,.0f} x {y1 - y0:,.0f} um, {len(pads)} pads numbered counter-clockwise",
          centre_x, centre_y + 440, db.DTrans.R0, db.HAlign.HAlignCenter, LEGEND_SIZE)
    for row, (name, text) in enumerate(LEGEND):
        y = centre_y + 260 - row * 110
        shapes[name].insert(db.DBox(centre_x - 420, y - 35, centre_x - 350, y + 35))
        label(shapes["text"], text, centre_x - 300, y, db.DTrans.R0, db.HAlign.HAlignLeft, LEGEND_SIZE)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "2")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, fill, frame, dither) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 0 if name == "text" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = 640.0
    target = db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
    view.save_image_with_options(png, width, width, 0, 1, 0, target, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    pad_list.add_layout_arguments(parser)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400, help="picture width and height in pixels")
    args = parser.parse_args()

    try:
        die, pads = pad_list.load(args)
    except pad_list.PadError as error:
        print(f"FAIL bonding diagram: {error}")
        return 1
    draw(die, pads, args.png, args.width)
    print(f"bonding diagram: {len(pads)} pads drawn into {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
