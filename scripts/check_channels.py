#!/usr/bin/env python3
"""Channel widths, cell density and walker orientation of a placed tile, from its DEF."""

import argparse
import re
import sys

ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MX90": "FW", "MY90": "FE"}
SWAPPED = {"E", "W", "FE", "FW"}
DIRECTIONS = ("west", "east", "south", "north")


class InputError(Exception):
    pass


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
                if words[0] in ("MACRO", "SITE"):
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
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die_points = re.search(r"DIEAREA\s+(.*?);", text, re.S)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    missing = [name for name, found in (("UNITS", units), ("DIEAREA", die_points), ("COMPONENTS", section))
               if not found]
    if missing:
        raise InputError("%s has no %s" % (path, ", ".join(missing)))
    units = float(units.group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_points.group(1))]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(die) < 4:
        raise InputError("%s: DIEAREA has %d points" % (path, len(die)))

    # rows as boxes, from each ROW's site, count and step
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y),
                     float(step_x or 0) / units, float(step_y or 0) / units))

    components = []
    unread = []
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not head or not place:
            unread.append(" ".join(entry.split())[:60])
            continue
        status, x, y, orient = place.groups()
        components.append((head.group(1), head.group(2), float(x) / units, float(y) / units, orient))
    return die, components, unread, rows


def box_of(x, y, orient, size):
    width, height = size
    if orient in SWAPPED:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def axes(direction):
    """Axis of the gap, the axis across it, and whether it runs toward higher values."""
    axis = 0 if direction in ("west", "east") else 1
    return axis, 1 - axis, direction in ("east", "north")


def facing_walker(box, others, direction):
    axis, across, ahead = axes(direction)
    best = None
    for name, other in others.items():
        if overlap(box[across], box[across + 2], other[across], other[across + 2]) <= 1e-6:
            continue
        gap = other[axis] - box[axis + 2] if ahead else box[axis] - other[axis + 2]
        if gap > -1e-6 and (best is None or gap < best[1]):
            best = (name, gap)
    return best


def facing_edge(box, die, direction):
    """Nearest die edge beyond a walker side, and whether it is an outer edge or the notch."""
    axis, across, ahead = axes(direction)
    low = min(point[axis] for point in die)
    high = max(point[axis] for point in die)
    best = None
    for index, start in enumerate(die):
        end = die[(index + 1) % len(die)]
        if abs(start[axis] - end[axis]) > 1e-6:
            continue
        if overlap(box[across], box[across + 2], min(start[across], end[across]),
                   max(start[across], end[across])) <= 1e-6:
            continue
        edge = start[axis]
        gap = edge - box[axis + 2] if ahead else box[axis] - edge
        if gap > -1e-6 and (best is None or gap < best[0]):
            best = (gap, abs(edge - low) < 1e-6 or abs(edge - high) < 1e-6)
    return best


def bands(values, spread):
    """Lowest value of each group of values that lie within spread of one another."""
    starts = []
    for value in sorted(values):
        if not starts or value - starts[-1] > spread:
            starts.append(value)
    return starts


def band_of(starts, value):
    return max(index for index, start in enumerate(starts) if value >= start - 1e-6)


def gap_name(axis, index, count):
    if axis == 0:
        if index == 0:
            return "west margin"
        return "east margin" if index == count else "V%d" % index
    # every row's pins face north, so each gap above a row is that row's channel
    return "south margin" if index == 0 else "channel %s" % chr(ord("A") + index - 1)


def strip(box, direction, width):
    x1, y1, x2, y2 = box
    return {"west": (x1 - width, y1, x1, y2), "east": (x2, y1, x2 + width, y2),
            "south": (x1, y1 - width, x2, y1), "north": (x1, y2, x2, y2 + width)}[direction]


