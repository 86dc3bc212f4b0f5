#!/usr/bin/env python3
"""Checks the placed tile against the floorplan targets of its settings."""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

from check_floorplan import layer_index, read_lef_sizes, read_settings, tcl_list

ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SWAPPED = {"E", "W", "FE", "FW"}
ITEMS = ("outline", "channels", "pins", "walkers", "layers", "scan", "trunk plan", "trunk sites", "trunk corridors")
PASSES = ("BUF", "INV", "HB", "CKINV", "CKBUF")

# The notch groups are named in the floorplan script, not in the settings.
R_PATTERNS = ["axi_r*"]
AR_PATTERNS = ["axi_ar*"]


class InputError(Exception):
    pass


def setting(settings, name):
    if name not in settings:
        raise InputError("no setting %s" % name)
    return settings[name]


def number(settings, name):
    try:
        return float(setting(settings, name))
    except ValueError:
        raise InputError("setting %s is not a number: %s" % (name, settings[name]))


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


def flat(text):
    return text.replace("\\", "")


# readers

def read_tile_def(path):
    design = {"units": None, "die": None, "tracks": defaultdict(list), "components": {},
              "pins": {}, "nets": {}, "blockages": [], "special": [], "vias": {}}
    sections = set()
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                statement.extend(words)
                if words[-1] != ";" and statement[0] in ("UNITS", "DIEAREA", "TRACKS"):
                    continue
                head = statement[0]
                if head == "UNITS":
                    design["units"] = int(statement[3])
                elif head == "DIEAREA":
                    numbers = [int(w) for w in statement if re.fullmatch(r"-?\d+", w)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif head == "TRACKS":
                    # TRACKS X start DO count STEP step LAYER name
                    for layer in statement[statement.index("LAYER") + 1:-1]:
                        design["tracks"][(layer, statement[1])].append(
                            (int(statement[2]), int(statement[4]), int(statement[6])))
                elif head in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS"):
                    section = head
                    sections.add(head)
                statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.extend(words)
            if words[-1] == ";":
                if statement[0] == "-":
                    read_statement(design, section, statement)
                statement = []
    missing = [name for name in ("COMPONENTS", "PINS", "NETS") if name not in sections]
    if design["units"] is None:
        missing.append("UNITS")
    if not design["die"]:
        missing.append("DIEAREA")
    if missing:
        raise InputError("%s has no %s" % (path, ", ".join(missing)))
    return design


def read_statement(design, section, words):
    name = words[1]
    if section == "COMPONENTS":
        entry = {"master": words[2], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["location"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
        design["components"][name] = entry
    elif section == "PINS":
        pin = {"use": "SIGNAL", "shapes": [], "location": None, "orient": "N", "net": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                numbers = [int(w) for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)]
                pin["shapes"].append((words[index + 1], numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
                pin["orient"] = words[index + 5]
        # supply pins come once for each port
        if name in design["pins"] and pin["use"] in ("POWER", "GROUND"):
            design["pins"][name]["shapes"].extend(pin["shapes"])
        else:
            design["pins"][name] = pin
    elif section == "NETS":
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
    elif section == "BLOCKAGES":
        design["blockages"].append(words)
    elif section == "SPECIALNETS":
        design["special"].append(words)
    elif section == "VIAS":
        design["vias"][name] = words


def read_lef_layers(paths):
    routing = {}
    for path in paths:
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    routing.setdefault(layer, None)
                elif layer and words and words[0] == "DIRECTION" and layer in routing:
                    routing[layer] = words[1]
                elif layer and words[:2] == ["END", layer]:
                    layer = None
    return routing


def read_macro_pins(paths, macro):
    pins = {}
    for path in paths:
        inside = False
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[:2] == ["MACRO", macro]:
                    inside = True
                elif inside and words[:2] == ["END", macro]:
                    inside = False
                elif inside and words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = set()
                elif inside and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif inside and words[0] == "OBS":
                    pin = None
                elif inside and pin and words[0] == "LAYER":
                    pins[pin].add(words[1].rstrip(";"))
    return pins


def read_chain_list(path):
    chains = defaultdict(list)
    with open(path) as chain_file:
        for line in chain_file:
            words = line.rstrip("\n").split("\t")
            if words[0].isdigit():
                chains[int(words[0])].append(words[2])
    if not chains:
        raise InputError("%s lists no chain" % path)
    return chains


def numbers(settings, name):
    try:
        return [float(word) for word in tcl_list(setting(settings, name))]
    except ValueError:
        raise InputError("setting %s is not a list of numbers: %s" % (name, settings[name]))


def slot_table(settings):
    words = tcl_list(setting(settings, "walker_slots"))
    slots = {}
    for name, spec in zip(words[0::2], words[1::2]):
        fields = spec.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise InputError("walker_slots entry %s {%s} is not {column row orientation}" % (name, spec))
        slots[name] = (int(fields[0]), int(fields[1]), fields[2])
    if not slots or len(words) % 2:
        raise InputError("walker_slots is not a list of names and slots")
    return slots


def gap_names(axis, count):
    """Names of the gaps across one axis, west to east or south to north."""
    if axis == "x":
        return ["west margin"] + ["V%d" % index for index in range(1, count - 1)] + ["east margin"]
    return ["south margin"] + ["channel %s" % chr(ord("A") + index) for index in range(count - 1)]


# geometry of the settings, as the floorplan script derives it

def derive(settings, walker_size):
    walker_width, walker_height = walker_size
    slots = slot_table(settings)
    columns = max(column for column, _row, _orient in slots.values()) + 1
    rows = max(row for _column, row, _orient in slots.values()) + 1
    gaps_x = numbers(settings, "gaps_x")
    gaps_y = numbers(settings, "gaps_y")
    if columns < 2 or rows < 2:
        raise InputError("walker_slots give %d columns and %d rows, the hub needs two of each" % (columns, rows))
    if len(gaps_x) < columns or len(gaps_y) < rows:
        raise InputError("gaps_x holds %d and gaps_y %d gaps, the slots need %d and %d at least" % (
            len(gaps_x), len(gaps_y), columns, rows))
    plan = {"walker_width": walker_width, "walker_height": walker_height,
            "grid_x": number(settings, "walker_grid_x"), "grid_y": number(settings, "walker_grid_y"),
            "slots": slots, "columns": columns, "rows": rows, "gaps_x": gaps_x, "gaps_y": gaps_y}
    plan["column_x"] = [sum(gaps_x[:column + 1]) + column * walker_width for column in range(columns)]
    plan["row_y"] = [sum(gaps_y[:row + 1]) + row * walker_height for row in range(rows)]
    plan["die_x"] = sum(gaps_x) + columns * walker_width
    plan["die_y"] = sum(gaps_y) + rows * walker_height

    # the hub starts at the last column's west edge and the last row's south edge
    hub_x = plan["column_x"][-1]
    hub_y = plan["row_y"][-1]
    plan["notch_x"] = hub_x + snap(number(settings, "hub_width"), plan["grid_x"])
    plan["notch_y"] = hub_y + snap(number(settings, "hub_width"), plan["grid_y"])

    # pin heights: commands beside the top row, results on channel A
    plan["command_y"] = plan["row_y"][-1] + walker_height / 2
    plan["channel_a_y"] = plan["row_y"][0] + walker_height + gaps_y[1] / 2
    plan["vertical_channel_x"] = plan["column_x"][-1] - gaps_x[columns - 1] / 2
    return plan


def polygon_area(points):
    total = 0.0
    for index, (xa, ya) in enumerate(points):
        xb, yb = points[(index + 1) % len(points)]
        total += xa * yb - xb * ya
    return abs(total) / 2


class Tile:
    def __init__(self, args):
        self.args = args
        self.settings = read_settings(args.settings)
        self.walker_settings = read_settings(args.walker_settings)
        self.spare_prefix = setting(read_settings(args.spares), "spare_prefix") if args.spares else None
        self.sizes, self.classes = read_lef_sizes(args.lef)
        self.routing = read_lef_layers(args.lef)
        self.design = read_tile_def(args.def_file)
        self.units = self.design["units"]
        self.walker_master = setting(self.settings, "walker_master")
        if self.walker_master not in self.sizes:
            raise InputError("no LEF gives the size of %s" % self.walker_master)
        self.walker_pins = read_macro_pins(args.lef, self.walker_master)
        self.plan = derive(self.settings, self.sizes[self.walker_master])
        self.die = [(x / self.units, y / self.units) for x, y in self.design["die"]]
        self.walkers = {name: entry for name, entry in self.design["components"].items()
                        if entry["master"] == self.walker_master}

    def um(self, value):
        return value / self.units

    def walker_box(self, name):
        entry = self.walkers[name]
        width, height = self.sizes[self.walker_master]
        if entry["orient"] in SWAPPED:
            width, height = height, width
        x, y = self.um(entry["location"][0]), self.um(entry["location"][1])
        return (x, y, x + width, y + height)

    def pin_box(self, pin, shape):
        rect = shape[1]
        corners = [transform(rect[0], rect[1], pin["orient"]), transform(rect[2], rect[3], pin["orient"])]
        x, y = pin["location"]
        xs = [x + corner[0] for corner in corners]
        ys = [y + corner[1] for corner in corners]
        return (self.um(min(xs)), self.um(min(ys)), self.um(max(xs)), self.um(max(ys)))


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


# items, each returning its summary and its problems

def check_outline(tile):
    plan = tile.plan
    expected = {(0.0, 0.0), (plan["die_x"], 0.0), (plan["die_x"], plan["notch_y"]),
                (plan["notch_x"], plan["notch_y"]), (plan["notch_x"], plan["die_y"]), (0.0, plan["die_y"])}
    expected = {(round(x * tile.units), round(y * tile.units)) for x, y in expected}
    found = set(tile.design["die"])
    xs = [x for x, _y in tile.die]
    ys = [y for _x, y in tile.die]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    area = polygon_area(tile.die)
    notch = "notch %.3f x %.3f um from (%.3f, %.3f)" % (
        plan["die_x"] - plan["notch_x"], plan["die_y"] - plan["notch_y"], plan["notch_x"], plan["notch_y"])
    summary = "die %.3f x %.3f um, bounding box %.0f um2, area %.0f um2, %s" % (
        width, height, width * height, area, notch)
    problems = []
    if found != expected:
        problems.append("DIEAREA %s, the settings give %s" % (
            " ".join("(%.3f %.3f)" % point for point in tile.die),
            " ".join("(%.3f %.3f)" % (x / tile.units, y / tile.units) for x, y in sorted(expected))))
    return summary, problems


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def facing_gap(box, others, direction):
    """Nearest box beyond one side of a box that overlaps it across that side."""
    axis = 0 if direction in ("east", "west") else 1
    across = 1 - axis
    best = None
    for name, other in others.items():
        if overlap(box[across], box[across + 2], other[across], other[across + 2]) <= 1e-6:
            continue
        if direction in ("east", "north"):
            gap = other[axis] - box[axis + 2]
        else:
            gap = box[axis] - other[axis + 2]
        if gap > -1e-6 and (best is None or gap < best[1]):
            best = (name, gap)
    return best


def die_gap(box, die, direction):
    """Nearest die edge beyond one side of a box, and whether it is an outer edge."""
    axis = 0 if direction in ("east", "west") else 1
    across = 1 - axis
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
        gap = edge - box[axis + 2] if direction in ("east", "north") else box[axis] - edge
        if gap > -1e-6 and (best is None or gap < best[0]):
            best = (gap, abs(edge - low) < 1e-6 or abs(edge - high) < 1e-6)
    return best


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_channels(tile):
    settings = tile.settings
    plan = tile.plan
    channel = number(settings, "channel_max")
    problems = []

    # the settings' gaps
    listed = []
    for axis, count in (("x", plan["columns"]), ("y", plan["rows"])):
        gaps = plan["gaps_" + axis]
        names = gap_names(axis, count + 1)
        if axis == "y" and len(gaps) == count:
            problems.append("gaps_y holds %d gaps for %d rows, so %s above the top row is missing" % (
                len(gaps), count, names[-1]))
        elif len(gaps) != count + 1:
            problems.append("gaps_%s holds %d gaps, %d %s need %d" % (
                axis, len(gaps), count, "columns" if axis == "x" else "rows", count + 1))
        for name, gap in zip(names, gaps):
            listed.append("%s %.3f" % (name, gap))
            if gap <= 1e-6:
                problems.append("gaps_%s: %s is %.3f um, no channel" % (axis, name, gap))
            elif gap > channel + 1e-6:
                problems.append("gaps_%s: %s is %.3f um, channel_max %.1f" % (axis, name, gap, channel))

    # A gap that is an even number of half steps puts the next walker off
    # the grid, because the walker is 305.5 grid steps wide.
    for axis, origins, step, size in (("x", plan["column_x"], plan["grid_x"], plan["walker_width"]),
                                      ("y", plan["row_y"], plan["grid_y"], plan["walker_height"])):
        names = gap_names(axis, len(origins) + 1)
        for index, origin in enumerate(origins):
            if on_grid(origin, step):
                continue
            if index == 0:
                cause = "%s %.3f um is no whole number of steps" % (names[0], plan["gaps_" + axis][0])
            else:
                cause = "%s %.3f um and the walker's %.3f um make no whole number of steps" % (
                    names[index], plan["gaps_" + axis][index], size)
            problems.append("%s %d origin %s = %.3f is off the %.3f um grid: %s" % (
                "column" if axis == "x" else "row", index, axis, origin, step, cause))

    # the placed walkers' gaps, named by their slots
    boxes = {name: tile.walker_box(name) for name in tile.walkers
             if tile.walkers[name]["location"] and name in plan["slots"]}
    measured, hub_sides, seen = [], [], set()
    for name, box in sorted(boxes.items()):
        column, row, _orient = plan["slots"][name]
        others = {other: other_box for other, other_box in boxes.items() if other != name}
        for direction in ("west", "east", "south", "north"):
            axis = "x" if direction in ("west", "east") else "y"
            ahead = direction in ("east", "north")
            place = column if axis == "x" else row
            count = plan["columns"] if axis == "x" else plan["rows"]
            index = place + 1 if ahead else place
            names = gap_names(axis, count + 1)
            label = names[index] if index < len(names) else "gap %s %d" % (axis, index)
            gaps = plan["gaps_" + axis]
            wanted = gaps[index] if index < len(gaps) else 0.0
            facing = facing_gap(box, others, direction)
            edge = die_gap(box, tile.die, direction)
            if facing and (edge is None or facing[1] <= edge[0] + 1e-6):
                pair = tuple(sorted((name, facing[0])))
                if pair in seen:
                    continue
                seen.add(pair)
                where, width = "%s %s|%s" % (label, pair[0], pair[1]), facing[1]
            elif edge is None:
                problems.append("%s: no die edge to its %s" % (name, direction))
                continue
            elif edge[1]:
                where, width = "%s %s|%s edge" % (label, name, direction), edge[0]
            else:
                # beyond the channel lies the hub band up to the notch
                if direction == "east":
                    wanted = plan["notch_x"] - (plan["column_x"][column] + plan["walker_width"])
                elif direction == "north":
                    wanted = plan["notch_y"] - (plan["row_y"][row] + plan["walker_height"])
                else:
                    problems.append("%s: the notch lies to its %s" % (name, direction))
                    continue
                hub_sides.append(edge[0])
                if abs(edge[0] - wanted) > 1e-3:
                    problems.append("%s %s|hub: %.3f um to the notch, the settings give %.3f" % (
                        label, name, edge[0], wanted))
                continue
            measured.append(width)
            if width <= 1e-6:
                problems.append("%s: no gap, the walker touches it" % where)
            elif width > channel + 1e-6:
                problems.append("%s: %.3f um, channel_max %.1f" % (where, width, channel))
            if abs(width - wanted) > 1e-3:
                problems.append("%s: %.3f um in the DEF, gaps_%s gives %.3f" % (where, width, axis, wanted))
    if not boxes:
        problems.append("no placed %s in a slot" % tile.walker_master)

    def span(values):
        return "%.3f to %.3f um" % (min(values), max(values)) if values else "none"

    summary = "settings %s um (channel_max %.1f); placed gaps %s in %d, hub sides %s in %d" % (
        ", ".join(listed), channel, span(measured), len(measured), span(hub_sides), len(hub_sides))
    return summary, problems


def pin_groups(tile):
    settings = tile.settings
    plan = tile.plan
    west = number(settings, "west_span") / 2
    command = number(settings, "command_span") / 2
    test = number(settings, "test_span") / 2
    ahb_start = plan["vertical_channel_x"] + test + 1.0
    keepout = number(settings, "notch_corner_keepout")
    return [
        ("command", tcl_list(setting(settings, "command_pins")), "west", "west_pin_layers",
         (plan["command_y"] - command, plan["command_y"] + command)),
        ("result", tcl_list(setting(settings, "result_pins")), "west", "west_pin_layers",
         (plan["channel_a_y"] - west, plan["channel_a_y"] + west)),
        ("test", tcl_list(setting(settings, "test_pins")), "south", "south_pin_layers",
         (plan["vertical_channel_x"] - test, plan["vertical_channel_x"] + test)),
        ("AHB", tcl_list(setting(settings, "ahb_pins")), "south", "south_pin_layers",
         (ahb_start, ahb_start + number(settings, "ahb_span"))),
        ("AXI AR", AR_PATTERNS, "notch vertical", "ar_pin_layers",
         (plan["notch_y"] + keepout, plan["die_y"] - keepout)),
        ("AXI R", R_PATTERNS, "notch horizontal", "r_pin_layers",
         (plan["notch_x"] + keepout, plan["die_x"] - keepout)),
    ]


def on_track(tile, layer, axis, at):
    """Whether a centre lies on a track of the layer; the tracks' step, or None."""
    point = round(at * tile.units)
    found = None
    for start, count, step in tile.design["tracks"].get((layer, axis), []):
        found = step
        offset = point - start
        if 0 <= offset <= (count - 1) * step and offset % step == 0:
            return True, step
    return False, found


def check_pins(tile):
    settings = tile.settings
    plan = tile.plan
    gap = number(settings, "notch_pin_gap")
    tracks_apart = int(number(settings, "pin_tracks"))
    groups = pin_groups(tile)
    counts = defaultdict(int)
    problems = []
    along_edge = defaultdict(list)
    notch_gaps = []
    for name, pin in sorted(tile.design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = flat(name)
        group = next((g for g in groups if any(fnmatch.fnmatchcase(port, p) for p in g[1])), None)
        if group is None:
            problems.append("%s is in no pin group" % port)
            continue
        label, _patterns, edge, layers_key, stretch = group
        counts[label] += 1
        if pin["location"] is None or not pin["shapes"]:
            problems.append("%s is not placed" % port)
            continue
        layers = tcl_list(setting(settings, layers_key))
        for shape in pin["shapes"]:
            layer = shape[0]
            box = tile.pin_box(pin, shape)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if edge == "west":
                off = abs(box[0] - min(x for x, _y in tile.die))
                along, axis = centre[1], "Y"
            elif edge == "south":
                off = abs(box[1] - min(y for _x, y in tile.die))
                along, axis = centre[0], "X"
            elif edge == "notch vertical":
                notch_gaps.append(plan["notch_x"] - box[2])
                off = abs(notch_gaps[-1] - gap)
                along, axis = centre[1], "Y"
            else:
                notch_gaps.append(plan["notch_y"] - box[3])
                off = abs(notch_gaps[-1] - gap)
                along, axis = centre[0], "X"
            where = "%s pin %s on %s at (%.3f, %.3f)" % (label, port, layer, centre[0], centre[1])
            if off > 1e-3:
                if edge.startswith("notch"):
                    problems.append("%s: %.3f um from the notch, notch_pin_gap %.3f" % (
                        where, notch_gaps[-1], gap))
                else:
                    problems.append("%s: off the %s edge by %.3f um" % (where, edge, off))
            if not stretch[0] - 1e-6 <= along <= stretch[1] + 1e-6:
                problems.append("%s: outside %.3f to %.3f along the %s edge" % (
                    where, stretch[0], stretch[1], edge))
            if layer not in layers:
                problems.append("%s: layer not in %s %s" % (where, layers_key, "/".join(layers)))
            if layer not in tile.routing:
                problems.append("%s: not a routing layer of the technology" % where)
            aligned, step = on_track(tile, layer, axis, along)
            if not aligned:
                problems.append("%s: off the %s tracks" % (where, layer))
            elif step:
                along_edge[(edge, layer)].append((along, port, step))
    for (edge, layer), entries in along_edge.items():
        entries.sort()
        for (first, first_port, step), (second, second_port, _step) in zip(entries, entries[1:]):
            if second - first < tracks_apart * step / tile.units - 1e-6:
                problems.append("%s and %s on %s only %.3f um apart on the %s edge" % (
                    first_port, second_port, layer, second - first, edge))
    for label, *_rest in groups:
        if counts[label] == 0:
            problems.append("no %s pins" % label)
    summary = "%d signal pins (%s)" % (sum(counts.values()), ", ".join(
        "%s %d" % (label, counts[label]) for label, *_rest in groups))
    if notch_gaps:
        summary += ", notch pins %.3f to %.3f um short of the notch (notch_pin_gap %.3f)" % (
            min(notch_gaps), max(notch_gaps), gap)
    return summary, problems


def check_walkers(tile):
    plan = tile.plan
    slots = plan["slots"]
    required = tile.args.orient
    problems = []
    steps = {}
    for axis, key in (("x", "grid_x"), ("y", "grid_y")):
        steps[axis] = round(plan[key] * tile.units)
        if abs(plan[key] * tile.units - steps[axis]) > 1e-6:
            raise InputError("walker_%s %.4f um is no whole number of database units" % (key, plan[key]))
    for name in sorted(set(tile.walkers) - set(slots)):
        problems.append("%s has no slot" % name)
    for name, (column, row, orientation) in sorted(slots.items()):
        x = plan["column_x"][column]
        y = plan["row_y"][row]
        if orientation != required:
            problems.append("%s slot orientation %s, every walker must be %s" % (name, orientation, required))
        entry = tile.walkers.get(name)
        if entry is None:
            problems.append("%s is missing" % name)
            continue
        if entry["location"] is None:
            problems.append("%s is not placed" % name)
            continue
        at = (tile.um(entry["location"][0]), tile.um(entry["location"][1]))
        if abs(at[0] - x) > 1e-3 or abs(at[1] - y) > 1e-3:
            problems.append("%s at (%.3f, %.3f), slot %d %d at (%.3f, %.3f)" % (
                name, at[0], at[1], column, row, x, y))
        for index, (axis, grid) in enumerate((("x", "site and M5"), ("y", "row"))):
            if entry["location"][index] % steps[axis]:
                problems.append("%s origin %s = %.3f is off the %.3f um %s grid" % (
                    name, axis, at[index], plan["grid_" + axis], grid))
        if entry["orient"] != ORIENTS.get(required, required):
            problems.append("%s placed %s, every walker must be %s (%s)" % (
                name, entry["orient"], required, ORIENTS.get(required, required)))
        if entry["status"] != "FIXED":
            problems.append("%s is %s, not FIXED" % (name, entry["status"]))
    good = [name for name in slots if not any(problem.startswith(name + " ") for problem in problems)]
    summary = "%d of %d walkers at their slots, on the %.3f x %.3f um grid, %s and FIXED" % (
        len(good), len(slots), plan["grid_x"], plan["grid_y"], required)
    return summary, problems


def check_layers(tile):
    settings = tile.settings
    low = setting(settings, "min_routing_layer")
    high = setting(settings, "max_routing_layer")
    problems = []
    for layer in (low, high):
        if layer not in tile.routing:
            problems.append("routing layer setting %s is no routing layer of the technology" % layer)

    def inside(layer):
        return layer_index(low) <= layer_index(layer) <= layer_index(high)

    for key in ("west_pin_layers", "south_pin_layers", "r_pin_layers", "ar_pin_layers"):
        for layer in tcl_list(setting(settings, key)):
            if not inside(layer):
                problems.append("%s holds %s, outside %s to %s" % (key, layer, low, high))
    signal_layers = set()
    supply_layers = set()
    outside = []
    for name, pin in tile.design["pins"].items():
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers |= layers
            continue
        signal_layers |= layers
        outside += ["%s on %s" % (flat(name), layer) for layer in sorted(layers) if not inside(layer)]
    if outside:
        problems.append("%d signal pins outside %s to %s, such as %s" % (
            len(outside), low, high, ", ".join(outside[:5])))
    mesh = tcl_list(setting(settings, "mesh_layers"))
    if supply_layers - set(mesh):
        problems.append("supply pins on %s, off the mesh layers %s" % (
            "/".join(sorted(supply_layers - set(mesh))), "/".join(mesh)))

    pin_layer = setting(tile.walker_settings, "pin_layer")
    if not tile.walker_pins:
        problems.append("the LEF of %s has no pins" % tile.walker_master)
    if not inside(pin_layer):
        problems.append("walker pin_layer %s outside %s to %s" % (pin_layer, low, high))
    stray = ["%s on %s" % (pin, "/".join(sorted(layers)))
             for pin, layers in sorted(tile.walker_pins.items()) if layers != {pin_layer}]
    if stray:
        problems.append("%d walker pins off %s, such as %s" % (len(stray), pin_layer, ", ".join(stray[:5])))
    summary = "signal pins on %s within %s to %s, supply pins on %s, %d walker pins on %s" % (
        "/".join(sorted(signal_layers, key=layer_index)), low, high,
        "/".join(sorted(supply_layers, key=layer_index)), len(tile.walker_pins), pin_layer)
    return summary, problems


def check_scan(tile):
    settings = tile.settings
    design = tile.design
    in_port = setting(settings, "scan_in_port")
    out_port = setting(settings, "scan_out_port")
    longest = int(number(settings, "scan_chain_max"))
    walker_chains = int(number(tile.walker_settings, "scan_chains"))
    walker_longest = min(longest, int(number(tile.walker_settings, "scan_chain_max")))
    sync_patterns = tcl_list(settings.get("sync_first_stage_patterns", ""))
    problems = []

    # chains of the top by clock, and the walkers' own at 4w to 4w+3
    top_chains = []
    for spec in tcl_list(setting(settings, "scan_clock_chains"))[1::2]:
        first, count = (int(word) for word in spec.split())
        top_chains += range(first, first + count)
    walker_bits = {}
    for name in tile.walkers:
        index = int(re.search(r"(\d+)$", name).group(1))
        for chain in range(walker_chains):
            walker_bits[index * walker_chains + chain] = (name, chain)
    expected = sorted(top_chains + list(walker_bits))
    if len(set(expected)) != len(expected) or expected != list(range(len(expected))):
        problems.append("chain bits of the walkers and the top overlap or leave gaps: %s" % expected)
    for port in (in_port, out_port):
        bits = sorted(int(match.group(1)) for name in design["pins"]
                      for match in [re.fullmatch(r"%s\\?\[(\d+)\\?\]" % re.escape(port), name)] if match)
        if bits != sorted(set(expected)):
            problems.append("%s has bits %s, the settings give %d chains" % (
                port, compress(bits), len(set(expected))))

    readers = defaultdict(list)
    net_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[inst][pin] = net
            readers[net].append((inst, pin))
    masters = {name: entry["master"] for name, entry in design["components"].items()}
    flops = {name for name, master in masters.items() if master.startswith("SDF")}

    def stops(net):
        found = []
        frontier = [net]
        visited = set()
        for _depth in range(64):
            following = []
            for current in frontier:
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in readers[current]:
                    master = masters.get(inst, "")
                    if inst == "PIN":
                        found.append(("port", flat(pin)))
                    elif inst in flops and pin == "SI":
                        found.append(("flop", inst))
                    elif master == tile.walker_master:
                        found.append(("walker", (inst, flat(pin))))
                    elif pin == "A" and master.startswith(PASSES) and "Y" in net_of[inst]:
                        following.append(net_of[inst]["Y"])
            frontier = following
            if not frontier:
                break
        return found

    def port_net(bit):
        for name in ("%s[%d]" % (in_port, bit), "%s\\[%d\\]" % (in_port, bit)):
            if name in design["pins"]:
                return design["pins"][name]["net"]
        return None

    chain_list = read_chain_list(tile.args.chains)
    walker_list = read_chain_list(tile.args.walker_chains)
    lengths = {}
    seen = set()
    for bit in sorted(walker_bits):
        walker, chain = walker_bits[bit]
        net = port_net(bit)
        port_out = "%s[%d]" % (out_port, bit)
        reached = stops(net) if net else []
        if ("walker", (walker, "%s[%d]" % (in_port, chain))) not in reached:
            problems.append("chain %d: %s[%d] does not reach %s %s[%d]" % (
                bit, in_port, bit, walker, in_port, chain))
        walker_out = net_of[walker].get("%s[%d]" % (out_port, chain)) or \
            net_of[walker].get("%s\\[%d\\]" % (out_port, chain))
        if not walker_out or ("port", port_out) not in stops(walker_out):
            problems.append("chain %d: %s %s[%d] does not reach %s" % (bit, walker, out_port, chain, port_out))
        lengths[bit] = len(walker_list.get(chain, []))
        if lengths[bit] == 0:
            problems.append("chain %d: the walker chain list has no chain %d" % (bit, chain))
        elif lengths[bit] > walker_longest:
            problems.append("chain %d: %d flops in %s, over %d" % (bit, lengths[bit], walker, walker_longest))

    for bit in top_chains:
        net = port_net(bit)
        port_out = "%s[%d]" % (out_port, bit)
        order = []
        reached = False
        faults = []
        while net is not None:
            found = stops(net)
            following = [inst for kind, inst in found if kind == "flop"]
            if len(following) > 1:
                faults.append("forks after %s" % (order[-1] if order else "%s[%d]" % (in_port, bit)))
                break
            if following:
                if following[0] in seen:
                    faults.append("loops at %s" % following[0])
                    break
                seen.add(following[0])
                order.append(following[0])
                net = net_of[following[0]].get("QN")
                continue
            reached = ("port", port_out) in found
            break
        lengths[bit] = len(order)
        if not order:
            faults.append("no flop")
        if not reached:
            faults.append("does not reach %s" % port_out)
        if len(order) > longest:
            faults.append("%d flops, over %d" % (len(order), longest))
        if order and any(fnmatch.fnmatchcase(flat(order[-1]), p) for p in sync_patterns):
            faults.append("ends on a synchronizer's first stage %s" % flat(order[-1]))
        if [flat(name) for name in order] != chain_list.get(bit, []):
            faults.append("%d flops in the DEF, %d in %s" % (len(order), len(chain_list.get(bit, [])),
                                                               tile.args.chains))
        if faults:
            problems.append("chain %d: %s" % (bit, "; ".join(faults)))
    extra = sorted(set(chain_list) - set(top_chains))
    if extra:
        problems.append("%s lists chains %s, which the settings do not give the top" % (
            tile.args.chains, compress(extra)))
    # Spare flops keep their scan inputs tied until a metal fix takes them.
    spares = {name for name in flops if tile.spare_prefix and flat(name).startswith(tile.spare_prefix)}
    if spares & seen:
        problems.append("%d spare flops on a chain, such as %s" % (len(spares & seen), flat(sorted(spares & seen)[0])))
    if flops - seen - spares:
        problems.append("%d scan flops of the top on no chain, such as %s" % (
            len(flops - seen - spares), flat(sorted(flops - seen - spares)[0])))
    top = [lengths.get(bit, 0) for bit in top_chains]
    through = [lengths.get(bit, 0) for bit in walker_bits]
    summary = "%d chains: %d through the walkers (%s flops), %d of the top (%s flops, %d in all), limit %d" % (
        len(expected), len(walker_bits), spread(through), len(top_chains), spread(top), sum(top), longest)
    if spares:
        summary += "; %d spare flops (%s*) on no chain, as their scan inputs are tied" % (len(spares), tile.spare_prefix)
    return summary, problems


def spread(values):
    if not values:
        return "none"
    return "%d" % values[0] if min(values) == max(values) else "%d to %d" % (min(values), max(values))


def compress(bits):
    if not bits:
        return "none"
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        runs.append("%d" % start if start == previous else "%d-%d" % (start, previous))
        if bit is not None:
            start = previous = bit
    return ",".join(runs)


# clock trunk: the plan file, its sites and corridors

PLAN_HEADER = ["kind", "name", "layer", "x1", "y1", "x2", "y2"]
ROUTING_STATUS = ("ROUTED", "FIXED", "COVER", "SHIELD")


def words_of(settings_path, settings, name):
    """Words of a list setting, braced or written as [list ...] over several lines."""
    value = setting(settings, name)
    if not value.startswith("[list"):
        return tcl_list(value)
    text = open(settings_path).read()
    match = re.search(r"^set\s+%s\s+\[list\s(.*?)\]\s*$" % re.escape(name), text, re.M | re.S)
    if not match:
        raise InputError("setting %s: no closing bracket" % name)
    return tcl_list(match.group(1).replace("\\\n", " "))


def anchor_name(text):
    return " ".join(text.split())


def trunk_cells(settings_path, settings):
    """Trunk cell name -> anchor, from trunk_nodes and trunk_taps."""
    cells = {}
    for key, prefix in (("trunk_nodes", "ctrunk_"), ("trunk_taps", "ctap_")):
        words = words_of(settings_path, settings, key)
        if not words or len(words) % 4:
            raise InputError("%s holds %d words, not groups of name, driver, anchor and cell" % (key, len(words)))
        for name, _driver, anchor, _cell in zip(words[0::4], words[1::4], words[2::4], words[3::4]):
            if prefix + name in cells:
                raise InputError("%s names %s twice" % (key, name))
            cells[prefix + name] = anchor_name(anchor)
    return cells


def read_trunk_plan(path):
    sites, corridors = [], []
    with open(path) as plan_file:
        lines = plan_file.read().splitlines()
    if not lines or lines[0].split("\t") != PLAN_HEADER:
        raise InputError("%s does not start with the header %s" % (path, " ".join(PLAN_HEADER)))
    for line_number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] not in ("site", "corridor"):
            raise InputError("%s line %d not understood: %s" % (path, line_number, line))
        try:
            box = tuple(float(field) for field in fields[3:])
        except ValueError:
            raise InputError("%s line %d has a coordinate that is no number: %s" % (path, line_number, line))
        if box[0] >= box[2] or box[1] >= box[3]:
            raise InputError("%s line %d: an empty box %s" % (path, line_number, line))
        if fields[0] == "site":
            sites.append({"cells": fields[1].split(","), "box": box, "line": line_number})
        else:
            corridors.append({"name": fields[1], "layer": fields[2], "box": box, "line": line_number})
    if not sites or not corridors:
        raise InputError("%s holds %d sites and %d corridors" % (path, len(sites), len(corridors)))
    return sites, corridors


def read_lef_vias(paths):
    """Fixed vias of the LEFs: name -> [(layer, (x1, y1, x2, y2))] in microns."""
    vias = {}
    for path in paths:
        name = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2 and name is None:
                    name, layer = words[1], None
                    vias[name] = []
                elif name and words[:2] == ["END", name]:
                    name = None
                elif name and words[0] == "LAYER":
                    layer = words[1]
                elif name and words[0] == "RECT" and layer:
                    vias[name].append((layer, tuple(float(word) for word in words[1:5])))
    return vias


def points_of(words):
    """Points ( x y ) in a list of words."""
    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
    return list(zip(values[0::2], values[1::2]))


def def_via_shapes(words):
    """Shapes of a DEF via, fixed or generated from its rule, in database units."""
    if "VIARULE" not in words:
        shapes = []
        for index, word in enumerate(words):
            if word == "RECT":
                corners = points_of(words[index + 2:index + 10])
                shapes.append((words[index + 1], corners[0] + corners[1]))
            elif word == "POLYGON":
                raise InputError("via %s has a polygon" % words[1])
        return shapes

    def values(key, count, default=None):
        if key not in words:
            if default is None:
                raise InputError("via %s has no %s" % (words[1], key))
            return default
        start = words.index(key) + 1
        return [int(word) for word in words[start:start + count]]

    bottom, _cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    cut_x, cut_y = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    enclosure = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2, [1, 1])
    origin = values("ORIGIN", 2, [0, 0])
    offset = values("OFFSET", 4, [0, 0, 0, 0])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                              (top, enclosure[2:4], offset[2:4])):
        x, y = origin[0] + shift_x, origin[1] + shift_y
        shapes.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y,
                               x + half_x + enclose_x, y + half_y + enclose_y)))
    return shapes


