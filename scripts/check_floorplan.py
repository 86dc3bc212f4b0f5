#!/usr/bin/env python3
"""Checks a placed walker DEF against the floorplan that the flow's settings describe."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    """Reads the `set name value` lines of a Tcl settings file; lists stay as Tcl text."""
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            end = start
            while True:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            settings[match.group(1)] = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            settings[match.group(1)] = text[start:end].split("#")[0].strip()
            position = end
    return settings


def tcl_list(text):
    """Splits a Tcl list of words and braced sublists."""
    items = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", text):
        items.append(match.group(1) if match.group(1) is not None else match.group(2))
    return items


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self._read(path)

    def _read(self, path):
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    self.die = [numbers[0], numbers[1], numbers[2], numbers[3]]
                elif words[0] == "ROW":
                    self.rows.append(self._row(words))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                self._statement(section, statement)
                statement = []

    def _row(self, words):
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
        return (x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 1))

    def _statement(self, section, words):
        if words[0] != "-":
            return
        name = words[1]
        if section == "COMPONENTS":
            master = words[2]
            status, location, orient = None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    location = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
            self.components[name] = (master, status, location, orient)
        elif section == "PINS":
            pin = {"net": None, "use": "SIGNAL", "layers": [], "rect": None, "location": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    numbers = [int(w) for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)]
                    pin["layers"].append(words[index + 1])
                    pin["rect"] = numbers[:4]
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            self.pins[name] = pin
        elif section == "NETS":
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            self.nets[name] = connections
        elif section == "SPECIALNETS":
            self.special_layers.update(word for word in words if word in LAYER_ORDER)

    def um(self, value):
        return value / self.units


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", help="chain list of the flow, compared with the DEF's chains")
    parser.add_argument("--spares", help="the flow's spare cell settings, whose prefix marks flops that stay off the chains")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    spare_prefix = read_settings(args.spares)["spare_prefix"] if args.spares else None
    sizes, classes = read_lef_sizes(args.lef)
    design = Def(args.def_file)
    faults = []

    def fault(message):
        faults.append(message)
        print("FAIL " + message)

    def note(message):
        print("ok   " + message)

    # core from the die and the margin
    margin = float(settings["core_margin"])
    die = [design.um(v) for v in design.die]
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization: cells, taps and macros over the core
    cell_area = tap_area = macro_area = 0.0
    missing = set()
    for name, (master, status, location, orient) in design.components.items():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area = width * height
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" in kind or master.startswith("TAPCELL"):
            tap_area += area
        elif master.startswith("FILL"):
            continue
        else:
            cell_area += area
    if missing:
        fault("masters without a LEF size: " + " ".join(sorted(missing)[:5]))
    utilization = (cell_area + tap_area + macro_area) / core_area
    target = float(settings["core_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    message = "utilization %.2f%% (target %.0f%% within %.1f points)" % (
        100 * utilization, 100 * target, 100 * tolerance)
    if abs(utilization - target) > tolerance:
        fault(message)
    else:
        note(message)

    # macros: columns flush with the core's east and west edges, south first
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    boxes = {}
    for side, orientation_key in (("east", "east_orientation"), ("west", "west_orientation")):
        orientation = settings[orientation_key]
        previous_top = None
        for entry in tcl_list(settings[side + "_macros"]):
            role, master, pattern = entry.split()
            found = [name for name, (m, *_rest) in design.components.items()
                     if m == master and fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
            if len(found) != 1:
                fault("%s: %d instances of %s match %s" % (role, len(found), master, pattern))
                continue
            name = found[0]
            _, status, location, orient = design.components[name]
            width, height = sizes[master]
            x, y = design.um(location[0]), design.um(location[1])
            box = (x, y, x + width, y + height)
            boxes[name] = (box, side)
            problems = []
            if status not in ("FIXED", "FIRM"):
                problems.append("status %s" % status)
            if orient != {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}.get(orientation, orientation):
                problems.append("orientation %s, not %s" % (orient, orientation))
            if side == "east" and abs(box[2] - core[2]) > 0.06:
                problems.append("east edge at %.3f, core edge %.3f" % (box[2], core[2]))
            if side == "west" and abs(box[0] - core[0]) > 0.06:
                problems.append("west edge at %.3f, core edge %.3f" % (box[0], core[0]))
            if previous_top is not None and box[1] < previous_top:
                problems.append("below the macro south of it")
            if box[1] < core[1] - 1e-6 or box[3] > core[3] + 1e-6:
                problems.append("outside the core")
            previous_top = box[3]
            if problems:
                fault("%s %s: %s" % (role, name, "; ".join(problems)))
            else:
                note("%s %s at %.3f %.3f %s" % (role, name, x, y, orientation))

    # keep-outs: no row and no cell within the halo
    for name, (box, side) in boxes.items():
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        rows_inside = 0
        for row in design.rows:
            row_box = [design.um(v) for v in row]
            if row_box[0] < keep_out[2] - 1e-6 and row_box[2] > keep_out[0] + 1e-6 and \
               row_box[1] < keep_out[3] - 1e-6 and row_box[3] > keep_out[1] + 1e-6:
                rows_inside += 1
        cells_inside = 0
        for other, (master, status, location, orient) in design.components.items():
            if other == name or location is None or classes.get(master, "").startswith("BLOCK"):
                continue
            width, height = sizes.get(master, (0, 0))
            x, y = design.um(location[0]), design.um(location[1])
            if x < keep_out[2] - 1e-6 and x + width > keep_out[0] + 1e-6 and \
               y < keep_out[3] - 1e-6 and y + height > keep_out[1] + 1e-6:
                cells_inside += 1
        if rows_inside or cells_inside:
            fault("keep-out of %s holds %d rows and %d cells" % (name, rows_inside, cells_inside))
        else:
            note("keep-out of %s is clear" % name)

    # pins: signal pins on the north edge, on an allowed layer
    top_layer = settings["max_routing_layer"]
    allowed = {settings["pin_layer"]} | {"M4", "M5"}
    allowed = {layer for layer in allowed if layer_index(layer) <= layer_index(top_layer)}
    off_edge = []
    bad_layer = []
    supply_layers = set()
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(pin["layers"])
            continue
        if pin["location"] is None or pin["rect"] is None:
            off_edge.append(name)
            continue
        top = design.um(pin["location"][1] + pin["rect"][3])
        if abs(top - die[3]) > 1e-3:
            off_edge.append(name)
        for layer in pin["layers"]:
            if layer not in allowed:
                bad_layer.append("%s on %s" % (name, layer))
    signal_pins = sum(1 for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    if off_edge:
        fault("%d pins off the north edge, such as %s" % (len(off_edge), " ".join(off_edge[:5])))
    else:
        note("%d signal pins on the north edge" % signal_pins)
    if bad_layer:
        fault("%d pins on other layers than %s, such as %s" % (
            len(bad_layer), "/".join(sorted(allowed)), " ".join(bad_layer[:5])))
    else:
        note("pins on %s" % "/".join(sorted(allowed)))

    # layers: nothing of the flow above the top routing layer
    limit = layer_index(top_layer)
    used = {settings["max_routing_layer"], settings["strap_layer"], settings["pin_layer"]}
    used |= design.special_layers | supply_layers
    above = sorted(layer for layer in used if layer_index(layer) > limit)
    if layer_index(top_layer) > layer_index("M5"):
        fault("routing goes up to %s, above M5" % top_layer)
    if above:
        fault("layers above %s in use: %s" % (top_layer, " ".join(above)))
    else:
        note("settings, grid and pins stay at or below %s" % top_layer)

    # scan chains, traced through the DEF from scan_in to scan_out
    chains = int(settings["scan_chains"])
    longest = int(settings["scan_chain_max"])
    sync_patterns = tcl_list(settings.get("sync_first_stage_patterns", ""))
    in_port = settings["scan_in_port"]
    out_port = settings["scan_out_port"]
    net_of = defaultdict(dict)
    readers = defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[inst][pin] = net
            readers[net].append((inst, pin))
    flops = {name for name, (master, *_rest) in design.components.items() if master.startswith("SDF")}
    passes = {name for name, (master, *_rest) in design.components.items()
              if master.startswith(("BUF", "INV", "HB"))}

    def next_stops(net, port_out):
        """Scan inputs and the scan output reached from a net through buffers and inverters."""
        found = []
        frontier = [net]
        visited = set()
        for _depth in range(8):
            following = []
            for current in frontier:
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in readers[current]:
                    if inst == "PIN" and pin == port_out:
                        found.append(("out", None))
                    elif pin == "SI" and inst in flops:
                        found.append(("flop", inst))
                    elif pin == "A" and inst in passes and "Y" in net_of[inst]:
                        following.append(net_of[inst]["Y"])
            frontier = following
        return found

    seen = set()
    lengths = []
    for chain in range(chains):
        port_in = "%s[%d]" % (in_port, chain)
        port_out = "%s[%d]" % (out_port, chain)
        net = design.pins.get(port_in, {}).get("net")
        order = []
        reached_out = False
        problems = []
        while net is not None:
            stops = next_stops(net, port_out)
            flops_next = [inst for kind, inst in stops if kind == "flop"]
            if len(flops_next) > 1:
                problems.append("forks after %s" % (order[-1] if order else port_in))
                break
            if flops_next:
                flop = flops_next[0]
                if flop in seen:
                    problems.append("loops at %s" % flop)
                    break
                seen.add(flop)
                order.append(flop)
                net = net_of[flop].get("QN")
                continue
            reached_out = any(kind == "out" for kind, _inst in stops)
            break
        lengths.append(len(order))
        if not order:
            problems.append("no flop")
        if not reached_out:
            problems.append("does not reach %s" % port_out)
        if len(order) > longest:
            problems.append("%d flops, over %d" % (len(order), longest))
        if order and any(fnmatch.fnmatchcase(order[-1].replace("\\", ""), p) for p in sync_patterns):
            problems.append("ends on a synchronizer's first stage %s" % order[-1])
        if problems:
            fault("scan chain %d: %s" % (chain, "; ".join(problems)))
        else:
            note("scan chain %d: %d flops from %s to %s" % (chain, len(order), port_in, port_out))
    extra = [port for port in design.pins if re.fullmatch(r"%s\[(\d+)\]" % re.escape(in_port), port)
             and int(re.search(r"\[(\d+)\]", port).group(1)) >= chains]
    if extra:
        fault("more scan inputs than %d chains: %s" % (chains, " ".join(extra)))
    # Spare flops hold their scan input and enable on a tie until a metal fix
    # takes them into use, so they belong to no chain.
    spares = {name for name in flops if spare_prefix and name.replace("\\", "").startswith(spare_prefix)}
    if spares & seen:
        fault("%d spare flops on a chain, such as %s" % (len(spares & seen), sorted(spares & seen)[0]))
    elif spares:
        note("%d spare flops (%s*) on no chain, as their scan inputs are tied" % (len(spares), spare_prefix))
    loose = flops - seen - spares
    if loose:
        fault("%d scan flops on no chain, such as %s" % (len(loose), sorted(loose)[0]))
    else:
        note("all %d scan flops on %d chains" % (len(flops - spares), chains))

    # spare cells fixed in place
    if spare_prefix:
        spare_cells = [name for name in design.components if name.replace("\\", "").startswith(spare_prefix)]
        loose_cells = [name for name in spare_cells if design.components[name][1] != "FIXED"]
        if not spare_cells:
            fault("no spare cell (%s*) in the DEF" % spare_prefix)
        elif loose_cells:
            fault("%d of %d spare cells are not FIXED, such as %s" % (len(loose_cells), len(spare_cells), loose_cells[0]))
        else:
            note("%d spare cells, all FIXED" % len(spare_cells))

    if args.chains:
        listed = defaultdict(int)
        for line in open(args.chains):
            words = line.split("\t")
            if words[0].isdigit():
                listed[int(words[0])] += 1
        if [listed[c] for c in range(chains)] != lengths:
            fault("chain list %s disagrees with the DEF: %s against %s" % (
                args.chains, [listed[c] for c in range(chains)], lengths))

    print("%d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
