#!/usr/bin/env python3
"""Cells and wires of every channel segment at 12 um channels, old and hub-broadcast structures."""

import argparse
import math
import os
import re

# floorplan at 12 um, as flow/rse_tile/floorplan.tcl derives it
WALKER_W = 131.976
WALKER_H = 132.030
CHANNEL_MAX = 12.0
GRID_X, GRID_Y = 0.432, 0.27
ROW = 0.27
HALO = 0.27
INSET = 1.08
PITCH_X = math.floor((WALKER_W + CHANNEL_MAX) / GRID_X + 1e-9) * GRID_X
PITCH_Y = math.floor((WALKER_H + CHANNEL_MAX) / GRID_Y + 1e-9) * GRID_Y
CHANNEL = PITCH_X - WALKER_W
MARGIN_X = math.ceil(6.0 / GRID_X - 1e-9) * GRID_X
MARGIN_Y = math.ceil(6.0 / GRID_Y - 1e-9) * GRID_Y
DIE_X = math.ceil((2 * MARGIN_X + 2 * PITCH_X + WALKER_W) / GRID_X - 1e-9) * GRID_X
DIE_Y = math.ceil((2 * MARGIN_Y + 2 * PITCH_Y + WALKER_H) / GRID_Y - 1e-9) * GRID_Y
HUB_X = math.floor(25.0 / GRID_X + 1e-9) * GRID_X
HUB_Y = math.floor(25.0 / GRID_Y + 1e-9) * GRID_Y

# routing tracks
M2_PER_ROW = 6
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
STRAP_PITCH, STRAP_WIDTH = 5.4, 0.162

# Tracks over one walker that its supply stacks close in run K's final
# layout: 24 M5 pins each close 3 M7 tracks, and the M8 straps' stacks close
# 147 M6 tracks.
M7_CLOSED = 72
M6_CLOSED = 147

# Repeaters. The flow's repair spaced the line, command, record and request
# buses at a median of 73 um on M6 and 97 um on M7 in run K. A planned
# repeater spans one walker pitch, like run K's stages of 110 to 160 um,
# whose drivers average 0.176 um2.
SPACING = {"M6": 73.0, "M7": 97.0}
REPAIR_AREA = 0.0763
PLANNED_AREA = 0.176

# run K's channels: clock leaf buffers, hold buffers and output inverters per
# flop, and the mean clock gate as sized by the flow
OTHER_PER_FLOP = 0.0865
GATE_AREA = 0.618

# run K's hub: cells, flops and clock gates, and the repeaters of the line
# and command broadcasts inside it, which the copies replace
HUB_AREA_K = 3919.0
HUB_FLOPS_K = 6871
HUB_GATES_K = 50
HUB_BROADCAST_REPEATERS_K = 1286

WALKER_PINS = 803
OWN = 157
LINE = 518
BEAT = 128
BROADCAST = LINE + BEAT
PORT_OLD = OWN + BEAT + 6
COMMAND_STAGE = 333
COMMAND_WIRES = 340
RESULT_STAGE = 1011
RESULT_WIRES = 210
SOUTH_PINS = 123
WALKER_SCAN = 8


def cell_area(lef, name):
    text = open(lef).read()
    found = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(name), text, re.S)
    return float(found.group(1)) * float(found.group(2))


def tracks(length, layer):
    return int(length / PITCH[layer] + 1e-9)


class Segment:
    def __init__(self, name, kind, rows, row_length, edges, ends, pins=0, end_caps=0):
        self.name = name
        self.kind = kind
        self.rows = rows
        self.row_length = row_length
        self.edges = edges
        self.ends = ends
        self.pins = pins
        self.end_caps = end_caps
        self.flops = 0
        self.gates = 0
        self.repeaters = 0.0
        self.repeater_area = 0.0
        self.leaving = 0.0
        self.edge_wires = {edge: 0.0 for edge in edges}

    def sites(self, tap_area):
        taps = self.rows * (self.row_length / 50.0 + self.end_caps)
        return self.rows * ROW * self.row_length - taps * tap_area

    def boundary(self, edge_tracks):
        return len(self.edges) * edge_tracks[self.kind] + sum(self.ends)


