#!/usr/bin/env python3
"""Cells and routing tracks of every segment of the tile's channels and margins, release 1.1 outline."""

import argparse
import math
import os
import re
import sys

ROW = 0.27
HALO = 0.27
INSET = 1.08
GRID_X, GRID_Y = 0.432, 0.27
HUB_WIDTH = 25.0
DENSITY_MAX = 0.60

# power grid
RAIL_TRACKS = 1
STRAP_PITCH, STRAP_WIDTH, STRAP_SPACING = 5.4, 0.162, 0.144
CUT_PITCH, CUT, ENCLOSURE = 0.078, 0.032, 0.011
STACK_ROWS, WALKER_STACK_ROWS = 5, 7
WALKER_GROUP_STRAPS = 4
WALKER_PAIR_DISTANCES = (18, 34, 50)

# Repeaters. The flow's repair spaced the bus stages at a median of 73 um on
# M6 and 97 um on M7 in run K, with cells of 0.076 um2 on average. Stages
# planned across a walker, where no cell can stand, take run K's long-stage
# drivers of 0.176 um2.
SPACING = {"M6": 73.0, "M7": 97.0}
REPAIR_AREA = 0.0763
PLANNED_AREA = 0.176

# run K's clock leaf, hold and output cells per channel flop, and its mean clock gate
OTHER_PER_FLOP = 0.0865
GATE_AREA = 0.618

# run K's hub, and the repeaters of its old broadcasts that the copies replace
HUB_AREA_K = 3919.0
HUB_FLOPS_K = 6871
HUB_GATES_K = 50
HUB_BROADCAST_REPEATERS_K = 1286

# run K's longest bus stages, 153 to 183 um at 81 to 96 ps
LONGEST_STAGE_K = 183.0

RESULT_STAGE = 1011
RESULT_WIRES = 210
COMMAND_STAGE = 333
COMMAND_PINS = 322
COMMAND_WIRES = 340
COMMAND_STRETCH = 96.0
SOUTH_PINS = 123

COPY_GROUPS = ("rs_data", "rs_ctx", "rs_err", "cmd_data")
TEST_GROUPS = ("clk", "scan_in", "scan_out", "scan_en")
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def fail(message):
    print("FAIL: %s" % message)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    return open(path).read()


def read_tech(path):
    layers = {}
    for name, body in re.findall(r"^LAYER (M[2-7])\s*\n(.*?)^END \1", read(path), re.S | re.M):
        fields = [re.search(pattern, body, re.M) for pattern in
                  (r"DIRECTION (\w+)", r"^\s*PITCH ([\d. ]+);", r"^\s*WIDTH ([\d.]+)", r"^\s*SPACING ([\d.]+)")]
        if not all(fields):
            fail("layer %s in %s lacks its direction, pitch, width or spacing" % (name, path))
        direction, pitch, width, spacing = (field.group(1) for field in fields)
        pitch = [float(value) for value in pitch.split()]
        layers[name] = {"pitch": pitch[-1] if direction == "HORIZONTAL" else pitch[0],
                        "width": float(width), "spacing": float(spacing)}
    for name in HORIZONTAL + VERTICAL:
        if name not in layers:
            fail("no routing layer %s in %s" % (name, path))
    return layers


def cell_area(text, name):
    found = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(name), text, re.S)
    if not found:
        fail("no macro %s in the cell LEF" % name)
    return float(found.group(1)) * float(found.group(2))


def read_walker(path):
    text = read(path)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    if not size:
        fail("no SIZE in %s" % path)
    width, height = float(size.group(1)), float(size.group(2))
    walker = {"width": width, "height": height, "copy": [], "own": [], "test": [], "supply": []}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.S | re.M):
        rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)]
        if not rects:
            fail("pin %s of %s has no shape" % (name, path))
        if re.search(r"USE (POWER|GROUND)", body):
            walker["supply"] += [rect[2] - rect[0] for rect in rects]
            continue
        if abs(rects[0][3] - height) > 1e-6:
            fail("signal pin %s is not on the north edge" % name)
        if name == "clk":
            walker["clock"] = (rects[0][0] + rects[0][2]) / 2
        group = name.split("[")[0]
        kind = "copy" if group in COPY_GROUPS else "test" if group in TEST_GROUPS else "own"
        walker[kind].append((rects[0][0] + rects[0][2]) / 2)
    if not walker["copy"] or not walker["own"] or not walker["supply"]:
        fail("%s lacks copy, port or supply pins" % path)
    return walker


def closed(layer, extent):
    """Tracks of a layer that a shape of the given extent across them closes."""
    return (extent + layer["width"] + 2 * layer["spacing"]) / layer["pitch"]


def stack_pad(rows):
    return (rows - 1) * CUT_PITCH + CUT + 2 * ENCLOSURE


class Segment:
    def __init__(self, name, kind, length, width, rows, facing=None, stacked=True):
        self.name = name
        self.kind = kind
        self.length = length
        self.width = width
        self.rows = rows
        self.facing = facing
        self.stacked = stacked
        self.pins = 0
        self.flops = 0
        self.gates = 0
        self.repeaters = 0.0
        self.repeater_area = 0.0
        self.along = 0.0
        self.crossing = 0.0
        self.across = {}
        self.along_fixed = {}
        self.bands = []

    def add_across(self, layer, bits):
        self.across[layer] = self.across.get(layer, 0.0) + bits


