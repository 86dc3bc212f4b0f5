#!/usr/bin/env python3
"""Routed length of the hclk tree and its coupling to the clk trunk."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
REPEATERS = re.compile(r"^(BUF|INV|CKINV|HB)")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def statements(lines, path, section):
    """Statements of a DEF section, each from its '-' to its ';'."""
    current = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if current:
                raise InputError("%s: statement left open at END %s" % (path, section))
            return
        current.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    raise InputError("%s: no END %s" % (path, section))


def via_layers(statement):
    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
    if layers:
        return layers.group(1), layers.group(2)
    metals = sorted(set(re.findall(r"\+\s*RECT\s+(M\d+)", statement)))
    return tuple(metals) if len(metals) == 2 else None


def split_net(statement):
    """Name, connections and wiring text of a NETS statement."""
    body = statement.strip()[1:].rstrip(";")
    head, plus, rest = body.partition("+")
    words = head.split()
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return plain(words[0]), [(plain(instance), pin) for instance, pin in connections], plus + rest


def read_def(path, wanted=None):
    """Units, masters, vias and net connections; wiring of the wanted nets."""
    design = {"units": None, "masters": {}, "vias": {}, "nets": {}, "wiring": {}}
    sections = set()
    try:
        with open(path) as def_file:
            lines = iter(def_file)
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["units"] = float(words[3])
                elif words[0] == "COMPONENTS":
                    sections.add("COMPONENTS")
                    for statement in statements(lines, path, "COMPONENTS"):
                        parts = statement.split()
                        design["masters"][plain(parts[1])] = parts[2]
                elif words[0] == "VIAS":
                    for statement in statements(lines, path, "VIAS"):
                        layers = via_layers(statement)
                        if layers:
                            design["vias"][statement.split()[1]] = layers
                elif words[0] == "NETS":
                    sections.add("NETS")
                    for statement in statements(lines, path, "NETS"):
                        name, connections, wiring = split_net(statement)
                        design["nets"][name] = connections
                        if wanted is not None and name in wanted:
                            design["wiring"][name] = wiring
    except (OSError, UnicodeDecodeError) as error:
        raise InputError("cannot read %s: %s" % (path, error))
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise InputError("%s has no %s section" % (path, section))
    if not design["units"]:
        raise InputError("%s gives no UNITS DISTANCE MICRONS" % path)
    return design


def via_change(vias, via, layer):
    if via in vias:
        pair = vias[via]
    else:
        match = re.fullmatch(r"VIA(\d)(\d)\w*", via)
        pair = ("M" + match.group(1), "M" + match.group(2)) if match else None
    if not pair or layer not in pair:
        raise InputError("via %s has no known layer pair with %s" % (via, layer))
    return pair[1] if layer == pair[0] else pair[0]


def wire_lengths(wiring, vias, net):
    """Length per layer of one net's wiring, in database units."""
    lengths = defaultdict(float)
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = None
    point = None
    in_wiring = False

    def expect_point():
        nonlocal index
        if tokens[index] != "(":
            raise InputError("net %s: expected a point at '%s'" % (net, " ".join(tokens[index:index + 6])))
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        index = close + 1
        return values

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            in_wiring = keyword in WIRING
            index += 2
            if in_wiring:
                layer, point = tokens[index], None
                index += 1
            continue
        if not in_wiring:
            index += 1
            continue
        if token == "NEW":
            layer, point = tokens[index + 1], None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index += 1
            expect_point()
        elif token == "VIRTUAL":
            index += 1
            values = expect_point()
            point = (float(values[0]), float(values[1]))
        elif token == "(":
            values = expect_point()
            if len(values) < 2 or ("*" in values[:2] and point is None):
                raise InputError("net %s: unreadable point ( %s )" % (net, " ".join(values)))
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            if point is not None:
                lengths[layer] += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
        elif token in ORIENTATIONS:
            index += 1
        else:
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if following == "(":
                layer = via_change(vias, token, layer)
            index += 1
    return lengths


def hclk_tree(design, port):
    """Nets of a clock from its port, through buffers and inverters."""
    pin_net = {}
    for name, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = name
    start = pin_net.get(("PIN", port))
    if start is None:
        raise InputError("no net connects the port %s" % port)
    tree = [start]
    index = 0
    while index < len(tree):
        for instance, pin in design["nets"][tree[index]]:
            master = design["masters"].get(instance, "")
            if instance == "PIN" or pin in OUTPUT_PINS or not REPEATERS.match(master):
                continue
            following = pin_net.get((instance, "Y"))
            if following and following not in tree:
                tree.append(following)
        index += 1
    return tree, pin_net


def trunk_nets(design, prefixes):
    found = set()
    for name, connections in design["nets"].items():
        for instance, pin in connections:
            if pin in OUTPUT_PINS and instance.startswith(tuple(prefixes)):
                found.add(name)
    return found