def placed_shapes(shapes, x, y, orient):
    placed = []
    for layer, (x1, y1, x2, y2) in shapes:
        corners = [transform(x1, y1, orient), transform(x2, y2, orient)]
        xs = [x + corner[0] for corner in corners]
        ys = [y + corner[1] for corner in corners]
        placed.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return placed


def special_shapes(design, lef_vias, layers):
    """Boxes of the special wiring on the given layers, with their net, in database units."""
    units = design["units"]
    vias = {name: [(layer, tuple(round(value * units) for value in rect)) for layer, rect in shapes]
            for name, shapes in lef_vias.items()}
    for name, words in design["vias"].items():
        vias[name] = def_via_shapes(words)
    found = []

    def keep(net, layer, box):
        if layer in layers:
            found.append((net, layer, box))

    def place_via(net, name, point, orient):
        if name not in vias:
            raise InputError("special net %s uses via %s, which neither the DEF nor the LEFs define" % (net, name))
        for layer, box in placed_shapes(vias[name], point[0], point[1], orient):
            keep(net, layer, box)

    for words in design["special"]:
        net = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words) and words[index] != ";":
            if words[index] == "NEW" or (words[index] == "+" and words[index + 1] in ROUTING_STATUS):
                if words[index] == "+":
                    index += 2
                    if words[index - 1] == "SHIELD":
                        index += 1
                else:
                    index += 1
                if words[index] != "+":
                    index = read_path(words, index, net, keep, place_via)
            elif words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                index += 3
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                corners = points_of(words[index:index + 8])
                keep(net, layer, corners[0] + corners[1])
                index += 8
            elif words[index] == "+" and words[index + 1] == "POLYGON":
                layer = words[index + 2]
                end = index + 3
                while end < len(words) and words[end] not in ("+", ";", "NEW"):
                    end += 1
                corners = points_of(words[index + 3:end])
                xs, ys = [x for x, _y in corners], [y for _x, y in corners]
                keep(net, layer, (min(xs), min(ys), max(xs), max(ys)))
                index = end
            elif words[index] == "+" and words[index + 1] == "VIA":
                name = words[index + 2]
                index += 3
                orient = "N"
                if words[index] in ORIENT_WORDS:
                    orient = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    place_via(net, name, points_of(words[index:index + 4])[0], orient)
                    index += 4
            elif words[index] == "+":
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    index += 1
            else:
                raise InputError("special net %s: %s not understood" % (net, " ".join(words[index:index + 6])))
    return found