class Tile:
    def __init__(self, gaps_x, gaps_y, walker, tech, cells):
        self.walker = walker
        self.tech = tech
        self.cells = cells
        width, height = walker["width"], walker["height"]
        self.column_x = [sum(gaps_x[:column + 1]) + column * width for column in range(3)]
        self.row_y = [sum(gaps_y[:row + 1]) + row * height for row in range(3)]
        self.die_x = sum(gaps_x) + 3 * width
        self.die_y = sum(gaps_y) + 3 * height
        self.notch_x = self.column_x[2] + math.floor(HUB_WIDTH / GRID_X + 1e-9) * GRID_X
        self.notch_y = self.row_y[2] + math.floor(HUB_WIDTH / GRID_Y + 1e-9) * GRID_Y
        self.gaps_x, self.gaps_y = gaps_x, gaps_y

        # grid closures
        pad, walker_pad = stack_pad(STACK_ROWS), stack_pad(WALKER_STACK_ROWS)
        strap_pad = STRAP_WIDTH + 2 * ENCLOSURE
        m3 = tech["M3"]
        self.strap_tracks = 2 * math.ceil((STRAP_WIDTH + m3["spacing"] + m3["width"]) / m3["pitch"])
        self.pair_closes = {"M4": 2 * closed(tech["M4"], pad), "M6": 2 * closed(tech["M6"], pad)}
        self.stack_closes = {"M5": closed(tech["M5"], strap_pad), "M7": closed(tech["M7"], strap_pad)}
        walker_straps = WALKER_GROUP_STRAPS + 4 * len(WALKER_PAIR_DISTANCES)
        self.walker_m6_closed = walker_straps * closed(tech["M6"], walker_pad)
        self.walker_m7_closed = sum(closed(tech["M7"], strap + 2 * ENCLOSURE) for strap in walker["supply"])
        self.walker_m4_crossing = walker_straps * closed(tech["M4"], pad)
        self.over = {"M6": self.tracks(height, "M6") - self.walker_m6_closed,
                     "M7": self.tracks(width, "M7") - self.walker_m7_closed}

        self.segments = {}
        self.layout()
        self.hub_flops = HUB_FLOPS_K
        self.hub_gates = HUB_GATES_K
        self.hub_area = HUB_AREA_K
        self.hub_repeaters = 0.0
        self.over_use = {}
        self.exits = {}
        self.stages = []

    def tracks(self, length, layer):
        return length / self.tech[layer]["pitch"]

    def add(self, *arguments, **options):
        segment = Segment(*arguments, **options)
        self.segments[segment.name] = segment
        return segment

    def layout(self):
        width, height = self.walker["width"], self.walker["height"]
        west, south = self.gaps_x[0] - INSET, self.gaps_y[0] - INSET
        v1, v2, east = self.gaps_x[1], self.gaps_x[2], self.gaps_x[3] - INSET
        channels = {"A": self.gaps_y[1], "B": self.gaps_y[2], "C": self.gaps_y[3]}
        inner = {"A": 2 * HALO, "B": 2 * HALO, "C": HALO + INSET}
        routed = {"A": channels["A"], "B": channels["B"], "C": channels["C"] - INSET}
        facing = {"A": (0, 1, 2), "B": (3, 4, 5), "C": (6, 7)}

        # channel segments, the west one with the margin's corner
        for channel, walkers in facing.items():
            rows = round((channels[channel] - inner[channel]) / ROW)
            for column, index in enumerate(walkers):
                length = width + (west if column == 0 else 0)
                segment = self.add("%s%d" % (channel, column), "h", length, routed[channel], rows, facing=index)
                segment.pins = len(self.walker["copy"]) + len(self.walker["own"]) + len(self.walker["test"])

        # vertical channels beside each row, and their crossings
        for name, gap, rows_of in (("V1", v1, (0, 1, 2)), ("V2", v2, (0, 1))):
            for row in rows_of:
                self.add("%s-%d" % (name, row), "v", height, gap, round(height / ROW), stacked=True)
        for name, gap, channels_of in (("X1", v1, "ABC"), ("X2", v2, "AB")):
            for channel in channels_of:
                self.add(name + channel, "x", gap, routed[channel], round(routed[channel] / ROW))

        # margins
        for row in range(3):
            self.add("west-%d" % row, "v", height, west, round(height / ROW))
        self.add("south-0", "h", width + west, south, round(south / ROW))
        self.add("south-1", "h", width + v1, south, round(south / ROW))
        self.add("south-2", "h", width + v2 + east, south, round(south / ROW))
        for row in range(2):
            self.add("east-%d" % row, "v", height, max(east, 0.0), round(height / ROW) if east > 0 else 0)

    # capacity by layer: tracks along the segment, then tracks across it
    def capacity(self, segment):
        layers = {}
        along, across = (HORIZONTAL, VERTICAL) if segment.kind in ("h", "x") else (VERTICAL, HORIZONTAL)
        straps = segment.length / STRAP_PITCH if segment.kind in ("h", "x") else segment.width / STRAP_PITCH
        for layer in along:
            if layer == "M2":
                value = (ROW / self.tech["M2"]["pitch"] - RAIL_TRACKS - 0.5) * segment.width / ROW
            else:
                value = self.tracks(segment.width, layer)
            if segment.kind in ("h", "x") and layer in self.pair_closes and segment.stacked:
                value -= self.pair_closes[layer]
            if segment.kind == "v" and layer == "M3":
                value -= straps * self.strap_tracks
            if segment.kind == "v" and layer in self.stack_closes:
                value -= 2 * straps * self.stack_closes[layer]
            layers[layer] = max(value, 0.0)
        for layer in across:
            if segment.kind == "x":
                value = self.tracks(segment.length, layer) if layer in VERTICAL else 0.0
            elif layer == "M2":
                value = (ROW / self.tech["M2"]["pitch"] - RAIL_TRACKS - 0.5) * segment.length / ROW
            else:
                value = self.tracks(segment.length, layer)
            if segment.kind in ("h", "x") and layer == "M3":
                value -= straps * self.strap_tracks
            if segment.kind in ("h", "x") and layer in self.stack_closes:
                value -= 2 * straps * self.stack_closes[layer]
            if segment.kind == "v" and layer == "M6":
                value -= self.walker_m6_closed
            if segment.kind == "v" and layer == "M4":
                value -= self.walker_m4_crossing
            layers[layer] = max(value, 0.0) if segment.width > 0 else 0.0
        if segment.width <= 0:
            layers = {layer: 0.0 for layer in layers}
        return along, across, layers

    # a bus run along a segment: one track a bit, repeaters at the measured spacing
    def run(self, name, bits, length, vertical=False):
        segment = self.segments[name]
        if vertical:
            segment.crossing += bits
            return
        segment.along += bits
        layer = "M6" if segment.kind == "h" else "M7"
        count = bits * length / SPACING[layer] if segment.kind != "x" else 0.0
        segment.repeaters += count
        segment.repeater_area += count * REPAIR_AREA

    def cross(self, name, layer, bits):
        self.segments[name].add_across(layer, bits)

    # One planned repeater a bit, standing in the rows where its bus passes.
    # Each of its pins takes a stack down from the bus layer, which holds
    # one M5 track along a vertical gap over a row and one M4 track across it.
    def repeat(self, name, bits, band, stacks=2):
        segment = self.segments[name]
        segment.repeaters += bits
        segment.repeater_area += bits * PLANNED_AREA
        segment.bands.append((bits * PLANNED_AREA, band))
        rows = max(round(band / ROW), 1)
        segment.along_fixed["M5"] = segment.along_fixed.get("M5", 0.0) + stacks * bits / rows
        segment.add_across("M4", stacks * bits)

    def over_walker(self, walker, layer, bits):
        key = (walker, layer)
        self.over_use[key] = self.over_use.get(key, 0.0) + bits

    def exit(self, name, bits):
        self.exits[name] = self.exits.get(name, 0.0) + bits

    def stage(self, route, start, end, m6, m7, sinks):
        self.stages.append((route, start, end, m6, m7, sinks))