def floorplan():
    along_h = M2_PER_ROW * round(CHANNEL / ROW) + tracks(CHANNEL, "M4") + tracks(CHANNEL, "M6")
    strap_tracks = math.ceil((STRAP_WIDTH + PITCH["M3"]) / PITCH["M3"])
    along_v = (tracks(CHANNEL, "M3") - int(CHANNEL / STRAP_PITCH * 2 * strap_tracks)
               + tracks(CHANNEL, "M5") + tracks(CHANNEL, "M7"))
    margin = MARGIN_X - INSET
    strip = tracks(margin, "M3") + tracks(margin, "M5") + tracks(margin, "M7")
    east = DIE_X - INSET - (MARGIN_X + 2 * PITCH_X + WALKER_W)
    east_strip = tracks(east, "M3") + tracks(east, "M5") + tracks(east, "M7")
    band_length = DIE_X - INSET - (MARGIN_X + 2 * PITCH_X)
    hub_side = tracks(band_length, "M3") + tracks(band_length, "M5") + tracks(band_length, "M7")

    h_rows = round(CHANNEL / ROW) - 2
    v_rows = round(WALKER_H / ROW)
    v_length = CHANNEL - 2 * HALO
    west_length = MARGIN_X + WALKER_W - INSET
    east_length = band_length
    x_rows = round(CHANNEL / ROW)
    segments = [
        Segment("A0", "h", h_rows, west_length, ["W0 N", "W3 S"], [along_h, strip, strip], WALKER_PINS),
        Segment("A1", "h", h_rows, WALKER_W, ["W1 N", "W4 S"], [along_h, along_h], WALKER_PINS),
        Segment("A2", "h", h_rows, east_length, ["W2 N", "W5 S"], [along_h, east_strip, east_strip], WALKER_PINS),
        Segment("B0", "h", h_rows, west_length, ["W3 N", "W6 S"], [along_h, strip, strip], 2 * WALKER_PINS),
        Segment("B1", "h", h_rows, WALKER_W, ["W4 N", "W7 S"], [along_h, along_h], 2 * WALKER_PINS),
        Segment("B2", "h", h_rows + 1, east_length, ["W5 N"], [along_h, east_strip, hub_side], WALKER_PINS),
        Segment("V1-0", "v", v_rows, v_length, ["W0 E", "W1 W"], [along_v], end_caps=2),
        Segment("V1-1", "v", v_rows, v_length, ["W3 E", "W4 W"], [along_v, along_v], end_caps=2),
        Segment("V1-2", "v", v_rows, v_length, ["W6 E", "W7 W"], [along_v], end_caps=2),
        Segment("V2-0", "v", v_rows, v_length, ["W1 E", "W2 W"], [along_v], end_caps=2),
        Segment("V2-1", "v", v_rows, v_length, ["W4 E", "W5 W"], [along_v, along_v], end_caps=2),
        Segment("X1A", "x", x_rows, CHANNEL, [], [along_h, along_h, along_v, along_v]),
        Segment("X1B", "x", x_rows, CHANNEL, [], [along_h, along_h, along_v, along_v]),
        Segment("X2A", "x", x_rows, CHANNEL, [], [along_h, along_h, along_v, along_v]),
    ]
    exits = {
        "west": {"channel B end": along_h, "M6 over W7": tracks(WALKER_H, "M6") - M6_CLOSED},
        "south": {"V2-1 end": along_v, "M7 over W5": tracks(WALKER_W, "M7") - M7_CLOSED},
    }
    band = round(HUB_Y / ROW) * ROW * band_length
    arm = HUB_X * (DIE_Y - INSET - (MARGIN_Y + 2 * PITCH_Y + HUB_Y))
    strip_area = CHANNEL * (DIE_Y - INSET - (MARGIN_Y + PITCH_Y + WALKER_H)) - HALO * WALKER_H
    hub_sites = band + arm + strip_area
    return {segment.name: segment for segment in segments}, exits, hub_sites, along_h, along_v


class Structure:
    def __init__(self, name, segments):
        self.name = name
        self.segments = segments
        self.exit_bits = {"west": {}, "south": {}}
        self.hub_flops = HUB_FLOPS_K
        self.hub_gates = HUB_GATES_K
        self.hub_area = HUB_AREA_K

    def flops(self, segment, count, gates):
        self.segments[segment].flops += count
        self.segments[segment].gates += gates

    def tap(self, segment, bits, edge=None):
        self.segments[segment].leaving += bits
        if edge:
            self.segments[segment].edge_wires[edge] += bits

    def through(self, segment, bits, edges=()):
        self.segments[segment].leaving += 2 * bits
        for edge in edges:
            self.segments[segment].edge_wires[edge] += bits

    def repair(self, segment, bits, length, layer):
        count = bits * length / SPACING[layer]
        self.segments[segment].repeaters += count
        self.segments[segment].repeater_area += count * REPAIR_AREA
        self.segments[segment].leaving += 2 * count

    def planned(self, segment, bits):
        self.segments[segment].repeaters += bits
        self.segments[segment].repeater_area += bits * PLANNED_AREA

    def exit(self, name, resource, bits):
        self.exit_bits[name][resource] = self.exit_bits[name].get(resource, 0) + bits