ORIENT_WORDS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def read_path(words, index, net, keep, place_via):
    """One path of special wiring from its layer on; returns the index after it."""
    layer = words[index]
    width = int(words[index + 1])
    index += 2
    while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
        index += 3
    previous = None
    while index < len(words) and words[index] not in ("+", ";", "NEW"):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            fields = words[index + 1:end]
            x = previous[0] if fields[0] == "*" else int(fields[0])
            y = previous[1] if fields[1] == "*" else int(fields[1])
            extension = int(fields[2]) if len(fields) > 2 else 0
            if previous is not None and width > 0:
                keep(net, layer, wire_box(previous, (x, y), width, extension, net))
            previous = (x, y)
            index = end + 1
        elif word == "MASK":
            index += 2
        elif previous is None:
            raise InputError("special net %s: via %s before any point" % (net, word))
        else:
            orient = "N"
            index += 1
            if index < len(words) and words[index] in ORIENT_WORDS:
                orient = words[index]
                index += 1
            if index < len(words) and words[index] == "DO":
                raise InputError("special net %s: via arrays (DO ... BY) are not read" % net)
            place_via(net, word, previous, orient)
    return index


def wire_box(start, end, width, extension, net):
    """Special wires end flush at their points unless a point gives an extension."""
    half = width / 2
    if start[1] == end[1]:
        return (min(start[0], end[0]) - extension, start[1] - half, max(start[0], end[0]) + extension, start[1] + half)
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]) - extension, start[0] + half, max(start[1], end[1]) + extension)
    raise InputError("special net %s: diagonal wire from %s to %s" % (net, start, end))


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, rects):
    """Whether the union of rectangles covers a box."""
    inside = [rect for rect in rects if boxes_overlap(rect, box)]
    xs = sorted({box[0], box[2]} | {min(max(v, box[0]), box[2]) for rect in inside for v in (rect[0], rect[2])})
    ys = sorted({box[1], box[3]} | {min(max(v, box[1]), box[3]) for rect in inside for v in (rect[1], rect[3])})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in inside):
                return False
    return True