def plan(tile, over_row_1=False):
    width, height = tile.walker["width"], tile.walker["height"]
    gaps_x, gaps_y = tile.gaps_x, tile.gaps_y
    copy, own = len(tile.walker["copy"]), len(tile.walker["own"])
    test = len(tile.walker["test"])
    scan = test - 2
    own_west = sum(tile.walker["own"]) / own
    own_east = width - own_west
    test_west = sum(tile.walker["test"]) / test
    pin_near, pin_far = min(tile.walker["copy"]), max(tile.walker["copy"])
    v1 = tile.column_x[0] + width + gaps_x[1] / 2
    v2 = tile.column_x[1] + width + gaps_x[2] / 2
    band_x = (tile.column_x[2] + tile.notch_x) / 2
    band_y = (tile.row_y[2] + tile.notch_y) / 2
    trunk_a = height / 2

    # port banks, the result FIFO and merge, the command input register
    for segment in tile.segments.values():
        if segment.facing is not None:
            segment.flops += own
            segment.gates += 2
    tile.segments["A0"].flops += RESULT_STAGE
    tile.segments["A0"].gates += 5
    tile.segments["west-2"].flops += COMMAND_STAGE
    tile.segments["west-2"].gates += 1
    tile.segments["west-2"].repeaters += COMMAND_PINS
    tile.segments["west-2"].repeater_area += COMMAND_PINS * REPAIR_AREA

    # pin access of each facing row: every pin holds its own M5 track
    for name, segment in tile.segments.items():
        if segment.facing is not None:
            segment.add_across("M5", segment.pins)

    # two copies in the hub, each bit with a driver for its first stage over a walker
    tile.hub_flops += 2 * copy
    tile.hub_gates += 4
    tile.hub_area += (2 * copy * (tile.cells["flop"] + OTHER_PER_FLOP + PLANNED_AREA) + 4 * GATE_AREA
                      - HUB_BROADCAST_REPEATERS_K * REPAIR_AREA)
    tile.hub_repeaters += 2 * copy

    # Copy A comes down on M7 over W5 to W2's pins and turns west on M6 in
    # the south half of row 1, so that its drops to W1 and W0 stay shorter
    # than an M7 stage.
    tile.run("B2", copy, 0, vertical=True)
    tile.over_walker(5, "M7", copy)
    tile.over_walker(5, "M6", copy)
    tile.run("A2", copy, 0, vertical=True)
    tile.cross("V2-1", "M6", copy)
    tile.repeat("V2-1", copy, trunk_a)
    tile.over_walker(4, "M6", copy)
    tile.over_walker(4, "M7", copy)
    tile.run("A1", copy, 0, vertical=True)
    tile.cross("V1-1", "M6", copy)
    tile.repeat("V1-1", copy, trunk_a)
    tile.over_walker(3, "M6", copy)
    tile.over_walker(3, "M7", copy)
    tile.run("A0", copy, 0, vertical=True)
    tile.exit("M7 over W5's north edge", copy)
    drop_a = trunk_a + gaps_y[1]
    hub_down = band_y - (tile.row_y[1] + height)
    tile.stage("copy A", "hub", "W2's pins", 0, band_y - (tile.row_y[0] + height), 1)
    tile.stage("copy A", "hub", "V2-1", tile.column_x[2] + pin_far - v2, hub_down + height, 1)
    tile.stage("copy A", "V2-1", "V1-1 and W1's pins", v2 - (tile.column_x[1] + pin_near), drop_a, 2)
    tile.stage("copy A", "V1-1", "W0's pins", v1 - (tile.column_x[0] + pin_near), drop_a, 1)

    # Copy B feeds W5 from the band and runs one trunk on M6 over row 2,
    # dropping at each pin's x to W4 and W7 and past V1 to W3 and W6.
    tile.run("B2", copy, 0, vertical=True)
    tile.cross("V1-2", "M6", copy)
    tile.repeat("V1-2", copy, height)
    for walker, below, above in ((7, "B1", "C1"), (6, "B0", "C0")):
        tile.over_walker(walker, "M6", copy)
        tile.over_walker(walker, "M7", copy)
        tile.run(below, copy, 0, vertical=True)
        tile.run(above, copy, 0, vertical=True)
    tile.exit("M6 over W7's east edge", copy)
    drop_b = height + gaps_y[2]
    tile.stage("copy B", "hub", "V1-2, W7's and W4's pins", band_x - (tile.column_x[1] + pin_near), drop_b, 3)
    tile.stage("copy B", "V1-2", "W6's and W3's pins", v1 - (tile.column_x[0] + pin_near), drop_b, 2)

    # command link on M6 over row 2, clear of the walkers' middle straps
    tile.segments["west-2"].add_across("M6", COMMAND_WIRES)
    tile.repeat("west-2", COMMAND_WIRES, COMMAND_STRETCH, stacks=1)
    tile.over_walker(6, "M6", COMMAND_WIRES)
    tile.cross("V1-2", "M6", COMMAND_WIRES)
    tile.repeat("V1-2", COMMAND_WIRES, COMMAND_STRETCH)
    tile.over_walker(7, "M6", COMMAND_WIRES)
    tile.exit("M6 over W7's east edge", COMMAND_WIRES)
    tile.stage("command link", "west margin", "V1-2", v1 - gaps_x[0] / 2, 0, 1)
    tile.stage("command link", "V1-2", "the hub's band", band_x - v1, 0, 1)

    if over_row_1:
        # The result bus and the banks of W0 and W1 join copy A over row 1,
        # the results dropping over W3's south edge at the FIFO.
        joined = RESULT_WIRES + 2 * own
        tile.run("B2", joined, 0, vertical=True)
        tile.over_walker(5, "M7", joined)
        tile.over_walker(5, "M6", joined)
        tile.cross("V2-1", "M6", joined)
        tile.repeat("V2-1", joined, trunk_a)
        tile.over_walker(4, "M6", joined)
        tile.over_walker(4, "M7", own)
        tile.run("A1", own, 0, vertical=True)
        tile.cross("V1-1", "M6", joined - own)
        tile.repeat("V1-1", joined - own, trunk_a)
        tile.over_walker(3, "M6", joined - own)
        tile.over_walker(3, "M7", joined - own)
        tile.run("A0", joined - own, 0, vertical=True)
        tile.run("A0", RESULT_WIRES, 0)
        tile.exit("M7 over W5's north edge", joined)
        tile.exit("X2B north side (V2 into the hub)", SOUTH_PINS + 5 * scan)
    else:
        # results from the hub down V2 and west along channel A to the FIFO
        tile.run("X2B", RESULT_WIRES, 0, vertical=True)
        tile.run("V2-1", RESULT_WIRES, height)
        tile.run("X2A", RESULT_WIRES, 0, vertical=True)
        tile.run("X2A", RESULT_WIRES, 0)
        tile.run("A1", RESULT_WIRES, width)
        tile.run("X1A", RESULT_WIRES, 0)
        tile.run("A0", RESULT_WIRES, width)

        # port banks of W0 and W1 east along channel A and up V2
        tile.run("A0", own, own_east)
        tile.run("X1A", own, 0)
        tile.run("A1", own, width)
        tile.run("A1", own, own_east)
        tile.run("X2A", 2 * own, 0)
        tile.run("X2A", 2 * own, 0, vertical=True)
        tile.run("V2-1", 2 * own, height)
        tile.run("X2B", 2 * own, 0, vertical=True)
        tile.exit("X2B north side (V2 into the hub)", SOUTH_PINS + 5 * scan + RESULT_WIRES + 2 * own)

    # W2's bank straight up on M7 over W5 into the band
    tile.run("A2", own, 0, vertical=True)
    tile.over_walker(5, "M7", own)
    tile.run("B2", own, 0, vertical=True)
    tile.exit("M7 over W5's north edge", own)

    # port banks of W3 and W4 east along channel B into the band, W5's straight up
    tile.run("B0", own, own_east)
    tile.run("X1B", own, 0)
    tile.run("B1", own, width)
    tile.run("B1", own, own_east)
    tile.run("X2B", 2 * own, 0)
    tile.run("B2", 2 * own, 0)
    tile.run("B2", 2 * own, 0, vertical=True)
    tile.run("B2", own, 0, vertical=True)

    # port banks of W6 and W7 east along channel C into the band
    tile.run("C0", own, own_east)
    tile.run("X1C", own, 0)
    tile.run("C1", own, width)
    tile.run("C1", own, own_east)
    tile.exit("channel C into the band (C1 east end)", 2 * own)

    # south pins and the walkers' scan and clock wires, up V2 and along each channel
    tile.run("V2-0", SOUTH_PINS + 8 * scan, height)
    tile.run("X2A", SOUTH_PINS + 8 * scan, 0, vertical=True)
    tile.run("V2-1", SOUTH_PINS + 5 * scan, height)
    tile.run("X2B", SOUTH_PINS + 5 * scan, 0, vertical=True)
    tile.cross("south-2", "M5", SOUTH_PINS + 8 * scan)
    for segments, bits, length in ((("A2",), test, test_west), (("A1",), 2 * test, width), (("X1A",), test, 0),
                                   (("A0",), test, width - test_west), (("B2",), test, test_west),
                                   (("B1",), 2 * test, width), (("X1B",), test, 0), (("B0",), test, width - test_west),
                                   (("C1",), 2 * test, width), (("X1C",), test, 0), (("C0",), test, width - test_west)):
        for name in segments:
            tile.run(name, bits, length)
    tile.run("X2A", 3 * test, 0)
    tile.run("X2B", 3 * test, 0)
    tile.exit("channel C into the band (C1 east end)", 2 * test)


