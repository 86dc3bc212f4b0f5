#!/usr/bin/env python3
"""Picture of a placed DEF with every standard cell drawn, coloured by kind."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_channels import InputError, box_of, read_def, read_lef_sizes  # noqa: E402

# kind, colour; the first matching prefix of the master's name decides
KINDS = [
    ("walker", 0xd9d9d9),
    ("flop", 0xd62728),
    ("clock gate", 0x9467bd),
    ("buffer", 0x1f77b4),
    ("logic", 0x2ca02c),
    ("tap", 0x7f7f7f),
    ("marked", 0xff7f0e),
]
PREFIXES = [("SDF", "flop"), ("DFF", "flop"), ("ICG", "clock gate"), ("BUF", "buffer"), ("INV", "buffer"),
            ("HB", "buffer"), ("TAPCELL", "tap")]


def kind_of(master, walker):
    if master == walker:
        return "walker"
    for prefix, kind in PREFIXES:
        if master.startswith(prefix):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEFs with cell and walker sizes")
    parser.add_argument("--walker", default="rse_walker", help="walker master name")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--mark", nargs="*", default=[], help="instance name prefixes drawn in the marked colour")
    parser.add_argument("--output", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        sizes, _classes = read_lef_sizes(args.lef)
        die, components, unread, _rows = read_def(args.def_file)
    except (OSError, InputError, ValueError) as error:
        sys.exit("picture: inputs unreadable: %s" % error)
    if unread:
        sys.exit("picture: %d component entries not understood, such as %s" % (len(unread), unread[0]))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(index + 1, 0) for index, (kind, _colour) in enumerate(KINDS)}
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DPolygon([db.DPoint(x, y) for x, y in die]))

    counts = dict.fromkeys(layers, 0)
    missing = set()
    for name, master, x, y, orient in components:
        if master.startswith("FILLER"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        kind = kind_of(master, args.walker)
        if any(name.startswith(prefix) for prefix in args.mark):
            kind = "marked"
        x1, y1, x2, y2 = box_of(x, y, orient, sizes[master])
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))
        counts[kind] += 1
    if missing:
        sys.exit("picture: no LEF size for %d masters, such as %s" % (len(missing), sorted(missing)[0]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for index, (kind, colour) in enumerate(KINDS):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % (index + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "100/0@1"
    node.frame_color = 0x000000
    node.fill_color = 0xffffff
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    span_x = max(x for x, _y in die) - min(x for x, _y in die)
    span_y = max(y for _x, y in die) - min(y for _x, y in die)
    view.save_image(args.output, args.width, int(args.width * span_y / span_x))
    print("picture: %s, %s" % (args.output, ", ".join("%d %s" % (count, kind) for kind, count in counts.items())))


if __name__ == "__main__":
    main()