def inside_die(box, die):
    """Whether a box lies inside the rectilinear die, slab by slab across x."""
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    edges = [(die[index], die[(index + 1) % len(die)]) for index in range(len(die))]
    xs = sorted({x for x, _y in die} | {box[0], box[2]})
    for x1, x2 in zip(xs, xs[1:]):
        if x2 <= box[0] or x1 >= box[2]:
            continue
        middle = (x1 + x2) / 2
        crossings = sorted(a[1] for a, b in edges if a[1] == b[1] and min(a[0], b[0]) < middle < max(a[0], b[0]))
        if not any(low <= box[1] and box[3] <= high for low, high in zip(crossings[0::2], crossings[1::2])):
            return False
    return True


class TrunkPlan:
    def __init__(self, tile):
        args = tile.args
        self.sites, self.corridors = read_trunk_plan(args.trunk_plan)
        self.cells = trunk_cells(args.settings, tile.settings)
        settings = tile.settings
        self.pitch = number(settings, "trunk_site_pitch")
        self.margin = number(settings, "trunk_site_margin")
        self.columns = int(number(settings, "trunk_site_columns"))
        narrow = tcl_list(settings.get("trunk_narrow_sites", ""))
        self.narrow = {anchor_name(anchor): int(count) for anchor, count in zip(narrow[0::2], narrow[1::2])}
        self.row_height = number(settings, "row_height")
        self.core_inset = number(settings, "core_inset")
        runs = tcl_list(setting(settings, "trunk_runs"))
        if not runs or len(runs) % 4:
            raise InputError("trunk_runs holds %d words, not groups of name, start, end and layer" % len(runs))
        self.runs = {name: layer for name, layer in zip(runs[0::4], runs[3::4])}
        self.corridor_width = number(settings, "trunk_corridor_width")
        low, high = setting(settings, "trunk_layers").split("-")
        self.layers = [layer for layer in tile.routing if layer_index(low) <= layer_index(layer) <= layer_index(high)]