# Clock trunk. Its wires run at double width and spacing on M6 and M7, which
# count as three tracks a wire.
TRUNK_TRACKS = 3
TRUNK_LAYER = {"h": "M6", "v": "M7"}
STEP = 0.05


def read_trunk(path):
    from check_floorplan import read_settings, tcl_list
    from check_tile_floorplan import InputError, anchor_name, words_of

    read(path)
    settings = read_settings(path)
    try:
        nodes = words_of(path, settings, "trunk_nodes")
        taps = words_of(path, settings, "trunk_taps")
        levels = tcl_list(settings["trunk_levels"])
        runs = tcl_list(settings["trunk_runs"])
        match = float(settings["trunk_match_um"])
    except (InputError, KeyError, ValueError) as error:
        fail("%s: the trunk settings are incomplete (%s)" % (path, error))
    if len(nodes) % 4 or len(taps) % 4 or len(levels) % 2 or len(runs) % 4:
        fail("%s: trunk_nodes, trunk_taps, trunk_levels or trunk_runs is not in whole groups" % path)
    anchors = {}
    drivers = []
    for name, driver, anchor, _cell in zip(nodes[0::4], nodes[1::4], nodes[2::4], nodes[3::4]):
        anchors[name] = anchor_name(anchor)
        if driver != '""':
            drivers.append((driver, name))
    for name, driver, anchor, _cell in zip(taps[0::4], taps[1::4], taps[2::4], taps[3::4]):
        anchors["tap_" + name] = anchor_name(anchor)
        drivers.append((driver, "tap_" + name))
    level_of = {driver: level for level, members in zip(levels[0::2], levels[1::2]) for driver in members.split()}
    return {"anchors": anchors, "drivers": drivers, "level_of": level_of, "match": match,
            "runs": [(name, anchor_name(start), anchor_name(end), layer)
                     for name, start, end, layer in zip(runs[0::4], runs[1::4], runs[2::4], runs[3::4])]}


