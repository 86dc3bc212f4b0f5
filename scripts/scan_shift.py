#!/usr/bin/env python3
"""Writes the set-up of a scan shift simulation of one level's netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def read_lengths(path):
    counts = Counter()
    with open(path) as chains:
        header = chains.readline().split("\t")
        if header[:2] != ["chain", "position"]:
            raise ValueError(f"{path}: no chain list header")
        for line in chains:
            if line.strip():
                counts[int(line.split("\t")[0])] += 1
    return counts


def read_spare_prefix(path):
    match = re.search(r"^set\s+spare_prefix\s+(\S+)", Path(path).read_text(), re.M)
    if not match:
        raise ValueError(f"{path}: no spare_prefix")
    return match.group(1)


def read_ports(text, top):
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {top} in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the flow: chain, position, instance, inverted")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports, all driven by the shift clock")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--bench", required=True, help="the shift harness")
    parser.add_argument("--block-chains", help="chain list of a hardened block whose chains come first, each copy in turn")
    parser.add_argument("--block-copies", type=int, default=0, help="instances of that block")
    parser.add_argument("--spares", help="the flow's spare cell settings, whose prefix marks flops that stay off the chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    ports = read_ports(text, args.top)
    lengths = read_lengths(args.chains)
    if args.block_chains:
        block = read_lengths(args.block_chains)
        for copy in range(args.block_copies):
            for chain, length in block.items():
                lengths[copy * len(block) + chain] = length
    for port in ["scan_en", "scan_in", "scan_out", *args.clocks]:
        if port not in ports:
            print(f"SCAN FAIL {args.top}: the netlist has no port {port}")
            return 1

    width = ports["scan_in"][1]
    chains = int(re.match(r"\[(\d+):0\]", width).group(1)) + 1 if width else 1
    if sorted(lengths) != list(range(chains)):
        print(f"SCAN FAIL {args.top}: the chain list numbers chains {sorted(lengths)}, the netlist has {chains}")
        return 1

    # Every scan flop of this level is on its chain list except the spare flops,
    # whose scan inputs and enables stay tied until a metal fix takes them.
    spare_prefix = read_spare_prefix(args.spares) if args.spares else None
    body = re.search(rf"^module\s+{re.escape(args.top)}\s*\(.*?^endmodule", text, re.S | re.M).group(0)
    flops = re.findall(r"^\s*SDF\w+\s+\\?(\S+)\s*\(", body, re.M)
    spares = [name for name in flops if spare_prefix and name.startswith(spare_prefix)]
    listed = sum(read_lengths(args.chains).values())
    if len(flops) - len(spares) != listed:
        print(f"SCAN FAIL {args.top}: the netlist has {len(flops) - len(spares)} scan flops"
              f"{f' besides {len(spares)} spare ones' if spares else ''}, the chain list {listed}")
        return 1
    if spares:
        print(f"scan shift of {args.top}: {len(spares)} spare flops ({spare_prefix}*) on no chain, as their scan inputs are tied")

    # Physical cells have no ports and no model.
    empty = sorted(set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(\s*\)\s*;", text, re.M)))

    # Liberty gives no function for the clock gates, and the clock tree resizes them.
    # A block's netlist among the models may use gates that the top does not.
    modelled = set()
    used = set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", text, re.M))
    for model in args.models:
        model_text = Path(model).read_text()
        modelled.update(re.findall(r"^\s*module\s+(\w+)", model_text, re.M))
        used.update(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", model_text, re.M))
    gates = sorted(used - modelled)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = [f"module {name} ();\nendmodule\n" for name in empty]
    cells += [GATE_MODEL.format(name=name) for name in gates]
    (out / "cells.v").write_text("\n".join(cells))

    # Resets are held inactive, and every other input at 0.
    connections = []
    for name, (direction, _) in ports.items():
        if name in args.clocks:
            value = "clk"
        elif name == "scan_en":
            value = "scan_en"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'1" if name.endswith("_n") else "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    setup = [
        f"localparam int CHAINS = {chains};",
        "localparam int LENGTHS [CHAINS] = '{" + ", ".join(str(lengths[chain]) for chain in range(chains)) + "};",
        f"localparam string TOP = \"{args.top}\";",
        "",
    ]
    (out / "scan_setup.svh").write_text("\n".join(setup))
    instance = [f"{args.top} dut (", ",\n".join(connections), ");", ""]
    (out / "scan_dut.svh").write_text("\n".join(instance))

    files = [str(Path(model).resolve()) for model in args.models]
    files += [str((out / "cells.v").resolve()), str(Path(args.netlist).resolve()),
              f"+incdir+{out.resolve()}", str(Path(args.bench).resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan shift of {args.top}: {chains} chains, lengths {min(lengths.values())} to {max(lengths.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