def trunk_plan(tile):
    if not hasattr(tile, "trunk"):
        try:
            tile.trunk = TrunkPlan(tile)
        except (OSError, InputError, ValueError, IndexError, KeyError) as error:
            tile.trunk = InputError(str(error))
    if isinstance(tile.trunk, Exception):
        raise tile.trunk
    return tile.trunk


def check_trunk_plan(tile):
    trunk = trunk_plan(tile)
    problems = []
    named = defaultdict(list)
    for site in trunk.sites:
        for cell in site["cells"]:
            named[cell].append(site["line"])
    for cell, lines in sorted(named.items()):
        if len(lines) > 1:
            problems.append("%s stands in %d sites (lines %s)" % (cell, len(lines), ", ".join(map(str, lines))))
        if cell not in trunk.cells:
            problems.append("%s (line %d) is no trunk cell of the settings" % (cell, lines[0]))
    missing = sorted(set(trunk.cells) - set(named))
    if missing:
        problems.append("%d trunk cells have no site: %s" % (len(missing), ", ".join(missing)))

    # one site for each anchor, sized for its cells
    anchors = defaultdict(list)
    for cell, anchor in trunk.cells.items():
        anchors[anchor].append(cell)
    for site in trunk.sites:
        where = "site of %s (line %d)" % (",".join(site["cells"]), site["line"])
        found = {trunk.cells[cell] for cell in site["cells"] if cell in trunk.cells}
        if len(found) > 1:
            problems.append("%s mixes the anchors %s" % (where, ", ".join("{%s}" % a for a in sorted(found))))
            continue
        if not found:
            continue
        anchor = found.pop()
        if sorted(site["cells"]) != sorted(anchors[anchor]):
            problems.append("%s, the settings put %s at anchor {%s}" % (
                where, ",".join(sorted(anchors[anchor])), anchor))
        count = len(site["cells"])
        columns = min(count, trunk.narrow.get(anchor, trunk.columns))
        rows = -(-count // columns)
        x1, y1, x2, y2 = site["box"]
        width, height = columns * trunk.pitch + 2 * trunk.margin, rows * trunk.row_height
        if abs(x2 - x1 - width) > 2e-3 or abs(y2 - y1 - height) > 2e-3:
            problems.append("%s is %.3f x %.3f um, %d cells in %d columns need %.3f x %.3f" % (
                where, x2 - x1, y2 - y1, count, columns, width, height))
        if not on_grid(y1 - trunk.core_inset, trunk.row_height):
            problems.append("%s starts at y = %.3f, off the %.3f um rows" % (where, y1, trunk.row_height))
    if len(trunk.sites) != len(anchors):
        problems.append("%d sites in the plan for the settings' %d anchors" % (len(trunk.sites), len(anchors)))
    summary = "%d sites for %d cells in %s, the settings give %d anchors and %d cells (trunk_nodes and trunk_taps)" % (
        len(trunk.sites), len(named), tile.args.trunk_plan, len(anchors), len(trunk.cells))
    return summary, problems


def check_trunk_sites(tile):
    trunk = trunk_plan(tile)
    design = tile.design
    units = tile.units
    hard, soft = [], []
    for words in design["blockages"]:
        if words[1] != "PLACEMENT":
            continue
        rects = []
        for index, word in enumerate(words):
            if word == "RECT":
                corners = points_of(words[index + 1:index + 9])
                rects.append(corners[0] + corners[1])
            elif word == "POLYGON":
                raise InputError("placement blockage polygons are not read: %s" % " ".join(words[:12]))
        if not rects:
            raise InputError("placement blockage not understood: %s" % " ".join(words[:12]))
        (soft if "SOFT" in words or "PARTIAL" in words else hard).extend(rects)

    boxes = []
    unsized = defaultdict(int)
    for name, entry in design["components"].items():
        if entry["location"] is None:
            continue
        if entry["master"] not in tile.sizes:
            unsized[entry["master"]] += 1
            continue
        width, height = (round(value * units) for value in tile.sizes[entry["master"]])
        if entry["orient"] in SWAPPED:
            width, height = height, width
        x, y = entry["location"]
        boxes.append((name, entry["master"], (x, y, x + width, y + height)))
    problems = []
    if unsized:
        problems.append("no LEF gives the size of %s (%d components), so they could not be checked" % (
            ", ".join(sorted(unsized)[:5]), sum(unsized.values())))

    clear = 0
    for site in trunk.sites:
        box = tuple(round(value * units) for value in site["box"])
        where = "site of %s at (%.3f, %.3f) to (%.3f, %.3f)" % (",".join(site["cells"]), *site["box"])
        faults = len(problems)
        if not covered(box, hard):
            partial = covered(box, hard + soft)
            problems.append("%s has %s" % (where, "only a soft or partial placement blockage" if partial
                                             else "no placement blockage over all of it"))
        if not inside_die(box, design["die"]):
            problems.append("%s lies outside the die" % where)
        for name, master, other in boxes:
            if name not in site["cells"] and boxes_overlap(box, other):
                problems.append("%s holds %s (%s) at (%.3f, %.3f)" % (
                    where, flat(name), master, tile.um(other[0]), tile.um(other[1])))
        clear += len(problems) == faults
    summary = "%d of %d sites under a placement blockage and free of the %d placed components" % (
        clear, len(trunk.sites), len(boxes))
    return summary, problems


def check_trunk_corridors(tile):
    trunk = trunk_plan(tile)
    design = tile.design
    units = tile.units
    problems = []
    if not design["special"]:
        problems.append("the DEF has no special nets, so the corridors cannot be held against the grid")
    shapes = special_shapes(design, read_lef_vias(tile.args.lef), set(trunk.layers))
    named = defaultdict(int)
    clear = 0
    for corridor in trunk.corridors:
        name, layer = corridor["name"], corridor["layer"]
        named[name] += 1
        box = tuple(round(value * units) for value in corridor["box"])
        where = "corridor %s on %s (line %d)" % (name, layer, corridor["line"])
        faults = len(problems)
        if layer not in trunk.layers:
            problems.append("%s is off the trunk layers %s" % (where, "/".join(trunk.layers)))
        if name in trunk.runs and trunk.runs[name] != layer:
            problems.append("%s, trunk_runs gives %s" % (where, trunk.runs[name]))
        across = min(corridor["box"][2] - corridor["box"][0], corridor["box"][3] - corridor["box"][1])
        if abs(across - trunk.corridor_width) > 2e-3:
            problems.append("%s is %.3f um across, trunk_corridor_width %.3f" % (where, across, trunk.corridor_width))
        if not inside_die(box, design["die"]):
            problems.append("%s leaves the die" % where)
        hits = [(net, other) for net, other_layer, other in shapes
                if other_layer == layer and boxes_overlap(box, other)]
        for net, other in hits[:3]:
            problems.append("%s is crossed by %s at (%.3f, %.3f) to (%.3f, %.3f)" % (
                where, net, *(tile.um(value) for value in other)))
        if len(hits) > 3:
            problems.append("%s is crossed by %d more %s shapes" % (where, len(hits) - 3, layer))
        clear += len(problems) == faults
    for name in sorted(set(trunk.runs) | set(named)):
        if name not in trunk.runs:
            problems.append("corridor %s is no run of trunk_runs" % name)
        elif named[name] != 1:
            problems.append("run %s has %d corridors" % (name, named[name]))
    summary = "%d of %d corridors on %s inside the die and clear of %d special shapes on those layers" % (
        clear, len(trunk.corridors), "/".join(trunk.layers), len(shapes))
    return summary, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the tile")
    parser.add_argument("--settings", required=True, help="tile layout settings")
    parser.add_argument("--walker-settings", required=True, help="walker layout settings")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="technology, cell and walker LEFs")
    parser.add_argument("--chains", required=True, help="the top's chain list from placement")
    parser.add_argument("--walker-chains", required=True, help="the walker's chain list")
    parser.add_argument("--orient", default="R0", help="orientation of every walker slot")
    parser.add_argument("--trunk-plan", required=True, help="clock trunk sites and corridors from the floorplan")
    parser.add_argument("--spares", help="the flow's spare cell settings, whose prefix marks flops that stay off the chains")
    args = parser.parse_args()

    try:
        tile = Tile(args)
    except (OSError, InputError, ValueError, IndexError, KeyError) as error:
        print("FAIL read: %s" % error)
        print("FLOORPLAN FAIL: inputs unreadable")
        return 1

    failed = 0
    for item, check in zip(ITEMS, (check_outline, check_channels, check_pins, check_walkers,
                                   check_layers, check_scan, check_trunk_plan, check_trunk_sites,
                                   check_trunk_corridors)):
        try:
            summary, problems = check(tile)
        except (OSError, InputError, ValueError, IndexError, KeyError) as error:
            summary, problems = "could not be checked", [str(error)]
        if problems:
            failed += 1
            print("FAIL %s: %s" % (item, summary))
            for problem in problems[:12]:
                print("     %s" % problem)
            if len(problems) > 12:
                print("     and %d more" % (len(problems) - 12))
        else:
            print("PASS %s: %s" % (item, summary))

    if failed:
        print("FLOORPLAN FAIL: %d of %d items" % (failed, len(ITEMS)))
        return 1
    print("FLOORPLAN PASS: %d items" % len(ITEMS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