def old_structure(segments):
    plan = Structure("old", segments)
    half = WALKER_W / 2

    # ports and line banks beside the pins, the two stages at the west pins
    for segment, walkers, banks in (("A0", 1, 1), ("A1", 1, 1), ("A2", 1, 1),
                                    ("B0", 2, 1), ("B1", 2, 1), ("B2", 1, 1)):
        plan.flops(segment, walkers * PORT_OLD + banks * 512, 3 * walkers + banks)
    plan.flops("A0", RESULT_STAGE, 5)
    plan.flops("B0", COMMAND_STAGE, 1)

    # broadcast taps: each line and command bit ends at the banks and ports
    for segment in ("A0", "A1", "A2", "B0", "B1", "B2"):
        plan.tap(segment, BROADCAST)

    # broadcast runs, west and south of the hub
    plan.repair("B2", BROADCAST, half, "M6")
    plan.repair("B1", BROADCAST, WALKER_W, "M6")
    plan.repair("X1B", BROADCAST, CHANNEL, "M6")
    plan.repair("B0", BROADCAST, half, "M6")
    plan.repair("V2-1", BROADCAST, WALKER_H, "M7")
    plan.repair("X2A", BROADCAST, CHANNEL, "M6")
    plan.repair("A2", BROADCAST, half, "M6")
    plan.repair("A1", BROADCAST, WALKER_W, "M6")
    plan.repair("X1A", BROADCAST, CHANNEL, "M6")
    plan.repair("A0", BROADCAST, half, "M6")

    # each walker's own wires to the hub
    for segment in ("A0", "A1", "A2", "B2"):
        plan.tap(segment, OWN)
    for segment in ("B0", "B1"):
        plan.tap(segment, 2 * OWN)
    for segment, bits in (("A0", OWN), ("A1", OWN), ("A2", OWN), ("B0", 2 * OWN), ("B1", 2 * OWN)):
        plan.repair(segment, bits, half, "M6")
    plan.repair("X1B", 2 * OWN, CHANNEL, "M6")
    plan.repair("B1", 2 * OWN, WALKER_W, "M6")
    plan.repair("X1A", OWN, CHANNEL, "M6")
    plan.repair("A1", OWN, WALKER_W, "M6")
    plan.repair("X2A", 3 * OWN, CHANNEL, "M6")
    plan.repair("V2-1", 3 * OWN, WALKER_H, "M7")

    # command stage to the hub, hub to the result stage
    plan.tap("B0", COMMAND_WIRES)
    plan.repair("B0", COMMAND_WIRES, WALKER_W, "M6")
    plan.repair("X1B", COMMAND_WIRES, CHANNEL, "M6")
    plan.repair("B1", COMMAND_WIRES, WALKER_W, "M6")
    plan.tap("A0", RESULT_WIRES)
    plan.repair("V2-1", RESULT_WIRES, WALKER_H, "M7")
    plan.repair("X2A", RESULT_WIRES, CHANNEL, "M6")
    plan.repair("A1", RESULT_WIRES, WALKER_W, "M6")
    plan.repair("X1A", RESULT_WIRES, CHANNEL, "M6")
    plan.repair("A0", RESULT_WIRES, WALKER_W, "M6")

    # south pins to the hub, and the walkers' scan chains
    plan.repair("V2-0", SOUTH_PINS, WALKER_H, "M7")
    plan.repair("X2A", SOUTH_PINS, CHANNEL, "M7")
    plan.repair("V2-1", SOUTH_PINS, WALKER_H, "M7")
    plan.through("V2-0", 8 * WALKER_SCAN)
    plan.through("X2A", 8 * WALKER_SCAN)
    plan.through("V2-1", 5 * WALKER_SCAN)

    plan.exit("west", "all", BROADCAST + 4 * OWN + COMMAND_WIRES)
    plan.exit("south", "all", BROADCAST + 3 * OWN + RESULT_WIRES + SOUTH_PINS + 5 * WALKER_SCAN)
    return plan