def read_couplings(path, design, pin_net, tree, trunk):
    """Coupling of every node pair between the two sets, and each tree net's capacitance."""
    wanted = set(tree) | trunk
    names = {}
    delimiter = ":"
    scale = None
    seen = set()
    total = {}
    sides = {"tree": defaultdict(float), "trunk": defaultdict(float)}
    nets = design["nets"]

    def resolve(token):
        return names.get(token, token) if token.startswith("*") else token

    def net_of(node):
        if delimiter in node:
            prefix, suffix = node.rsplit(delimiter, 1)
            prefix = plain(resolve(prefix))
            if suffix.isdigit() and prefix in nets:
                return prefix
            if (prefix, suffix) in pin_net:
                return pin_net[(prefix, suffix)]
            return prefix if prefix in nets else None
        node = plain(resolve(node))
        return pin_net.get(("PIN", node), node if node in nets else None)

    current = None
    in_cap = False
    in_names = False
    try:
        with open(path) as spef:
            for line in spef:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "*NAME_MAP":
                    in_names = True
                    continue
                if in_names and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                    names[head] = words[1]
                    continue
                in_names = False
                if head == "*DELIMITER":
                    delimiter = words[1]
                elif head == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in CAP_UNITS:
                        raise InputError("%s: unreadable *C_UNIT" % path)
                    scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                elif head == "*D_NET":
                    name = plain(resolve(words[1]))
                    current = name if name in wanted else None
                    in_cap = False
                    if current:
                        seen.add(current)
                        total[current] = float(words[2])
                elif head == "*CAP":
                    in_cap = current is not None
                elif head.startswith("*"):
                    in_cap = False
                    if head == "*END":
                        current = None
                elif in_cap and len(words) == 4:
                    other = net_of(words[2])
                    value = float(words[3])
                    if current in tree and other in trunk:
                        sides["tree"][(current, other)] += value
                    elif current in trunk and other in tree:
                        sides["trunk"][(other, current)] += value
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if scale is None:
        raise InputError("%s has no *C_UNIT" % path)
    # A net with a single pin has no wire, so extraction writes nothing for it.
    missing = sorted(name for name in wanted - seen if len(nets[name]) > 1)
    if missing:
        raise InputError("%s has no *D_NET for %d nets of the hclk tree and the trunk, such as %s"
                         % (path, len(missing), ", ".join(missing[:4])))
    # Each coupling is written once under either net or under both.
    pairs = {}
    for pair in set(sides["tree"]) | set(sides["trunk"]):
        pairs[pair] = max(sides["tree"].get(pair, 0.0), sides["trunk"].get(pair, 0.0)) * scale
    tree_total = sum(total.get(name, 0.0) for name in tree) * scale
    return pairs, tree_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--spef", required=True, help="SPEF of the same layout")
    parser.add_argument("--port", default="hclk", help="clock port of the tree")
    parser.add_argument("--trunk", nargs="+", default=["ctrunk_", "ctap_"],
                        help="name prefixes of the instances that drive the trunk")
    parser.add_argument("--pairs", type=int, default=10, help="largest net pairs to list")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        tree, pin_net = hclk_tree(design, args.port)
        trunk = trunk_nets(design, args.trunk) - set(tree)
        if not trunk:
            raise InputError("%s has no net driven by an instance named %s*"
                             % (args.def_file, "* or ".join(args.trunk)))
        wiring = read_def(args.def_file, set(tree))["wiring"]
        lengths = {}
        for name in tree:
            if not wiring.get(name, "").strip():
                raise InputError("net %s of the %s tree has no wiring" % (name, args.port))
            lengths[name] = wire_lengths(wiring[name], design["vias"], name)
        pairs, tree_total = read_couplings(args.spef, design, pin_net, tree, trunk)
    except InputError as error:
        print("CLOCK COUPLING FAIL: %s" % error)
        return 1

    units = design["units"]
    layers = sorted({layer for per_net in lengths.values() for layer in per_net},
                    key=lambda layer: (len(layer), layer))
    print("%s tree: %d nets from port %s" % (args.port, len(tree), args.port))
    print("net\t" + "\t".join(layers) + "\ttotal_um")
    for name in tree:
        row = [lengths[name].get(layer, 0.0) / units for layer in layers]
        print(name + "\t" + "\t".join("%.1f" % value for value in row) + "\t%.1f" % sum(row))
    sums = [sum(per_net.get(layer, 0.0) for per_net in lengths.values()) / units for layer in layers]
    print("all\t" + "\t".join("%.1f" % value for value in sums) + "\t%.1f" % sum(sums))

    coupling = sum(pairs.values())
    print("%s tree capacitance %.2f fF, of which %.3f fF couples to the %d nets of the clk trunk"
          % (args.port, tree_total, coupling, len(trunk)))
    print("%s net\ttrunk net\tcoupling_fF" % args.port)
    for (tree_net, trunk_net), value in sorted(pairs.items(), key=lambda item: -item[1])[:args.pairs]:
        print("%s\t%s\t%.3f" % (tree_net, trunk_net, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