def region(tile, x, y):
    """Segment, walker or hub under a point."""
    width, height = tile.walker["width"], tile.walker["height"]

    def place(value, origins, size, gaps, outside):
        if value < origins[0]:
            return outside[0]
        for index, origin in enumerate(origins):
            if value < origin + size:
                return index
            if index + 1 < len(origins) and value < origins[index + 1]:
                return gaps[index]
        return outside[1]

    column = place(x, tile.column_x, width, ("V1", "V2"), ("west", "east"))
    row = place(y, tile.row_y, height, ("A", "B"), ("south", "C"))
    if row == "south":
        return {"west": "south-0", "V1": "south-1", "V2": "south-2", "east": "south-2"}.get(column, "south-%s" % column)
    if isinstance(row, int):
        if isinstance(column, int):
            return "hub" if (column, row) == (2, 2) else "W%d" % (3 * row + column)
        if column in ("V1", "V2"):
            return "hub" if (column, row) == ("V2", 2) else "%s-%d" % (column, row)
        return "hub" if row == 2 and column == "east" else "%s-%d" % (column, row)
    if row == "C" and column in (2, "V2", "east"):
        return "hub"
    if column in ("V1", "V2"):
        return "X%s%s" % (column[1], row)
    return "%s%d" % (row, {"west": 0, "east": 2}.get(column, column))


def cell_name(name):
    return "ctap_" + name[4:] if name.startswith("tap_") else "ctrunk_" + name