def new_structure(segments, flop_area):
    plan = Structure("new", segments)

    # channel flops, and the two stages at the west pins
    for segment, walkers in (("A0", 1), ("A1", 1), ("A2", 1), ("B0", 2), ("B1", 2), ("B2", 1)):
        plan.flops(segment, walkers * OWN, 2 * walkers)
    plan.flops("A0", RESULT_STAGE, 5)
    plan.flops("B0", COMMAND_STAGE, 1)

    # two line and two command copies in the hub, less the repeaters of the
    # old broadcasts inside it
    copies = 2 * BROADCAST
    plan.hub_flops += copies
    plan.hub_gates += 4
    plan.hub_area += (copies * (flop_area + OTHER_PER_FLOP) + 4 * GATE_AREA
                      + BROADCAST * PLANNED_AREA - HUB_BROADCAST_REPEATERS_K * REPAIR_AREA)

    # copy B on M6 over W7 and W6, one drop a bit at the facing pins of
    # W7 and W4 and of W6 and W3, one repeater in V1-2; W5 from the band
    plan.tap("B2", BROADCAST)
    plan.tap("B1", BROADCAST, "W7 S")
    plan.planned("V1-2", BROADCAST)
    plan.through("V1-2", BROADCAST, ("W6 E", "W7 W"))
    plan.tap("B0", BROADCAST, "W6 S")
    plan.exit("west", "M6 over W7", BROADCAST)

    # copy A on M7 over W5 to W2's pins, and on M6 over W4 and W3 to the
    # pins of W1 and W0, repeated in B2, V2-1 and V1-1
    plan.planned("B2", BROADCAST)
    plan.through("B2", BROADCAST, ("W5 N",))
    plan.tap("A2", BROADCAST, "W5 S")
    plan.planned("V2-1", BROADCAST)
    plan.through("V2-1", BROADCAST, ("W4 E", "W5 W"))
    plan.tap("A1", BROADCAST, "W4 S")
    plan.planned("V1-1", BROADCAST)
    plan.through("V1-1", BROADCAST, ("W3 E", "W4 W"))
    plan.tap("A0", BROADCAST, "W3 S")
    plan.exit("south", "M7 over W5", BROADCAST)

    # own wires: W5 straight into the band, W4 and W7 along channel B,
    # W3 and W6 on M6 over row 2, W2 on M7 over W5, W1 and W0 along
    # channel A and up V2-1
    plan.tap("B2", OWN)
    plan.tap("B1", 2 * OWN)
    plan.exit("west", "channel B end", 2 * OWN)
    plan.tap("B0", 2 * OWN, "W6 S")
    plan.planned("V1-2", 2 * OWN)
    plan.through("V1-2", 2 * OWN, ("W6 E", "W7 W"))
    plan.exit("west", "M6 over W7", 2 * OWN)
    plan.tap("A2", OWN, "W5 S")
    plan.planned("B2", OWN)
    plan.through("B2", OWN, ("W5 N",))
    plan.exit("south", "M7 over W5", OWN)
    plan.tap("A0", OWN)
    plan.planned("X1A", OWN)
    plan.through("X1A", OWN)
    plan.through("A1", OWN)
    plan.tap("A1", OWN)
    plan.planned("X2A", 2 * OWN)
    plan.through("X2A", 2 * OWN)
    plan.through("V2-1", 2 * OWN)
    plan.exit("south", "V2-1 end", 2 * OWN)

    # command stage on M6 over row 2, repeated in V1-2
    plan.tap("B0", COMMAND_WIRES, "W6 S")
    plan.planned("V1-2", COMMAND_WIRES)
    plan.through("V1-2", COMMAND_WIRES, ("W6 E", "W7 W"))
    plan.exit("west", "M6 over W7", COMMAND_WIRES)

    # results on M7 over W5 and on M6 over W4 and W3, down to the FIFO
    plan.planned("B2", RESULT_WIRES)
    plan.through("B2", RESULT_WIRES, ("W5 N",))
    plan.planned("V2-1", RESULT_WIRES)
    plan.through("V2-1", RESULT_WIRES, ("W4 E", "W5 W"))
    plan.planned("V1-1", RESULT_WIRES)
    plan.through("V1-1", RESULT_WIRES, ("W3 E", "W4 W"))
    plan.tap("A0", RESULT_WIRES, "W3 S")
    plan.exit("south", "M7 over W5", RESULT_WIRES)

    # south pins and the walkers' scan chains up V2
    plan.planned("V2-0", SOUTH_PINS)
    plan.through("V2-0", SOUTH_PINS + 8 * WALKER_SCAN)
    plan.through("X2A", SOUTH_PINS + 8 * WALKER_SCAN)
    plan.planned("V2-1", SOUTH_PINS)
    plan.through("V2-1", SOUTH_PINS + 5 * WALKER_SCAN)
    plan.exit("south", "V2-1 end", SOUTH_PINS + 5 * WALKER_SCAN)
    return plan


