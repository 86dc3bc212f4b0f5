#!/usr/bin/env python3
"""Channel widths and cell density of a placed tile, from its DEF."""

import argparse
import re
import statistics
import sys

ORIENT_SWAPS = {"E", "W", "FE", "FW"}


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die_points = re.search(r"DIEAREA\s+(.*?);", text, re.S).group(1)
    die = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_points)]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(
            r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
    return die, components


def box_of(x, y, orient, size):
    width, height = size
    if orient in ORIENT_SWAPS:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def point_inside(x, y, polygon):
    # even-odd rule on a rectilinear outline, boundary counted as inside
    if len(polygon) == 2:
        (x1, y1), (x2, y2) = polygon
        polygon = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    inside = False
    count = len(polygon)
    for index in range(count):
        xa, ya = polygon[index]
        xb, yb = polygon[(index + 1) % count]
        if min(xa, xb) <= x <= max(xa, xb) and min(ya, yb) <= y <= max(ya, yb):
            if (xa == xb and x == xa) or (ya == yb and y == ya):
                return True
        if (ya > y) != (yb > y):
            cross = xa + (y - ya) * (xb - xa) / (yb - ya)
            if x < cross:
                inside = not inside
    return inside


def find_segments(walkers, search):
    """Strips between facing walkers, named by the two instances."""
    segments = []
    names = sorted(walkers)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a = walkers[first]
            b = walkers[second]
            for low, high, axis in ((a, b, "y"), (b, a, "y"), (a, b, "x"), (b, a, "x")):
                if axis == "y":
                    gap = high[1] - low[3]
                    shared = overlap(low[0], low[2], high[0], high[2])
                    box = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
                else:
                    gap = high[0] - low[2]
                    shared = overlap(low[1], low[3], high[1], high[3])
                    box = (low[2], max(low[1], high[1]), high[0], min(low[3], high[3]))
                if 0 <= gap <= search and shared > 0:
                    blocked = any(
                        overlap(box[0], box[2], w[0], w[2]) > 0 and overlap(box[1], box[3], w[1], w[3]) > 0
                        for name, w in walkers.items() if name not in (first, second))
                    if not blocked:
                        segments.append({"name": f"{first}|{second}", "box": box, "width": gap,
                                         "axis": "horizontal" if axis == "y" else "vertical"})
    return segments


def open_edge_segments(walkers, segments, die, width, search):
    """Strips of the usual channel width along walker edges that face top logic."""
    extra = []
    for name, w in sorted(walkers.items()):
        edges = {
            "north": (w[0], w[3], w[2], w[3] + width),
            "south": (w[0], w[1] - width, w[2], w[1]),
            "east": (w[2], w[1], w[2] + width, w[3]),
            "west": (w[0] - width, w[1], w[0], w[3]),
        }
        for edge, box in edges.items():
            touched = any(
                overlap(box[0], box[2], s["box"][0], s["box"][2]) > 0.5 * (box[2] - box[0])
                and overlap(box[1], box[3], s["box"][1], s["box"][3]) > 0.5 * (box[3] - box[1])
                for s in segments)
            if touched:
                continue
            # far side of a strip that faces the die edge lies outside the die within search
            probe = {
                "north": ((box[0] + box[2]) / 2, w[3] + search),
                "south": ((box[0] + box[2]) / 2, w[1] - search),
                "east": (w[2] + search, (box[1] + box[3]) / 2),
                "west": (w[0] - search, (box[1] + box[3]) / 2),
            }[edge]
            if not point_inside(probe[0], probe[1], die):
                continue
            axis = "horizontal" if edge in ("north", "south") else "vertical"
            extra.append({"name": f"{name}/{edge}", "box": box, "width": width, "axis": axis})
    return extra


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the tile")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEFs with cell and walker sizes")
    parser.add_argument("--walker", default="rse_walker", help="walker master name")
    parser.add_argument("--walkers", type=int, default=8, help="walkers expected")
    parser.add_argument("--max-width", type=float, default=12.0, help="widest channel in um")
    parser.add_argument("--max-density", type=float, default=60.0, help="densest segment in percent")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    die, components = read_def(args.def_file)
    failures = []

    if args.walker not in sizes:
        failures.append(f"no LEF size for {args.walker}")
        walkers = {}
    else:
        walkers = {name: box_of(x, y, orient, sizes[master])
                   for name, master, x, y, orient in components if master == args.walker}
    if len(walkers) != args.walkers:
        failures.append(f"found {len(walkers)} walkers, expected {args.walkers}")

    search = 3 * args.max_width
    segments = find_segments(walkers, search)
    if segments:
        usual = statistics.median(s["width"] for s in segments)
        segments += open_edge_segments(walkers, segments, die, usual, search)
    else:
        failures.append("no channel segment between walkers")

    cells = []
    missing = set()
    for name, master, x, y, orient in components:
        if master == args.walker:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        if classes.get(master, "").startswith("CORE"):
            cells.append(box_of(x, y, orient, sizes[master]))
    if missing:
        failures.append(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")

    lines = [f"{'segment':32s} {'axis':10s} {'width_um':>9s} {'length_um':>10s} {'cells_um2':>10s} {'density_pct':>12s}"]
    for segment in sorted(segments, key=lambda s: s["name"]):
        x1, y1, x2, y2 = segment["box"]
        area = (x2 - x1) * (y2 - y1)
        used = 0.0
        for cx1, cy1, cx2, cy2 in cells:
            dx = overlap(x1, x2, cx1, cx2)
            dy = overlap(y1, y2, cy1, cy2)
            if dx > 0 and dy > 0:
                used += dx * dy
        density = 100.0 * used / area if area > 0 else 100.0
        length = (x2 - x1) if segment["axis"] == "horizontal" else (y2 - y1)
        lines.append(f"{segment['name']:32s} {segment['axis']:10s} {segment['width']:9.3f} {length:10.3f} "
                     f"{used:10.1f} {density:12.1f}")
        if segment["width"] > args.max_width + 1e-6:
            failures.append(f"{segment['name']}: {segment['width']:.3f} um wide, limit {args.max_width}")
        if segment["width"] <= 0:
            failures.append(f"{segment['name']}: walkers touch")
        if density > args.max_density:
            failures.append(f"{segment['name']}: {density:.1f}% dense, limit {args.max_density}%")

    table = "\n".join(lines)
    print(table)
    if args.report:
        with open(args.report, "w") as report:
            report.write(table + "\n")
            for failure in failures:
                report.write(f"FAIL {failure}\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"channels: {len(segments)} segments, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
