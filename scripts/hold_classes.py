#!/usr/bin/env python3
"""Hold cells of a routed top by origin and by what their chain connects, and every cell by kind."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_breakdown import (ECO_INPUT_HOLD, ECO_OUTPUT_HOLD, REPAIR_HOLD, SKIPPED, DefError,  # noqa: E402
                            count_kinds, read_components, read_sections)

CLASSES = [
    "repair, AXI inputs",
    "repair, command inputs",
    "repair, other inputs",
    "repair, scan links",
    "repair, walker-to-bank",
    "repair, other",
    "ECO, after input ports",
    "ECO, before output ports",
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def port_stem(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def read_pins(path, section):
    """Direction of every signal port."""
    expected, lines = section
    statements = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            statements.append(line)
        elif words[0] == "+" and statements:
            statements[-1] += line
        else:
            raise DefError("%s: unparsed line %d of PINS: %s" % (path, number, line.strip()[:80]))
    if len(statements) != expected:
        raise DefError("%s: read %d pins, the section says %d" % (path, len(statements), expected))
    directions = {}
    for statement in statements:
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            continue
        match = re.search(r"\+ DIRECTION (\w+)", statement)
        if not match:
            raise DefError("%s: pin %s has no direction" % (path, name))
        directions[name] = match.group(1)
    return directions


def read_nets(path, section):
    """Each net's connections as (instance or PIN, pin) pairs, from the text before its first '+'."""
    expected, lines = section
    nets = {}
    name = None
    in_header = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("- "):
            words = text.split(None, 2)
            name = words[1]
            header = words[2] if len(words) > 2 else ""
            in_header = True
            nets[name] = []
        elif in_header and text.startswith("("):
            header = text
        elif text.startswith("+") or text.startswith("NEW "):
            in_header = False
            continue
        else:
            raise DefError("%s: unparsed line %d of NETS: %s" % (path, number, text[:80]))

        connections = header.split("+", 1)[0]
        ended = connections.rstrip().endswith(";")
        connections = connections.rstrip().rstrip(";")
        if CONNECTION.sub("", connections).strip():
            raise DefError("%s: unparsed connections on line %d of NETS: %s" % (path, number, text[:80]))
        nets[name].extend(CONNECTION.findall(connections))
        if "+" in header or ended:
            in_header = False
    if len(nets) != expected:
        raise DefError("%s: read %d nets, the section says %d" % (path, len(nets), expected))
    return nets


class Graph:
    """Drivers and loads of every net, and the pin connections of every instance."""

    def __init__(self, components, directions, nets, block):
        self.components = components
        self.pins = {name: {} for name in components}
        self.drivers = {}
        self.loads = {}
        for net, connections in nets.items():
            block_pins = []
            for owner, pin in connections:
                if owner == "PIN":
                    if pin not in directions:
                        raise DefError("net %s connects a port %s that PINS does not list" % (net, pin))
                    side = self.drivers if directions[pin] == "INPUT" else self.loads
                    side.setdefault(net, []).append(("port", pin, None))
                    continue
                if owner not in components:
                    raise DefError("net %s connects %s, which COMPONENTS does not list" % (net, owner))
                self.pins[owner][pin] = net
                if components[owner] == block:
                    block_pins.append(("block", owner, pin))
                elif pin in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append(("cell", owner, pin))
                else:
                    self.loads.setdefault(net, []).append(("cell", owner, pin))
            # A block pin drives its net when nothing else does, since the
            # block's abstract is not read here.
            if block_pins and net not in self.drivers:
                self.drivers[net] = block_pins[:1]
                block_pins = block_pins[1:]
            self.loads.setdefault(net, []).extend(block_pins)

    def passes(self, name):
        return bool(PASS_THROUGH.match(self.components[name])) and set(self.pins[name]) <= {"A", "Y"}

    def source(self, name):
        """The first driver behind a cell that is not a buffer or an inverter."""
        seen = set()
        while True:
            net = self.pins[name].get("A")
            if net is None:
                raise DefError("%s has no net on its input A" % name)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise DefError("net %s has %d drivers" % (net, len(drivers)))
            kind, driver, pin = drivers[0]
            if kind != "cell" or not self.passes(driver) or driver in seen:
                return drivers[0]
            seen.add(driver)
            name = driver

    def sinks(self, name):
        """Every load past a cell, through buffers and inverters."""
        found = []
        stack = [name]
        seen = {name}
        while stack:
            current = stack.pop()
            for load in self.loads.get(self.pins[current].get("Y"), []):
                kind, instance, pin = load
                if kind == "cell" and self.passes(instance):
                    if instance not in seen:
                        seen.add(instance)
                        stack.append(instance)
                else:
                    found.append(load)
        return found


