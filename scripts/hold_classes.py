#!/usr/bin/env python3
"""Hold-repair cells of a routed top, counted by what their chain connects."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_breakdown import KINDS, SKIPPED  # noqa: E402

CLASSES = ["scan links", "AXI inputs", "command inputs", "walker-to-bank", "other"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[{},]")


class NetlistError(Exception):
    pass


def kind_of(name):
    """The cell kind that cell_breakdown gives an instance name."""
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return None


def bit_range(text):
    match = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", text)
    if not match:
        raise NetlistError("unreadable range %s" % text)
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            return ["%s[%d]" % (name, bit) for bit in self.ranges[name]]
        return [name]


def expression_nets(module, text):
    """Net bits of a connection, most significant first; constants give None."""
    nets = []
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token in "{},":
            index += 1
            continue
        if "'" in token or token.isdigit():
            nets.append(None)
            index += 1
            continue
        if token.startswith("["):
            raise NetlistError("unreadable connection %s" % text.strip())
        name = token[1:] if token.startswith("\\") else token
        if following.startswith("[") and ":" in following:
            nets.extend("%s[%d]" % (name, bit) for bit in bit_range(following))
            index += 2
        elif following.startswith("["):
            nets.append("%s[%s]" % (name, following[1:-1].strip()))
            index += 2
        else:
            nets.extend(module.bits(name))
            index += 1
    return nets


def read_netlist(path, top):
    """Ports, instances and pin connections of one module of a netlist."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError("cannot read %s: %s" % (path, error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            name = re.match(r"module\s+(\\\S+|\w+)", statement).group(1).lstrip("\\")
            module = modules[name] = Module(name)
            continue
        if module is None:
            raise NetlistError("%s: text outside a module: %s" % (path, statement[:60]))
        if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
            match = re.fullmatch(r"\w+\s*(\[[^\]]+\])?\s*(.*)", statement, re.S)
            names = [name.strip().lstrip("\\") for name in match.group(2).split(",") if name.strip()]
            for name in names:
                if match.group(1):
                    module.ranges[name] = bit_range(match.group(1))
                if keyword != "wire":
                    for bit in module.bits(name):
                        module.ports[bit] = keyword
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise NetlistError("%s: unreadable assignment %s" % (path, statement[:60]))
            left = expression_nets(module, match.group(1))
            right = expression_nets(module, match.group(2))
            if len(left) != len(right):
                raise NetlistError("%s: widths differ in %s" % (path, statement[:60]))
            module.aliases.extend(zip(left, right))
            continue
        match = re.fullmatch(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise NetlistError("%s: unreadable statement %s" % (path, statement[:60]))
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", body):
            depth, start = 1, pin_match.end()
            position = start
            while depth:
                if position >= len(body):
                    raise NetlistError("%s: unbalanced connection on %s" % (path, name))
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            pins[pin_match.group(1)] = expression_nets(module, body[start:position - 1])
        module.instances[name] = (master, pins)

    if top not in modules:
        raise NetlistError("%s holds no module %s" % (path, top))
    return modules[top]


class Graph:
    """Drivers and loads of every net, with assignments merged."""

    def __init__(self, module, block):
        self.module = module
        self.block = block
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)
        self.find = find

        self.drivers = {}
        self.loads = {}
        block_pins = {}
        for port, direction in module.ports.items():
            net = find(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", port, None))
            else:
                self.loads.setdefault(net, []).append(("port", port, None))
        for name, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    net = find(net)
                    if master == block:
                        block_pins.setdefault(net, []).append(("block", name, pin))
                    elif pin in OUTPUT_PINS:
                        self.drivers.setdefault(net, []).append(("cell", name, pin))
                    else:
                        self.loads.setdefault(net, []).append(("cell", name, pin))
        # A block pin drives its net when nothing else does, since the block's
        # own netlist is not read here.
        for net, pins in block_pins.items():
            if net in self.drivers:
                self.loads.setdefault(net, []).extend(pins)
            else:
                self.drivers[net] = pins[:1]
                self.loads.setdefault(net, []).extend(pins[1:])

    def master(self, name):
        return self.module.instances[name][0]

    def passes(self, name):
        master, pins = self.module.instances[name]
        return bool(PASS_THROUGH.match(master)) and set(pins) == {"A", "Y"}

    def net_of(self, name, pin):
        nets = self.module.instances[name][1][pin]
        if len(nets) != 1 or nets[0] is None:
            raise NetlistError("%s/%s is not on one net" % (name, pin))
        return self.find(nets[0])

    def source(self, name):
        """The first driver behind a cell that is not a buffer or an inverter."""
        seen = set()
        while True:
            net = self.net_of(name, "A")
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise NetlistError("net %s has %d drivers" % (net, len(drivers)))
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
            for load in self.loads.get(self.net_of(current, "Y"), []):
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


def classify(graph, name):
    sinks = graph.sinks(name)
    source_kind, source, _pin = graph.source(name)
    if any(kind == "cell" and pin == "SI" for kind, _instance, pin in sinks):
        return "scan links"
    if source_kind == "port" and port_base(source).startswith("axi_"):
        return "AXI inputs"
    if source_kind == "port" and port_base(source).startswith("cmd_"):
        return "command inputs"
    if source_kind == "block" and any(kind == "cell" and instance.startswith("u_port_w")
                                      for kind, instance, _pin in sinks):
        return "walker-to-bank"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--synthesis", required=True, help="synthesis netlist of the same top")
    parser.add_argument("--top", default="rse_tile", help="module of the top")
    parser.add_argument("--block", default="rse_walker", help="hardened block master")
    parser.add_argument("--label", default="", help="name of the layout in the table")
    args = parser.parse_args()

    try:
        final = read_netlist(args.netlist, args.top)
        synthesized = read_netlist(args.synthesis, args.top)
        if not final.instances:
            raise NetlistError("%s holds no instance" % args.netlist)
        if not synthesized.instances:
            raise NetlistError("%s holds no instance" % args.synthesis)
        graph = Graph(final, args.block)
        repair = [name for name in final.instances
                  if kind_of(name) == "hold" and name not in synthesized.instances]
        counts = Counter()
        masters = Counter()
        for name in repair:
            counts[classify(graph, name)] += 1
            masters[graph.master(name)] += 1
    except NetlistError as error:
        print("HOLD CLASSES FAIL: %s" % error)
        return 1

    label = args.label or args.netlist
    print("layout\tclass\tcells\tshare")
    for name in CLASSES:
        share = 100.0 * counts[name] / len(repair) if repair else 0.0
        print("%s\t%s\t%d\t%.1f%%" % (label, name, counts[name], share))
    print("%s\tall\t%d\t100.0%%" % (label, len(repair)))
    print("hold-repair cells by master: %s" % ", ".join(
        "%s %d" % (master, number) for master, number in masters.most_common()))
    print("cells of the top without taps, fillers and blocks: %d, from synthesis: %d" % (
        sum(1 for master, _pins in final.instances.values() if master != args.block and not SKIPPED.match(master)),
        sum(1 for master, _pins in synthesized.instances.values() if master != args.block)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