def find_gaps(walkers, die, max_width):
    width = min(box[2] - box[0] for box in walkers.values())
    height = min(box[3] - box[1] for box in walkers.values())
    columns = bands([box[0] for box in walkers.values()], width / 2)
    rows = bands([box[1] for box in walkers.values()], height / 2)
    slot = {name: (band_of(columns, box[0]), band_of(rows, box[1])) for name, box in walkers.items()}
    gaps, problems, seen = [], [], set()
    for name, box in sorted(walkers.items()):
        others = {other: other_box for other, other_box in walkers.items() if other != name}
        for direction in DIRECTIONS:
            axis, across, ahead = axes(direction)
            place = slot[name][axis]
            index = place + 1 if ahead else place
            count = len(columns) if axis == 0 else len(rows)
            walker = facing_walker(box, others, direction)
            edge = facing_edge(box, die, direction)
            if edge is None and walker is None:
                problems.append("%s: no die edge to its %s, it is outside the die" % (name, direction))
                continue
            gap = {"name": gap_name(axis, index, count), "axis": "x" if axis == 0 else "y", "index": index,
                   "note": ""}
            if walker and (edge is None or walker[1] <= edge[0] + 1e-6):
                pair = tuple(sorted((name, walker[0])))
                if pair in seen:
                    continue
                seen.add(pair)
                other = walkers[walker[0]]
                low, high = (box, other) if ahead else (other, box)
                start = max(box[across], other[across])
                stop = min(box[across + 2], other[across + 2])
                gap["between"] = "%s|%s" % (pair[0], pair[1])
                gap["width"] = walker[1]
                gap["box"] = (low[2], start, high[0], stop) if axis == 0 else (start, low[3], stop, high[1])
            elif edge[1]:
                gap["between"] = "%s|%s edge" % (name, direction)
                gap["width"] = edge[0]
                gap["box"] = strip(box, direction, edge[0])
            else:
                # The notch lies beyond the hub band, so only the stretch up to
                # the next column or row is channel; without one, a strip of
                # the widest channel is measured.
                starts = columns if axis == 0 else rows
                if ahead and index < len(starts):
                    width_to_next = starts[index] - box[axis + 2]
                else:
                    width_to_next = max_width
                gap["between"] = "%s|hub" % name
                gap["width"] = min(width_to_next, edge[0])
                gap["box"] = strip(box, direction, gap["width"])
                gap["note"] = "notch %.3f um away" % edge[0]
            gaps.append(gap)
    return gaps, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the tile")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEFs with cell and walker sizes")
    parser.add_argument("--walker", default="rse_walker", help="walker master name")
    parser.add_argument("--walkers", type=int, default=8, help="walkers expected")
    parser.add_argument("--orient", default="R0", help="orientation every walker must have (R0 or N style)")
    parser.add_argument("--max-width", type=float, default=12.0, help="widest gap in um, margins included")
    parser.add_argument("--max-density", type=float, default=60.0, help="densest gap in percent")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    try:
        sizes, classes = read_lef_sizes(args.lef)
        die, components, unread, rows = read_def(args.def_file)
    except (OSError, InputError, ValueError, IndexError) as error:
        print("CHANNELS FAIL: inputs unreadable: %s" % error)
        return 1

    failures = []
    if unread:
        failures.append("%d component entries not understood, such as %s" % (len(unread), unread[0]))
    orient = ORIENTS.get(args.orient, args.orient)
    if orient not in ORIENTS.values():
        failures.append("--orient %s is no orientation" % args.orient)

    walkers = {}
    if args.walker not in sizes:
        failures.append("no LEF size for %s" % args.walker)
    else:
        for name, master, x, y, placed in components:
            if master != args.walker:
                continue
            walkers[name] = box_of(x, y, placed, sizes[master])
            if placed != orient:
                failures.append("%s placed %s, every walker must be %s (%s)" % (name, placed, args.orient, orient))
    if len(walkers) != args.walkers:
        failures.append("found %d walkers, expected %d" % (len(walkers), args.walkers))
    names = sorted(walkers)
    for position, first in enumerate(names):
        for second in names[position + 1:]:
            a, b = walkers[first], walkers[second]
            if overlap(a[0], a[2], b[0], b[2]) > 1e-6 and overlap(a[1], a[3], b[1], b[3]) > 1e-6:
                failures.append("%s and %s overlap" % (first, second))

    gaps = []
    if walkers:
        gaps, problems = find_gaps(walkers, die, args.max_width)
        failures += problems
    if not gaps:
        failures.append("no gap found around the walkers")

    cells = []
    missing = set()
    for name, master, x, y, placed in components:
        if master == args.walker:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        if classes.get(master, "").startswith("CORE"):
            cells.append(box_of(x, y, placed, sizes[master]))
    if missing:
        failures.append("no LEF size for %d masters, such as %s" % (len(missing), sorted(missing)[0]))

    # Density counts against the rows inside a gap, since the core inset and
    # the walkers' halo leave part of every gap without rows.
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sizes:
            failures.append("no LEF size for site %s" % site)
            continue
        width, height = sizes[site]
        span_x = step_x * (count_x - 1) + width if count_x > 1 else width
        span_y = step_y * (count_y - 1) + height if count_y > 1 else height
        row_boxes.append((x, y, x + span_x, y + span_y))
    if not row_boxes:
        failures.append("the DEF has no rows")

    lines = ["%-14s %-26s %9s %9s %9s %9s %9s %9s %10s %10s %8s  %s" % (
        "gap", "between", "x1_um", "y1_um", "x2_um", "y2_um", "width_um", "length_um", "rows_um2", "cells_um2",
        "density", "")]
    for gap in sorted(gaps, key=lambda g: (g["axis"], g["index"], g["box"][1], g["box"][0])):
        x1, y1, x2, y2 = gap["box"]
        area = (x2 - x1) * (y2 - y1)
        used = 0.0
        for cx1, cy1, cx2, cy2 in cells:
            dx = overlap(x1, x2, cx1, cx2)
            dy = overlap(y1, y2, cy1, cy2)
            if dx > 0 and dy > 0:
                used += dx * dy
        row_area = 0.0
        for rx1, ry1, rx2, ry2 in row_boxes:
            dx = overlap(x1, x2, rx1, rx2)
            dy = overlap(y1, y2, ry1, ry2)
            if dx > 0 and dy > 0:
                row_area += dx * dy
        density = 100.0 * used / row_area if row_area > 0 else 0.0
        length = (y2 - y1) if gap["axis"] == "x" else (x2 - x1)
        lines.append("%-14s %-26s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %10.1f %10.1f %7.1f%%  %s" % (
            gap["name"], gap["between"], x1, y1, x2, y2, gap["width"], length, row_area, used, density, gap["note"]))
        where = "%s %s" % (gap["name"], gap["between"])
        if used > 1e-6 and row_area <= 1e-6:
            failures.append("%s: %.1f um2 of cells and no rows" % (where, used))
        if gap["width"] <= 1e-6:
            failures.append("%s: no gap, the walker touches it" % where)
        elif gap["width"] > args.max_width + 1e-6:
            failures.append("%s: %.3f um wide, limit %.3f" % (where, gap["width"], args.max_width))
        if density > args.max_density:
            failures.append("%s: %.1f%% dense, limit %.1f%%" % (where, density, args.max_density))

    if failures:
        verdict = "CHANNELS FAIL: %d problems in %d gaps" % (len(failures), len(gaps))
    else:
        widths = [gap["width"] for gap in gaps]
        verdict = "CHANNELS PASS: %d gaps %.3f to %.3f um (limit %.3f), walkers %s" % (
            len(gaps), min(widths), max(widths), args.max_width, args.orient)
    output = lines + ["FAIL %s" % failure for failure in failures] + [verdict]
    print("\n".join(output))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(output) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