def percent(value):
    return "%.0f%%" % (100 * value)


def number(value, blank=False):
    return "" if blank and not value else "{:,.0f}".format(value)


def segment_table(plan, kit, edge_tracks, hub_sites):
    rows = []
    for segment in plan.segments.values():
        sites = segment.sites(kit["tap"])
        other = segment.flops * OTHER_PER_FLOP
        area = segment.flops * kit["flop"] + segment.gates * GATE_AREA + segment.repeater_area + other
        boundary = segment.boundary(edge_tracks)
        edges = len(segment.edges) * edge_tracks[segment.kind]
        if plan.name == "old":
            wires = max(0.0, segment.leaving - sum(segment.ends))
            edge_use = wires / edges if edges else 0.0
        else:
            wires = sum(segment.edge_wires.values())
            edge_use = max(segment.edge_wires.values(), default=0.0) / edge_tracks[segment.kind] if edges else 0.0
        rows.append([segment.name, number(segment.pins, True), number(segment.flops, True),
                     number(segment.gates, True), number(segment.repeaters, True), number(area), percent(area / sites),
                     number(segment.leaving), number(boundary), percent(segment.leaving / boundary),
                     number(wires) if edges else "", percent(edge_use) if edges else ""])
    rows.append(["hub", "", number(plan.hub_flops), number(plan.hub_gates), "", number(plan.hub_area),
                 percent(plan.hub_area / hub_sites), "", "", "", "", ""])
    return rows


def exit_table(old, new, exits):
    rows = []
    for name, resources in exits.items():
        capacity = sum(resources.values())
        old_bits = sum(old.exit_bits[name].values())
        new_bits = new.exit_bits[name]
        detail = ", ".join("%s %s of %s" % (resource, number(new_bits.get(resource, 0)), number(resources[resource]))
                           for resource in resources)
        rows.append([name.capitalize(), number(capacity), number(old_bits), percent(old_bits / capacity),
                     number(sum(new_bits.values())), percent(sum(new_bits.values()) / capacity), detail])
    return rows


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend(("     - %s" % cell).rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef", default=os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"))
    args = parser.parse_args()

    kit = {"flop": cell_area(args.lef, "SDFHx1_ASAP7_75t_L"), "tap": cell_area(args.lef, "TAPCELL_ASAP7_75t_L")}
    segments, exits, hub_sites, along_h, along_v = floorplan()
    edge_tracks = {"h": tracks(WALKER_W, "M7") - M7_CLOSED, "v": tracks(WALKER_H, "M6") - M6_CLOSED, "x": 0}
    print("channels %.3f um, die %.3f x %.3f um, along %d (horizontal) and %d (vertical) tracks, "
          "walker edge %d M7 and %d M6 tracks, scan flop %.4f um2, hub sites %.0f um2\n"
          % (CHANNEL, DIE_X, DIE_Y, along_h, along_v, edge_tracks["h"], edge_tracks["v"], kit["flop"], hub_sites))

    header = ["Segment", "Pins", "Flops", "Gates", "Repeaters", "Cells (um2)", "Density",
              "Nets leaving", "Tracks", "Use", "Edge wires", "Edge use"]
    old = old_structure(segments)
    new = new_structure(floorplan()[0], kit["flop"])
    print(list_table("Old structure at 12 um channels", header, segment_table(old, kit, edge_tracks, hub_sites)))
    print(list_table("Hub broadcast at 12 um channels", header, segment_table(new, kit, edge_tracks, hub_sites)))
    print(list_table("Hub exits", ["Exit", "Tracks", "Old", "Use", "New", "Use", "New, by resource"],
                     exit_table(old, new, exits)))
    edges = ", ".join("%s %.0f" % (edge, wires) for segment in new.segments.values()
                      for edge, wires in segment.edge_wires.items() if wires)
    print("walker edges, new structure: %s\n" % edges)

    # the new structure with its bus repeaters left to repair, as in run I
    check = new_structure(floorplan()[0], kit["flop"])
    passing = BROADCAST + 2 * OWN + COMMAND_WIRES
    check.repair("B1", passing, WALKER_W, "M6")
    segment = check.segments["B1"]
    print("B1 with repair's repeaters for the %d bits that pass: %.0f repeaters, %.0f nets leaving, %s"
          % (passing, segment.repeaters, segment.leaving, percent(segment.leaving / segment.boundary(edge_tracks))))


if __name__ == "__main__":
    main()