class Trunk:
    def __init__(self, tile, settings_path):
        self.spec = read_trunk(settings_path)
        clock = tile.walker.get("clock")
        if clock is None:
            fail("the walker's abstract has no clk pin, which places the walker taps")
        width, height = tile.walker["width"], tile.walker["height"]
        left, bottom = tile.column_x, tile.row_y
        right = [x + width for x in left]
        top = [y + height for y in bottom]
        self.frame = {"v1": (right[0] + left[1]) / 2, "v2": (right[1] + left[2]) / 2, "west": (left[0] + INSET) / 2,
                      "south": (bottom[0] + INSET) / 2, "a": (top[0] + bottom[1]) / 2, "b": (top[1] + bottom[2]) / 2,
                      "c": (top[2] + tile.die_y - INSET) / 2, "row2": (bottom[2] + top[2]) / 2,
                      "hub_x": left[2] + HUB_WIDTH / 2, "hub_y": bottom[2] + HUB_WIDTH / 2,
                      "res": (left[0] + right[0]) / 2,
                      "bmid": (left[1] + left[2]) / 2 + clock}
        self.clock = clock
        self.tile = tile
        self.nets = []
        self.booked = {}
        self.hub_length = 0.0

    def point(self, anchor):
        found = []
        for axis, name in enumerate(anchor.split()):
            if name.startswith("walker:"):
                index = int(name.rsplit("_", 1)[1])
                found.append(self.tile.column_x[index % 3] + self.clock if axis == 0 else self.frame["abc"[index // 3]])
            elif name == "hub":
                found.append(self.frame["hub_x" if axis == 0 else "hub_y"])
            elif name in self.frame:
                found.append(self.frame[name])
            else:
                fail("trunk anchor {%s} names nothing the count knows" % anchor)
        return tuple(found)

    def regions(self, start, end):
        """Regions that a straight wire passes, with its length in each."""
        lengths = {}
        distance = abs(end[0] - start[0]) + abs(end[1] - start[1])
        steps = max(int(distance / STEP), 1)
        for step in range(steps):
            share = (step + 0.5) / steps
            name = region(self.tile, start[0] + share * (end[0] - start[0]), start[1] + share * (end[1] - start[1]))
            lengths[name] = lengths.get(name, 0.0) + distance / steps
        return lengths

    def book(self, name, direction, wires, length):
        tile = self.tile
        tracks = wires * TRUNK_TRACKS
        layer = TRUNK_LAYER[direction]
        key = (name, layer)
        self.booked[key] = self.booked.get(key, 0) + tracks
        if name == "hub":
            self.hub_length += length
        elif name.startswith("W"):
            tile.over_walker(int(name[1:]), layer, tracks)
        else:
            segment = tile.segments[name]
            along = (segment.kind == "v") == (direction == "v")
            if along:
                segment.along_fixed[layer] = segment.along_fixed.get(layer, 0.0) + tracks
            else:
                segment.add_across(layer, tracks)

    # Each net runs from its driver's site to each other site of its loads,
    # down or up first and then across.
    def route(self):
        spec = self.spec
        for name, start, end, layer in spec["runs"]:
            a, b = self.point(start), self.point(end)
            if TRUNK_LAYER["v" if abs(a[0] - b[0]) < 1e-6 else "h"] != layer:
                fail("trunk run %s lies on %s, the count routes it on the other layer" % (name, layer))
        loads = {}
        for driver, load in spec["drivers"]:
            target = spec["anchors"][load]
            if target != spec["anchors"][driver]:
                loads.setdefault(driver, {}).setdefault(target, []).append(cell_name(load))
        for driver, targets in loads.items():
            start = self.point(spec["anchors"][driver])
            for target, cells in targets.items():
                end = self.point(target)
                corner = (start[0], end[1])
                pieces = [(start, corner, "v"), (corner, end, "h")]
                self.nets.append({"driver": cell_name(driver), "loads": cells, "pieces": pieces,
                                  "length": abs(end[0] - start[0]) + abs(end[1] - start[1]),
                                  "level": spec["level_of"].get(driver)})

        # lengths matched within each level: the short ones take a hairpin
        # over the walker beside their far end
        for level in set(spec["level_of"].values()):
            members = [net for net in self.nets if net["level"] == level]
            if not members:
                continue
            longest = max(net["length"] for net in members)
            for net in members:
                net["detour"] = max(longest - spec["match"] - net["length"], 0.0)
        for net in self.nets:
            crossed = []
            for start, end, direction in net["pieces"]:
                for name, length in self.regions(start, end).items():
                    if length > 1e-6:
                        self.book(name, direction, 1, length)
                        crossed.append(name)
            if "X2B" in crossed and "hub" in crossed:
                self.tile.exit("X2B north side (V2 into the hub)", TRUNK_TRACKS)
            net["over"] = None
            if net.get("detour", 0.0) > 1e-6:
                self.hairpin(net)

    def hairpin(self, net):
        end = net["pieces"][-1][1]
        for dx, dy, direction in ((0, -10, "v"), (10, 0, "h"), (0, 10, "v"), (-10, 0, "h")):
            walker = region(self.tile, end[0] + dx, end[1] + dy)
            if walker.startswith("W"):
                net["over"] = walker
                self.book(walker, direction, 2, net["detour"])
                self.book(region(self.tile, *end), direction, 2, 0.0)
                return
        fail("no walker beside the end of trunk net %s at (%.1f, %.1f)" % (net["driver"], end[0], end[1]))


def trunk_tables(trunk, base_rows, rows):
    before = {segment.name: use for segment, _area, _density, _band, use, _capacity, _fits in base_rows}

    def wires(name):
        counts = [(trunk.booked.get((name, layer), 0) // TRUNK_TRACKS, layer) for layer in ("M6", "M7")]
        return ", ".join("%d on %s" % (count, layer) for count, layer in counts if count)

    table = []
    for segment, _area, _density, _band, use, capacity, _fits in rows:
        if not wires(segment.name):
            continue
        changed = ["%s %s to %s of %s" % (layer, number(before[segment.name][layer]), number(use[layer]),
                                          number(capacity[layer]))
                   for layer in sorted(use) if abs(use[layer] - before[segment.name][layer]) > 0.5]
        table.append([segment.name, wires(segment.name), ", ".join(changed)])
    for index in range(8):
        name = "W%d" % index
        if wires(name):
            changed = ["%s %s to %s of %s" % (layer, number(trunk.tile.over_use.get((index, layer), 0.0) - tracks),
                                              number(trunk.tile.over_use.get((index, layer), 0.0)),
                                              number(trunk.tile.over[layer]))
                       for layer in ("M6", "M7") for tracks in [trunk.booked.get((name, layer), 0)] if tracks]
            table.append([name, wires(name), ", ".join(changed)])
    table.append(["hub", wires("hub"), "%.0f um of trunk in the band, which has no track count" % trunk.hub_length])
    nets = []
    for net in trunk.nets:
        nets.append([net["driver"], ", ".join(net["loads"]), net["level"] or "", "%.0f" % net["length"],
                     "%.0f" % net.get("detour", 0.0) if net.get("detour") else "", net["over"] or ""])
    return table, nets


def failure_items(lines):
    return {re.split(r" (?:uses|carries|density) ", line)[0] for line in lines}


def layer_use(layers, capacity, bits, fixed):
    """Buses fill M6 or M7 first, then M4 or M5; M2 and M3 stay with the cells."""
    use = {layer: fixed.get(layer, 0.0) for layer in layers}
    left = bits
    for layer in reversed(layers[1:]):
        taken = min(left, max(capacity[layer] - use[layer], 0.0))
        use[layer] += taken
        left -= taken
    use[layers[-1]] += left
    return use


def evaluate(tile):
    rows, failures = [], []
    for segment in tile.segments.values():
        along, across, capacity = tile.capacity(segment)
        use = layer_use(along, capacity, segment.along, segment.along_fixed)
        use.update(layer_use(across, capacity, segment.crossing, segment.across))
        if segment.kind == "h":
            length = segment.length
        elif segment.name.startswith(("west", "east")):
            length = segment.width - HALO
        else:
            length = segment.width - 2 * HALO
        sites = segment.rows * ROW * length - segment.rows * (length / 50.0 + 2) * tile.cells["tap"]
        area = (segment.flops * (tile.cells["flop"] + OTHER_PER_FLOP) + segment.gates * GATE_AREA
                + segment.repeater_area)
        density = area / sites if sites > 0 else (0.0 if area == 0 else float("inf"))

        # planned repeaters crowd the rows where their bus passes
        band_density = None
        if segment.bands:
            band = min(height for _, height in segment.bands)
            share = band / segment.length
            planned = sum(cells * min(1.0, band / height) for cells, height in segment.bands)
            band_density = (planned + (area - sum(cells for cells, _ in segment.bands)) * share) / (sites * share)
        fits = density <= DENSITY_MAX and (band_density is None or band_density <= DENSITY_MAX)
        for layer in along + across:
            if use[layer] > capacity[layer] + 1e-9:
                fits = False
                failures.append("%s %s uses %.0f of %.0f tracks (%s)" % (
                    segment.name, layer, use[layer], capacity[layer], percent(use[layer], capacity[layer])))
        if density > DENSITY_MAX:
            failures.append("%s density %.1f%% over %.0f%% (%.0f um2 of cells on %.0f um2 of sites)" % (
                segment.name, 100 * density, 100 * DENSITY_MAX, area, sites))
        if band_density is not None and band_density > DENSITY_MAX:
            failures.append("%s density %.1f%% over %.0f%% in the rows of its planned repeaters" % (
                segment.name, 100 * band_density, 100 * DENSITY_MAX))
        rows.append((segment, area, density, band_density, use, capacity, fits))
    return rows, failures


def percent(used, available):
    if available <= 0:
        return "-" if used == 0 else "over"
    return "%.0f%%" % (100 * used / available)


def number(value):
    return "{:,.0f}".format(value)


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend(("     - %s" % cell).rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gaps-x", type=float, nargs=4, default=[6.048, 5.400, 11.880, 1.080])
    parser.add_argument("--gaps-y", type=float, nargs=4, default=[6.210, 11.880, 11.880, 11.880])
    parser.add_argument("--walker-lef", default="build/rse_walker/rse_walker.lef")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--tech-lef")
    parser.add_argument("--cell-lef")
    parser.add_argument("--channel-a-over-row-1", action="store_true",
                        help="route the result bus and the banks of W0 and W1 with copy A over row 1")
    parser.add_argument("--trunk", action="store_true", help="count the clock trunk of the settings as well")
    parser.add_argument("--settings", default="flow/rse_tile/settings.tcl", help="tile settings that hold the trunk")
    parser.add_argument("--rst", action="store_true", help="print the tables as reStructuredText")
    args = parser.parse_args()

    if not (args.tech_lef and args.cell_lef) and not args.platform:
        fail("no platform folder: set PLATFORM_DIR or give --tech-lef and --cell-lef")
    tech_lef = args.tech_lef or os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lef = args.cell_lef or os.path.join(args.platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef")
    cell_text = read(cell_lef)
    cells = {"flop": cell_area(cell_text, "SDFHx1_ASAP7_75t_L"), "tap": cell_area(cell_text, "TAPCELL_ASAP7_75t_L")}
    walker, tech = read_walker(args.walker_lef), read_tech(tech_lef)
    tile = Tile(args.gaps_x, args.gaps_y, walker, tech, cells)
    plan(tile, args.channel_a_over_row_1)
    trunk = None
    if args.trunk:
        base = Tile(args.gaps_x, args.gaps_y, walker, tech, cells)
        plan(base, args.channel_a_over_row_1)
        base_rows, base_failures = evaluate(base)
        trunk = Trunk(tile, args.settings)
        trunk.route()
    rows, failures = evaluate(tile)

    walker = tile.walker
    print("die %.3f x %.3f um, notch from (%.3f, %.3f), walker %.3f x %.3f um with %d north pins "
          "(%d copy, %d port, %d test)" % (tile.die_x, tile.die_y, tile.notch_x, tile.notch_y, walker["width"],
                                           walker["height"], len(walker["copy"]) + len(walker["own"])
                                           + len(walker["test"]), len(walker["copy"]), len(walker["own"]),
                                           len(walker["test"])))
    print("closed by the grid: channel pair %.1f M4 and %.1f M6 tracks, each M3 stack %.1f M5 and %.1f M7 tracks, "
          "walker stacks %.0f M6 and %.0f M7 tracks of each walker" % (
              tile.pair_closes["M4"], tile.pair_closes["M6"], tile.stack_closes["M5"], tile.stack_closes["M7"],
              tile.walker_m6_closed, tile.walker_m7_closed))
    print()

    header = ["Segment", "Flops", "Repeaters", "Cells (um2)", "Density"] + [
        "M%d" % level for level in range(2, 8)]
    table = []
    for segment, area, density, band_density, use, capacity, fits in rows:
        shown = "%.0f%%" % (100 * density) if density != float("inf") else "no sites"
        if band_density is not None:
            shown += " (%.0f%% in its band)" % (100 * band_density)
        line = [segment.name, number(segment.flops) if segment.flops else "",
                number(segment.repeaters) if segment.repeaters else "", number(area), shown]
        for level in range(2, 8):
            layer = "M%d" % level
            line.append("%s/%s %s" % (number(use[layer]), number(capacity[layer]), percent(use[layer], capacity[layer])))
        table.append(line)
    hub_sites = ((tile.notch_y - tile.row_y[2]) * (tile.die_x - INSET - tile.column_x[2])
                 + (tile.notch_x - tile.column_x[2]) * (tile.die_y - INSET - tile.notch_y)
                 + tile.gaps_x[2] * (tile.die_y - INSET - tile.row_y[2]) - HALO * walker["height"])
    hub_density = tile.hub_area / hub_sites
    table.append(["hub", number(tile.hub_flops), number(tile.hub_repeaters), number(tile.hub_area),
                  "%.1f%%" % (100 * hub_density)] + [""] * 6)
    if hub_density > DENSITY_MAX:
        failures.append("hub density %.1f%% over %.0f%%" % (100 * hub_density, 100 * DENSITY_MAX))

    # hub exits
    def tracks_of(name, layers):
        return sum(tile.capacity(tile.segments[name])[2][layer] for layer in layers)

    exit_capacity = {
        "X2B north side (V2 into the hub)": tracks_of("X2B", VERTICAL[1:]),
        "channel C into the band (C1 east end)": tracks_of("C1", HORIZONTAL[1:]),
        "M7 over W5's north edge": tile.over["M7"],
        "M6 over W7's east edge": tile.over["M6"],
    }
    exits = []
    for name, bits in tile.exits.items():
        exits.append([name, number(bits), number(exit_capacity[name]), percent(bits, exit_capacity[name])])
        if bits > exit_capacity[name]:
            failures.append("hub exit %s carries %.0f wires on %.0f tracks" % (name, bits, exit_capacity[name]))

    # M6 and M7 over each walker, and the link's band over row 2
    walkers = []
    for index in range(8):
        line = ["W%d" % index]
        for layer in ("M6", "M7"):
            used = tile.over_use.get((index, layer), 0.0)
            line.append("%s/%s %s" % (number(used), number(tile.over[layer]), percent(used, tile.over[layer])))
            if used > tile.over[layer]:
                failures.append("%s over W%d uses %.0f of %.0f free tracks" % (layer, index, used, tile.over[layer]))
        walkers.append(line)
    per_strap = tile.walker_m6_closed / (WALKER_GROUP_STRAPS + 4 * len(WALKER_PAIR_DISTANCES))
    inside = WALKER_GROUP_STRAPS + 4 * sum(1 for distance in WALKER_PAIR_DISTANCES if distance < COMMAND_STRETCH / 2)
    band_free = tile.tracks(COMMAND_STRETCH, "M6") - inside * per_strap
    band_used = COMMAND_WIRES + len(walker["copy"]) * COMMAND_STRETCH / walker["height"]
    if band_used > band_free:
        failures.append("M6 in the command link's band uses %.0f of %.0f free tracks" % (band_used, band_free))

    # planned stages against run K's longest
    stages = []
    for route, start, end, m6, m7, sinks in tile.stages:
        length = m6 + m7
        stages.append([route, "%s to %s" % (start, end), "%.0f" % m6, "%.0f" % m7, "%.0f" % length,
                       "%.1f" % (m6 / SPACING["M6"] + m7 / SPACING["M7"]), str(sinks)])

    stage_header = ["Route", "Stage", "M6 (um)", "M7 (um)", "Longest path (um)", "Stages at run K's spacing", "Sinks"]
    walker_header = ["Walker", "M6 over it", "M7 over it"]
    title = "Segments at the release 1.1 outline (used/available tracks by layer)"
    if trunk:
        title = "Segments at the release 1.1 outline with the clock trunk (used/available tracks by layer)"
        trunk_table, trunk_nets = trunk_tables(trunk, base_rows, rows)
        trunk_header = ["Segment", "Trunk wires", "Tracks used before and with the trunk"]
        net_header = ["Driver", "Loads", "Matched level", "Length (um)", "Detour (um)", "Detour over"]
    if args.rst:
        print(list_table(title, header, table))
        print(list_table("Hub exits", ["Exit", "Wires", "Tracks", "Use"], exits))
        print(list_table("Tracks over the walkers (used/free)", walker_header, walkers))
        print(list_table("Planned stages, longest path of each", stage_header, stages))
        if trunk:
            print(list_table("Clock trunk nets", net_header, trunk_nets))
            print(list_table("Clock trunk by segment (wires, and tracks used before and with the trunk)",
                             trunk_header, trunk_table))
    else:
        shown = [(table, header), (walkers, walker_header), (stages, stage_header)]
        if trunk:
            shown += [(trunk_nets, net_header), (trunk_table, trunk_header)]
        for rows_shown, head in shown:
            widths = [max(len(str(row[column])) for row in [head] + rows_shown) for column in range(len(head))]
            for row in [head] + rows_shown:
                print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
            print()
        for row in exits:
            print("%-40s %7s wires on %7s tracks, %s" % tuple(row))
        print()
    print("M6 in the command link's %.0f um band over row 2: %.0f of %.0f free tracks (%s), with copy B's share" % (
        COMMAND_STRETCH, band_used, band_free, percent(band_used, band_free)))
    longest = max(tile.stages, key=lambda stage: stage[3] + stage[4])
    print("longest planned stage: %s from %s to %s, %.0f um against run K's longest of %.0f um" % (
        longest[0], longest[1], longest[2], longest[3] + longest[4], LONGEST_STAGE_K))
    print()
    if trunk:
        before = failure_items(base_failures)
        before |= {"hub exit %s" % name for name, bits in base.exits.items() if bits > exit_capacity[name]}
        before |= {"%s over W%d" % (layer, index) for (index, layer), used in base.over_use.items()
                   if used > base.over[layer]}
        if hub_density > DENSITY_MAX:
            before.add("hub")
        print("clock trunk: %d nets at %d tracks a wire, %d items over their limit that were not before" % (
            len(trunk.nets), TRUNK_TRACKS, len(failure_items(failures) - before)))
        print()
    for line in failures:
        print("FAIL: %s" % line)
    if failures:
        print("FAIL: %d items over their limit" % len(failures))
        return 1
    print("PASS: %d segments, the hub, %d exits and 8 walkers within %.0f%% density and their tracks"
          % (len(tile.segments), len(tile.exits), 100 * DENSITY_MAX))
    return 0


if __name__ == "__main__":
    sys.exit(main())
