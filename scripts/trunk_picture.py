#!/usr/bin/env python3
"""Picture of a routed tile DEF with its clock trunk drawn: the trunk's wires
and cells over the walkers and the other cells."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_channels import InputError, box_of, read_def, read_lef_sizes  # noqa: E402

# layer, colour and what it holds, drawn in this order
LAYERS = [
    (1, 0xd9d9d9, "walkers"),
    (2, 0xeeeeee, "other cells"),
    (3, 0xd62728, "trunk wires (ctrunk_ nets)"),
    (4, 0x1f77b4, "tap wires (ctap_ nets)"),
    (5, 0x8b0000, "trunk buffers (ctrunk_)"),
    (6, 0x17becf, "taps (ctap_)"),
    (7, 0xff7f0e, "padding buffers (cpad_)"),
]
WIRE_UM = 1.2


def trunk_wires(path, prefixes):
    """Routed segments of the nets whose names start with a prefix: name ->
    [(x1, y1, x2, y2)] in um."""
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise InputError("%s has no NETS section" % path)
    wires = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or not head.group(1).startswith(prefixes):
            continue
        segments = []
        for route in re.split(r"\+\s+ROUTED|\bNEW\b", entry)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / units,
                               last[1] if y == "*" else float(y) / units))
            segments.extend((a[0], a[1], b[0], b[1]) for a, b in zip(points, points[1:]))
        wires[head.group(1)] = segments
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEFs with cell and walker sizes")
    parser.add_argument("--walker", default="rse_walker", help="walker master name")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--output", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        sizes, _classes = read_lef_sizes(args.lef)
        die, components, unread, _rows = read_def(args.def_file)
        wires = trunk_wires(args.def_file, ("ctrunk_", "ctap_"))
    except (OSError, InputError, ValueError, AttributeError) as error:
        sys.exit("picture: inputs unreadable: %s" % error)
    if unread:
        sys.exit("picture: %d component entries not understood, such as %s" % (len(unread), unread[0]))
    if not wires or not any(wires.values()):
        sys.exit("picture: %s has no routed trunk net" % args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("trunk")
    layers = {number: layout.layer(number, 0) for number, _colour, _text in LAYERS}
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DPolygon([db.DPoint(x, y) for x, y in die]))

    counts = dict.fromkeys(layers, 0)
    missing = set()
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        if master == args.walker:
            number = 1
        elif name.startswith("ctrunk_"):
            number = 5
        elif name.startswith("ctap_"):
            number = 6
        elif name.startswith("cpad_") or "_cpad" in name:
            number = 7
        else:
            number = 2
        x1, y1, x2, y2 = box_of(x, y, orient, sizes[master])
        if number >= 5:
            # trunk cells are drawn larger than life, so that they show
            x1, y1, x2, y2 = x1 - 1.5, y1 - 1.5, x2 + 1.5, y2 + 1.5
        top.shapes(layers[number]).insert(db.DBox(x1, y1, x2, y2))
        counts[number] += 1
    if missing:
        sys.exit("picture: no LEF size for %d masters, such as %s" % (len(missing), sorted(missing)[0]))
    for name, segments in wires.items():
        number = 3 if name.startswith("ctrunk_") else 4
        for x1, y1, x2, y2 in segments:
            top.shapes(layers[number]).insert(db.DBox(min(x1, x2) - WIRE_UM / 2, min(y1, y2) - WIRE_UM / 2,
                                                      max(x1, x2) + WIRE_UM / 2, max(y1, y2) + WIRE_UM / 2))
            counts[number] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for number, colour, _text in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % number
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
    print("picture: %s, %s" % (args.output, ", ".join("%d %s" % (counts[number], text)
                                                      for number, _colour, text in LAYERS)))


if __name__ == "__main__":
    main()