def port_base(name):
    return name.split("[", 1)[0]


def repair_class(graph, name):
    sinks = graph.sinks(name)
    source_kind, source, _pin = graph.source(name)
    if any(kind == "cell" and pin == "SI" for kind, _instance, pin in sinks):
        return "repair, scan links"
    if source_kind == "port":
        if port_base(source).startswith("axi_"):
            return "repair, AXI inputs"
        if port_base(source).startswith("cmd_"):
            return "repair, command inputs"
        return "repair, other inputs"
    if source_kind == "block" and any(kind == "cell" and instance.startswith("u_port_w")
                                      for kind, instance, _pin in sinks):
        return "repair, walker-to-bank"
    return "repair, other"


def hold_class(graph, name, stems):
    """The class of a hold cell, or None for any other cell."""
    if REPAIR_HOLD.match(name):
        return repair_class(graph, name)
    for pattern, label, direction in ((ECO_INPUT_HOLD, "ECO, after input ports", "INPUT"),
                                      (ECO_OUTPUT_HOLD, "ECO, before output ports", "OUTPUT")):
        match = pattern.match(name)
        if match:
            if stems.get(match.group(1)) != direction:
                raise DefError("%s names no %s port" % (name, direction.lower()))
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--top", default="rse_tile", help="design of the DEF")
    parser.add_argument("--block", default="rse_walker", help="hardened block master")
    parser.add_argument("--earlier", nargs="*", default=[], metavar="STAGE=DEF",
                        help="DEFs of earlier stages; each hold cell found there by name is counted as theirs")
    args = parser.parse_args()

    try:
        design, sections = read_sections(args.def_file, ["COMPONENTS", "PINS", "NETS"])
        if design != args.top:
            raise DefError("%s holds design %s, not %s" % (args.def_file, design, args.top))
        components = read_components(args.def_file, sections["COMPONENTS"])
        directions = read_pins(args.def_file, sections["PINS"])
        graph = Graph(components, directions, read_nets(args.def_file, sections["NETS"]), args.block)

        stages = []
        for entry in args.earlier:
            stage, _sign, path = entry.partition("=")
            if not stage or not path:
                raise DefError("--earlier takes STAGE=DEF, not %s" % entry)
            _design, earlier = read_sections(path, ["COMPONENTS"])
            stages.append((stage, set(read_components(path, earlier["COMPONENTS"]))))

        stems = {port_stem(port): direction for port, direction in directions.items()}
        counts = Counter()
        found = {stage: Counter() for stage, _names in stages}
        masters = Counter()
        for name, master in components.items():
            if master == args.block or SKIPPED.match(master):
                continue
            label = hold_class(graph, name, stems)
            if label is None:
                continue
            counts[label] += 1
            masters[master] += 1
            for stage, names in stages:
                if name in names:
                    found[stage][label] += 1
        kinds = count_kinds(components, args.block)
        total = sum(counts.values())
        if kinds["hold"] != total:
            raise DefError("%d cells have hold names, %d were classed" % (kinds["hold"], total))
    except DefError as error:
        print("HOLD CLASSES FAIL: %s" % error)
        return 1

    print("hold cells of %s in %s" % (args.top, args.def_file))
    print("\t".join(["class", "cells", "share"] + ["in %s" % stage for stage, _names in stages]))
    for label in CLASSES + ["all"]:
        number = total if label == "all" else counts[label]
        share = 100.0 * number / total if total else 0.0
        found_here = [sum(found[stage].values()) if label == "all" else found[stage][label]
                      for stage, _names in stages]
        print("\t".join([label, str(number), "%.1f%%" % share] + [str(value) for value in found_here]))
    print("hold cells by master: %s" % ", ".join(
        "%s %d" % (master, number) for master, number in masters.most_common()))
    print()
    print("cells of %s by kind, without taps, fillers and blocks" % args.top)
    print("kind\tcells")
    for kind, number in kinds.items():
        print("%s\t%d" % (kind, number))
    print("all\t%d" % sum(kinds.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
