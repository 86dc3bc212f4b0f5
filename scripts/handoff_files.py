#!/usr/bin/env python3
"""Pin and budget files of the walker and the tile for the hand-off."""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

SCRIPT = "scripts/handoff_files.py"


class HandoffError(Exception):
    pass


def fail(message):
    raise HandoffError(message)


def um(value):
    return f"{value:.3f}"


# orientations

DEF_ORIENTS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
               "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}

TRANSFORMS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MYR90": lambda x, y: (-y, -x),
    "MXR90": lambda x, y: (y, x),
}

NORMALS = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}


def transform_rect(rect, orient, width, height, origin):
    """Macro rectangle into the parent, with the oriented outline's lower left at origin."""
    move = TRANSFORMS[orient]
    corners = [move(x, y) for x, y in ((0, 0), (width, height), (0, height), (width, 0))]
    shift_x = origin[0] - min(x for x, _ in corners)
    shift_y = origin[1] - min(y for _, y in corners)
    points = [move(x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [x + shift_x for x, _ in points]
    ys = [y + shift_y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def turn_edge(edge, orient):
    normal = TRANSFORMS[orient](*NORMALS[edge])
    return next(name for name, vector in NORMALS.items() if vector == normal)


# outline edges

def outline_edges(points):
    """Edges of a rectilinear outline, named by the side they face; inner ones are the notch's."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    low_x, high_x, low_y, high_y = min(xs), max(xs), min(ys), max(ys)
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if y1 == y2 and x1 != x2:
            name = {low_y: "south", high_y: "north"}.get(y1, "notch-horizontal")
            edges.append({"name": name, "axis": "x", "at": y1, "start": min(x1, x2), "stop": max(x1, x2)})
        elif x1 == x2 and y1 != y2:
            name = {low_x: "west", high_x: "east"}.get(x1, "notch-vertical")
            edges.append({"name": name, "axis": "y", "at": x1, "start": min(y1, y2), "stop": max(y1, y2)})
        elif (x1, y1) != (x2, y2):
            fail(f"outline edge ({x1}, {y1}) to ({x2}, {y2}) is not rectilinear")
    names = [edge["name"] for edge in edges]
    for edge in edges:
        if names.count(edge["name"]) > 1:
            edge["name"] = f"{edge['name']}-{edge['at']:.3f}"
    return edges


def edge_of(rect, edges, max_gap):
    """Edge that a pin shape lies on, its gap to it and its offset from the edge's west or south end."""
    found = []
    for edge in edges:
        if edge["axis"] == "x":
            low, high, side_low, side_high = rect[0], rect[2], rect[1], rect[3]
        else:
            low, high, side_low, side_high = rect[1], rect[3], rect[0], rect[2]
        if high < edge["start"] or low > edge["stop"]:
            continue
        gap = min(abs(side_low - edge["at"]), abs(side_high - edge["at"]))
        if gap <= max_gap + 1e-9:
            found.append((gap, edge, (low + high) / 2 - edge["start"]))
    return found


def one_edge(name, shapes, edges, max_gap):
    hits = []
    for layer, rect in shapes:
        for gap, edge, offset in edge_of(rect, edges, max_gap):
            hits.append((gap, edge["name"], offset, layer, rect))
    if not hits:
        fail(f"pin {name} is on no edge (within {max_gap} um)")
    if len({hit[1] for hit in hits}) > 1:
        fail(f"pin {name} is on more than one edge: {', '.join(sorted({hit[1] for hit in hits}))}")
    return min(hits)


# LEF

def read_lef(path):
    words = re.sub(r"#[^\n]*", "", Path(path).read_text()).split()
    macro = None
    size = None
    pins = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO" and macro is None:
            macro = words[index + 1]
            index += 2
        elif word == "SIZE" and macro is not None and size is None:
            size = (float(words[index + 1]), float(words[index + 3]))
            index += 5
        elif word == "PIN" and macro is not None:
            name = words[index + 1]
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            index += 2
            layer = None
            while not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "DIRECTION":
                    pin["direction"] = words[index + 1].lower()
                elif words[index] == "USE":
                    pin["use"] = words[index + 1].strip(";")
                elif words[index] == "LAYER":
                    layer = words[index + 1]
                elif words[index] == "RECT":
                    pin["shapes"].append((layer, tuple(float(value) for value in words[index + 1:index + 5])))
                    index += 4
                elif words[index] == "POLYGON":
                    fail(f"{path}: pin {name} has a polygon, which this script does not read")
                index += 1
                if index + 1 >= len(words):
                    fail(f"{path}: pin {name} has no END")
            pins[name] = pin
            index += 2
        else:
            index += 1
    if macro is None or size is None:
        fail(f"{path}: no macro with a size")
    if not pins:
        fail(f"{path}: macro {macro} has no pins")
    return macro, size, pins


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


# DEF

def read_def(path, master):
    """Units, outline, placements of one master and the pins of a DEF."""
    units = None
    outline = None
    section = None
    statement = []
    components = []
    pins = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    outline = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if section == "PINS":
                    break
                section = None
                continue
            # statements end at a lone semicolon
            statement.extend(words)
            if statement[-1] != ";":
                continue
            statement.pop()
            if section == "PINS":
                pins.append(statement)
            elif len(statement) > 2 and statement[2] == master:
                components.append(statement)
            statement = []
    if units is None or outline is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not pins:
        fail(f"{path}: no PINS section")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    outline = [(x / units, y / units) for x, y in outline]
    return units, outline, def_placements(components, master, units), def_pins(pins, units)


def def_placements(statements, master, units):
    placements = {}
    for statement in statements:
        for key in ("PLACED", "FIXED"):
            if key in statement:
                at = statement.index(key)
                origin = (int(statement[at + 2]) / units, int(statement[at + 3]) / units)
                placements[statement[1]] = (origin, DEF_ORIENTS[statement[at + 5]])
                break
        else:
            fail(f"instance {statement[1]} of {master} is not placed")
    return placements


def def_pins(statements, units):
    pins = {}
    for statement in statements:
        if statement[0] != "-":
            continue
        name = statement[1]
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        boxes = []
        index = 2
        while index < len(statement):
            word = statement[index]
            if word == "DIRECTION":
                pin["direction"] = statement[index + 1].lower()
            elif word == "USE":
                pin["use"] = statement[index + 1]
            elif word == "LAYER":
                numbers = [statement[index + offset] for offset in (3, 4, 7, 8)]
                boxes.append((statement[index + 1], [int(value) / units for value in numbers]))
                index += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(statement[index + 2]) / units, int(statement[index + 3]) / units)
                move = TRANSFORMS[DEF_ORIENTS[statement[index + 5]]]
                for layer, (x1, y1, x2, y2) in boxes:
                    points = [move(x1, y1), move(x2, y2)]
                    xs = [x + origin[0] for x, _ in points]
                    ys = [y + origin[1] for _, y in points]
                    pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                boxes = []
                index += 6
                continue
            elif word == "POLYGON":
                fail(f"tile pin {name} has a polygon, which this script does not read")
            index += 1
        if not pin["shapes"] and pin["use"] not in ("POWER", "GROUND"):
            fail(f"tile pin {name} has no placed shape")
        pins[name] = pin
    return pins


# output

def write_table(path, sources, header, rows, note=None):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        named = sources[0] if len(sources) == 1 else f"{', '.join(sources[:-1])} and {sources[-1]}"
        stream.write(f"# generated by {SCRIPT} from {named}; do not edit\n")
        if note:
            stream.write(f"# {note}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    print(f"wrote {path}: {len(rows)} rows")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# pin files

def pin_files(args):
    macro, (width, height), lef_pins = read_lef(args.lef)
    walker_edges = outline_edges([(0, 0), (width, 0), (width, height), (0, height)])
    walker_pins = signal_pins(lef_pins)
    on_edge = {}
    for name in sorted(walker_pins, key=natural):
        on_edge[name] = one_edge(f"{macro}/{name}", walker_pins[name]["shapes"], walker_edges, 0.0)

    _, outline, placements, tile_pins = read_def(args.def_file, macro)
    if not placements:
        fail(f"{args.def_file} places no instance of {macro}")
    instances = sorted(placements, key=natural)
    tile_edges = outline_edges(outline)
    tile_pins = signal_pins(tile_pins)

    # Tile pins are read before any file is written, so that a fault leaves no partial set.
    tile_rows = []
    for name in sorted(tile_pins, key=natural):
        gap, edge, offset, layer, rect = one_edge(name, tile_pins[name]["shapes"], tile_edges, args.max_gap)
        tile_rows.append([name, tile_pins[name]["direction"], layer, edge, um(offset), um(gap),
                          um((rect[0] + rect[2]) / 2), um((rect[1] + rect[3]) / 2)])

    sources = [args.lef, args.def_file]
    out = Path(args.out)

    # walker pins, and where each lands in every placement
    header = ["pin", "direction", "layer", "edge", "offset_um", "x_um", "y_um"]
    for instance in instances:
        header += [f"{instance}_x_um", f"{instance}_y_um"]
    rows = []
    for name in sorted(walker_pins, key=natural):
        gap, edge, offset, layer, rect = on_edge[name]
        row = [name, walker_pins[name]["direction"], layer, edge, um(offset),
               um((rect[0] + rect[2]) / 2), um((rect[1] + rect[3]) / 2)]
        for instance in instances:
            origin, orient = placements[instance]
            placed = transform_rect(rect, orient, width, height, origin)
            row += [um((placed[0] + placed[2]) / 2), um((placed[1] + placed[3]) / 2)]
        rows.append(row)
    write_table(out / f"{macro}_pins.csv", sources, header, rows,
                note="positions are pin shape centres in um, in the walker and then in the tile for each placement")

    # placements
    edges = sorted({on_edge[name][1] for name in walker_pins})
    rows = []
    for instance in instances:
        origin, orient = placements[instance]
        rows.append([instance, um(origin[0]), um(origin[1]), orient,
                     next(key for key, value in DEF_ORIENTS.items() if value == orient),
                     " ".join(turn_edge(edge, orient) if len(edges) == 1 else f"{edge}={turn_edge(edge, orient)}"
                              for edge in edges)])
    write_table(out / f"{macro}_placements.csv", sources,
                ["instance", "origin_x_um", "origin_y_um", "orientation", "def_orientation", "pins_face"], rows)

    # tile pins
    write_table(out / f"{args.top}_pins.csv", [args.def_file],
                ["pin", "direction", "layer", "edge", "offset_um", "gap_um", "x_um", "y_um"], tile_rows,
                note="offsets run from the west or south end of each edge, which on the notch edges is the inner corner")
    counts = {}
    for row in tile_rows:
        counts[row[3]] = counts.get(row[3], 0) + 1
    print(f"{args.top} pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


# budgets

SDC_IGNORED = """create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
set_clock_groups set_propagated_clock get_clocks all_clocks set_timing_derate get_lib_cells get_cells get_pins get_nets
all_registers set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
set_max_transition set_max_fanout set_max_capacitance current_design set_units""".split()


class ConstraintReader:
    """Runs a mode's SDC files with stand-ins that record each port's delays, driver and load."""

    def __init__(self, ports, read_dir):
        try:
            import tkinter
        except ImportError:
            fail("the budget file needs Python's Tcl interpreter (tkinter), which this Python lacks")
        self.tcl = tkinter.Tcl()
        self.ports = ports
        self.read_dir = Path(read_dir).resolve()
        self.delays = {}
        self.drivers = {}
        self.slews = {}
        self.loads = {}
        self.clocks = set()
        self.tcl.eval("rename source tcl_source")
        self.tcl.eval("rename unknown tcl_unknown")
        for name in SDC_IGNORED:
            self.tcl.eval(f"proc {name} {{args}} {{return {{}}}}")
        for name, method in (("source", self.source), ("unknown", self.unknown), ("get_ports", self.get_ports),
                             ("all_inputs", self.all_inputs), ("all_outputs", self.all_outputs),
                             ("at_mean_arrival", self.at_mean_arrival), ("set_input_delay", self.input_delay),
                             ("set_output_delay", self.output_delay), ("set_driving_cell", self.driving_cell),
                             ("set_input_transition", self.input_transition), ("set_load", self.load),
                             ("create_clock", self.create_clock)):
            self.tcl.createcommand(name, self.guarded(method))
        self.error = None

    # Tcl sees an exception in a command as an error without its text, so the text is kept here.
    def guarded(self, method):
        def command(*words):
            try:
                return method(*words)
            except Exception as error:
                self.error = self.error or str(error)
                raise
        return command

    def run(self, path):
        try:
            self.tcl.eval(f"tcl_source {{{Path(path).resolve()}}}")
        except Exception as error:
            fail(f"{path}: {self.error or error}")

    def source(self, *words):
        path = Path(words[-1])
        if self.read_dir in path.resolve().parents:
            return ""
        return self.tcl.eval(f"uplevel #0 [list tcl_source {{{path}}}]")

    def unknown(self, *words):
        raise RuntimeError(f"unknown command {words[0]}")

    def get_ports(self, *words):
        found = []
        for pattern in self.split(words[-1]):
            hits = [name for name in self.ports if fnmatch.fnmatchcase(name, pattern)]
            if not hits and re.fullmatch(r"(\w+)\[\d+\]", pattern) and pattern.split("[")[0] in self.ports:
                hits = [pattern]
            if not hits:
                raise RuntimeError(f"get_ports {pattern} matches no walker port")
            found += hits
        return found

    def all_inputs(self, *words):
        return [name for name, port in self.ports.items() if port["direction"] == "input"]

    def all_outputs(self, *words):
        return [name for name, port in self.ports.items() if port["direction"] == "output"]

    def at_mean_arrival(self, clock):
        return ["-clock", clock]

    def create_clock(self, *words):
        self.clocks.update(self.split(words[-1]))
        return ""

    def split(self, value):
        return [str(word) for word in self.tcl.splitlist(value)]

    def delay(self, kind, words):
        words = list(words)
        targets = self.split(words.pop())
        bounds = []
        value = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("-max", "-min"):
                bounds.append(word[1:])
            elif word == "-add_delay":
                raise RuntimeError(f"{kind} delay with -add_delay on {targets}, which this script cannot judge")
            elif word in ("-clock", "-reference_pin"):
                index += 1
            elif re.fullmatch(r"-?\d+(\.\d*)?(e-?\d+)?", word):
                value = float(word)
            elif not word.startswith("-"):
                raise RuntimeError(f"{kind} delay on {targets}: cannot read {word}")
            index += 1
        if value is None:
            raise RuntimeError(f"{kind} delay on {targets} has no value")
        for name in targets:
            for bound in bounds or ["min", "max"]:
                self.delays.setdefault(name, {}).setdefault(kind, {})[bound] = value
        return ""

    def input_delay(self, *words):
        return self.delay("input", words)

    def output_delay(self, *words):
        return self.delay("output", words)

    def driving_cell(self, *words):
        words = list(words)
        cell = words[words.index("-lib_cell") + 1]
        for name in self.split(words[-1]):
            self.drivers[name] = cell
        return ""

    def input_transition(self, *words):
        value = float(next(word for word in words if re.fullmatch(r"\d+(\.\d*)?", word)))
        for name in self.split(words[-1]):
            self.slews[name] = value
        return ""

    def driver(self, name):
        """A port's driving cell, or the slew it is given instead."""
        if name in self.drivers:
            return self.drivers[name]
        if name in self.slews:
            return f"slew {self.slews[name]:g} ps"
        return ""

    def load(self, *words):
        value = float(words[-2])
        for name in self.split(words[-1]):
            self.loads[name] = value
        return ""

    def globals(self, pattern):
        return sorted(str(name) for name in self.tcl.splitlist(self.tcl.eval(f"info globals {pattern}")))

    def value(self, name):
        return self.tcl.eval(f"set ::{name}")


def lef_ports(pins):
    """Walker ports by name, buses as one port with their width."""
    ports = {}
    for name, pin in signal_pins(pins).items():
        base = name.split("[")[0]
        port = ports.setdefault(base, {"direction": pin["direction"], "bits": 0})
        if port["direction"] != pin["direction"]:
            fail(f"port {base} has bits of both directions")
        port["bits"] += 1
    return ports


def comment_lines(path):
    """The file's lines, and its comments with their lines that run on joined to them."""
    lines = Path(path).read_text().splitlines()
    comments = []
    indent = None
    for number, line in enumerate(lines, 1):
        if not line.lstrip().startswith("#"):
            indent = None
            continue
        text = line.lstrip()[1:]
        depth = len(text) - len(text.lstrip())
        if indent is not None and text.strip() and depth > indent:
            comments[-1] = (comments[-1][0], f"{comments[-1][1]} {text.strip()}")
            continue
        indent = depth if text.strip() else None
        comments.append((number, text.strip()))
    return lines, comments


def figure_text(value):
    return f"{value:g}"


def derivation(budgets_path, lines, comments, variable, kind, bound, value):
    """Where a budget comes from: its variable, the line that sets it and the comment that derives it."""
    pattern = re.compile(rf"^\s*set\s+{re.escape(variable)}\s")
    number = next((index for index, line in enumerate(lines, 1) if pattern.match(line)), None)
    text = f"{variable} = {figure_text(value)} ps ({budgets_path}"
    text += f" line {number})" if number else ")"
    # The formula line is labelled like the variable ("hub input max" for walker_hub_input_max_ps) and holds
    # the figure; failing such a label, the nearest line above with the direction and bound that ends in it.
    label = variable.removeprefix("walker_").removesuffix("_ps").split("_")
    found = []
    for line_number, comment in comments:
        words = comment.split()
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", comment)]
        if kind not in words or bound not in words or value not in numbers:
            continue
        formula = comment.split(f" {bound} ", 1)[-1].strip()
        if words[:len(label)] == label:
            return f"{text}: {formula}"
        if numbers[-1] == value:
            found.append((line_number, formula))
    if not found:
        return text
    above = [item for item in found if number and item[0] < number]
    return f"{text}: {(above[-1] if above else found[0])[1]}"


def budget_variable(reader, group, kind, bound):
    stem = group[:-len("_ports")]
    names = [f"{stem}_{bound}_ps"]
    if kind not in stem.split("_"):
        names.append(f"{stem}_{kind}_{bound}_ps")
    for name in names:
        if reader.globals(name):
            return name, float(reader.value(name))
    return None, None


def signoff_limit(entries, port, mode, key):
    for entry in entries:
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if not any(fnmatch.fnmatchcase(port, name) for name in names):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if key in entry:
            return " ".join(names), entry[key]
    return None, None


def budget_file(args):
    macro, _, pins = read_lef(args.lef)
    ports = lef_ports(pins)
    config = tomllib.loads(Path(args.signoff).read_text())
    modes = config.get("mode", [])
    if not modes:
        fail(f"{args.signoff} names no mode")
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        fail(f"{args.signoff} has no [[timing.port]] entry")
    lines, comments = comment_lines(args.budgets)
    root = Path(args.root)

    rows = []
    problems = []
    for mode in modes:
        name = mode["name"]
        reader = ConstraintReader(ports, args.sdc_read_dir)
        for sdc in mode["sdc"]:
            path = Path(sdc) if Path(sdc).is_absolute() else root / sdc
            if not path.exists():
                fail(f"mode {name}: there is no SDC {sdc}")
            reader.run(path)

        # groups by the budgets' port lists
        groups = {}
        for group in reader.globals("walker_*_ports"):
            members = reader.split(reader.value(group))
            for port in members:
                if port not in ports:
                    fail(f"{group} names {port}, which {macro} does not have")
            kinds = {ports[port]["direction"] for port in members}
            if len(kinds) != 1:
                fail(f"budget group {group} mixes inputs and outputs")
            kind = kinds.pop()
            figures = {}
            for bound in ("min", "max"):
                variable, value = budget_variable(reader, group, kind, bound)
                if variable is None:
                    fail(f"unknown budget group {group}: no {group[:-6]}_{bound}_ps variable in {args.budgets}")
                figures[bound] = (variable, value)
            for port in members:
                groups.setdefault(port, []).append((group, kind, figures))

        for port in sorted(ports, key=natural):
            kind = ports[port]["direction"]
            applied = reader.delays.get(port, {})
            if set(applied) - {kind}:
                fail(f"mode {name}: {port} is an {kind} but has {', '.join(set(applied) - {kind})} delays")
            applied = applied.get(kind)
            if applied is None:
                if port in reader.clocks:
                    rows.append([port, kind, ports[port]["bits"], name, "clock", "", "", reader.driver(port),
                                 "", "", "", "", "clock source, no budget", ""])
                    continue
                fail(f"mode {name}: port {port} has no {kind} delay")
            if set(applied) != {"min", "max"}:
                fail(f"mode {name}: port {port} has only a {', '.join(applied)} {kind} delay")

            # the group whose variables hold the applied figures
            matches = [(group, figures) for group, group_kind, figures in groups.get(port, [])
                       if all(figures[bound][1] == applied[bound] for bound in ("min", "max"))]
            if len(matches) > 1:
                matches = [min(matches, key=lambda match: len(reader.split(reader.value(match[0]))))]
            if matches:
                group, figures = matches[0]
                texts = [derivation(args.budgets, lines, comments, figures[bound][0], kind, bound, applied[bound])
                         for bound in ("max", "min")]
                group = group[:-len("_ports")]
            elif "walker_scan_budget_ps" in reader.tcl.eval("info procs walker_scan_budget_ps") \
                    and applied["max"] == float(reader.tcl.eval(f"walker_scan_budget_ps {name}")):
                group = "scan"
                parts = [f"{array}({name}) {reader.value(f'{array}({name})')}"
                         for array in ("tile_scan_budget_ps", "tile_scan_route_ps")]
                texts = [f"walker_scan_budget_ps {name} ({args.budgets}): {' + '.join(parts)} = "
                         f"{figure_text(applied['max'])}",
                         f"{figure_text(applied['min'])} ps in walker_interface"]
            else:
                listed = ", ".join(group for group, _, _ in groups.get(port, [])) or "no walker_*_ports list"
                fail(f"mode {name}: {port} has {kind} budget {applied['min']:g}/{applied['max']:g} ps, "
                     f"which no budget group gives (listed in {listed})")

            # sign-off's limit: the SDC's -min at most its first figure, -max at least its second
            entry, limit = signoff_limit(entries, port, name, f"{kind}_ns")
            if entry is None:
                fail(f"mode {name}: no [[timing.port]] entry in {args.signoff} gives {port} an {kind}_ns")
            if applied["min"] > limit[0] * 1000 + 1e-6 or applied["max"] < limit[1] * 1000 - 1e-6:
                problems.append(f"mode {name}: {port} {kind} budget {applied['min']:g}/{applied['max']:g} ps "
                                f"is more optimistic than sign-off's entry \"{entry}\" ({limit[0]}, {limit[1]} ns)")
            if kind == "input" and not reader.driver(port):
                fail(f"mode {name}: input {port} has neither a driving cell nor an input slew")
            if kind == "output" and port not in reader.loads:
                fail(f"mode {name}: output {port} has no load")
            rows.append([port, kind, ports[port]["bits"], name, group,
                         f"{applied['min'] / 1000:g}", f"{applied['max'] / 1000:g}",
                         reader.driver(port) if kind == "input" else "",
                         f"{reader.loads[port]:g}" if kind == "output" else "",
                         entry, f"{limit[0]:g}", f"{limit[1]:g}", *texts])

    if problems:
        fail("\n".join(problems))
    sdcs = sorted({sdc for mode in modes for sdc in mode["sdc"]})
    write_table(Path(args.out) / f"{macro}_budgets.csv", [args.budgets, *sdcs, args.signoff, args.lef],
                ["port", "direction", "bits", "mode", "group", "min_ns", "max_ns", "driver", "load_ff",
                 "signoff_entry", "signoff_min_ns", "signoff_max_ns", "derivation_max", "derivation_min"], rows,
                note="budgets count from the mean clock arrival at the walker's registers; "
                     "sign-off's limits bound the SDC's min from above and its max from below")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="walker and tile pin files")
    pins.add_argument("--lef", required=True, help="the walker's abstract")
    pins.add_argument("--def", dest="def_file", required=True, help="the tile's DEF")
    pins.add_argument("--top", default="rse_tile")
    pins.add_argument("--max-gap", type=float, default=0.0, help="largest gap in um between a tile pin and its edge")
    pins.add_argument("--out", required=True)
    budgets = commands.add_parser("budgets", help="walker budget file")
    budgets.add_argument("--lef", required=True, help="the walker's abstract, for its ports")
    budgets.add_argument("--budgets", required=True, help="the budgets' constraints file")
    budgets.add_argument("--signoff", required=True, help="the walker's sign-off configuration")
    budgets.add_argument("--sdc-read-dir", default="/opt/signoff", help="sign-off's SDC procedures, stood in for")
    budgets.add_argument("--root", default=".", help="folder that the configuration's SDC paths count from")
    budgets.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"pins": pin_files, "budgets": budget_file}[args.command](args)
    except HandoffError as error:
        print(f"HANDOFF FILES FAIL: {error}")
        return 1
    print(f"HANDOFF FILES PASS ({args.command})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
