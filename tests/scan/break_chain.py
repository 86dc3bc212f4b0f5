#!/usr/bin/env python3
"""Copies a netlist with the scan input of one chain's flop tied low."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instance = None
    with open(args.chains) as chains:
        next(chains)
        for line in chains:
            chain, position, name = line.split("\t")[:3]
            if int(chain) == args.chain and int(position) == args.position:
                instance = name
    if instance is None:
        print(f"no flop {args.position} in chain {args.chain}")
        return 1

    text = Path(args.netlist).read_text()
    escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance + " "
    start = text.find(" " + escaped)
    if start < 0:
        print(f"no instance {instance} in {args.netlist}")
        return 1
    end = text.index(";", start)
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        print(f"{instance} has no scan input")
        return 1
    Path(args.out).write_text(text[:start] + cell + text[end:])
    print(f"scan input of {instance} (chain {args.chain}, flop {args.position}) tied low in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
