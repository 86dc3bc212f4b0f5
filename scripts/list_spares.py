#!/usr/bin/env python3
"""Lists the spare cells of a DEF by kind, with each set's place and the pitch between sets."""

import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict


def read_spare_settings(path):
    text = open(path).read()
    prefix = re.search(r"^set\s+spare_prefix\s+(\S+)", text, re.M)
    cells = re.search(r"^set\s+spare_set\s+\{([^}]*)\}", text, re.M)
    if not prefix or not cells:
        raise ValueError("%s has no spare_prefix or spare_set" % path)
    words = cells.group(1).split()
    if len(words) % 3:
        raise ValueError("%s: spare_set is not a list of kind, master and count" % path)
    wanted = Counter()
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        wanted[(kind, master)] += int(count)
    return prefix.group(1), wanted


def read_sizes(paths):
    widths = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                widths[macro] = (float(words[1]), float(words[3]))
    return widths


def read_components(path, prefix):
    """Spare components of a DEF: name, master, status and location in um."""
    units = 1000
    found = []
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words:
            statement += words
            if words[-1] != ";":
                continue
            if statement[0] == "-" and statement[1].replace("\\", "").startswith(prefix):
                status, location = None, None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        status = word
                        location = (int(statement[index + 2]) / units, int(statement[index + 3]) / units)
                found.append((statement[1].replace("\\", ""), statement[2], status, location))
            statement = []
    if not inside:
        raise ValueError("%s has no COMPONENTS section" % path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="the flow's spare cell settings")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the cells' sizes")
    args = parser.parse_args()

    try:
        prefix, wanted = read_spare_settings(args.spares)
        sizes = read_sizes(args.lef)
        cells = read_components(args.def_file, prefix)
    except (OSError, ValueError) as error:
        print("SPARES FAIL: %s" % error)
        return 1

    faults = []
    sets = defaultdict(list)
    for name, master, status, location in cells:
        match = re.fullmatch(re.escape(prefix) + r"(\d+)_([a-z0-9]+)_\d+", name)
        if not match:
            faults.append("%s does not name its set and kind" % name)
            continue
        if status != "FIXED":
            faults.append("%s is %s, not FIXED" % (name, status or "unplaced"))
            continue
        if master not in sizes:
            faults.append("%s: no LEF size for %s" % (name, master))
            continue
        sets[int(match.group(1))].append((match.group(2), master, location))
    if not cells:
        faults.append("no spare cell (%s*) in %s" % (prefix, args.def_file))

    kinds = Counter()
    area = 0.0
    centres = {}
    for number, members in sorted(sets.items()):
        found = Counter((kind, master) for kind, master, _ in members)
        if found != wanted:
            missing = wanted - found
            extra = found - wanted
            faults.append("set %02d differs from the set: missing %s, extra %s" % (
                number, dict(missing) or "none", dict(extra) or "none"))
        kinds.update(found)
        left = min(x for _, _, (x, _) in members)
        right = max(x + sizes[master][0] for _, master, (x, _) in members)
        bottom = min(y for _, _, (_, y) in members)
        top = max(y + sizes[master][1] for _, master, (_, y) in members)
        centres[number] = ((left + right) / 2, (bottom + top) / 2)
        area += sum(sizes[master][0] * sizes[master][1] for _, master, _ in members)

    print("spare cells in %s: %d sets, %d cells, %.2f um2" % (args.def_file, len(sets), sum(kinds.values()), area))
    print("%-6s %-24s %6s" % ("kind", "cell", "count"))
    for (kind, master), count in sorted(kinds.items()):
        print("%-6s %-24s %6d" % (kind, master, count))

    nearest = {}
    for number, (x, y) in centres.items():
        others = [math.dist((x, y), centre) for other, centre in centres.items() if other != number]
        nearest[number] = min(others) if others else float("nan")
    print("%-4s %9s %9s %12s" % ("set", "x (um)", "y (um)", "nearest (um)"))
    for number, (x, y) in sorted(centres.items()):
        print("%02d   %9.3f %9.3f %12s" % (number, x, y, "-" if math.isnan(nearest[number]) else "%.1f" % nearest[number]))
    distances = [value for value in nearest.values() if not math.isnan(value)]
    if distances:
        print("pitch: nearest set %.1f to %.1f um, median %.1f um" % (
            min(distances), max(distances), statistics.median(distances)))

    for message in faults:
        print("FAIL " + message)
    if faults:
        print("SPARES FAIL: %d faults" % len(faults))
        return 1
    print("SPARES PASS: %d sets of %d cells, all fixed" % (len(sets), sum(wanted.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
