#!/usr/bin/env python3
"""SLVT share of the standard cells at each level and over the whole tile."""

import argparse
import re
import sys
from collections import Counter

VT_OF = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "FILL", "DECAP")


def read_masters(path):
    """Counts the components of a DEF by master."""
    masters = Counter()
    inside = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return masters
            elif inside and words[0] == "-":
                masters[words[2]] += 1
    raise ValueError(f"{path}: no complete COMPONENTS section")


def count(masters, blocks):
    """Standard cells by Vt, and instances of each hardened block."""
    by_vt = Counter()
    instances = Counter()
    for master, number in masters.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if master in blocks:
            instances[master] += number
        elif match and not master.startswith(PHYSICAL):
            by_vt[VT_OF[match.group(1)]] += number
    return by_vt, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="DEF of the top level")
    parser.add_argument("--block", nargs="+", default=[], metavar="MASTER=DEF:COUNT",
                        help="hardened block, its DEF and its instances in the top")
    parser.add_argument("--max-share", type=float, default=32.0, help="SLVT share limit in percent")
    args = parser.parse_args()

    levels = []
    failures = []
    blocks = {}
    for entry in args.block:
        match = re.fullmatch(r"(\w+)=(.+):(\d+)", entry)
        if not match:
            parser.error(f"--block {entry}: expected MASTER=DEF:COUNT")
        blocks[match.group(1)] = (match.group(2), int(match.group(3)))

    try:
        top_by_vt, instances = count(read_masters(args.top), blocks)
        levels.append(("top", args.top, top_by_vt, 1))
        for master, (path, expected) in blocks.items():
            by_vt, _ = count(read_masters(path), {})
            levels.append((master, path, by_vt, instances[master]))
            if instances[master] != expected:
                failures.append(f"{args.top} holds {instances[master]} instances of {master}, expected {expected}")
    except (OSError, ValueError) as error:
        print(f"SLVT FAIL: {error}")
        return 1

    whole = Counter()
    print(f"{'level':12} {'cells':>8} {'SLVT':>7} {'share':>7}  source")
    for name, path, by_vt, copies in levels:
        cells = sum(by_vt.values())
        if cells == 0:
            failures.append(f"{path} has no standard cells")
            continue
        share = 100.0 * by_vt["SLVT"] / cells
        print(f"{name:12} {cells:8d} {by_vt['SLVT']:7d} {share:6.2f}%  {path}")
        if share > args.max_share:
            failures.append(f"{name}: {share:.2f}% SLVT (at most {args.max_share:g}%)")
        for vt, number in by_vt.items():
            whole[vt] += copies * number

    cells = sum(whole.values())
    if cells:
        share = 100.0 * whole["SLVT"] / cells
        print(f"{'whole tile':12} {cells:8d} {whole['SLVT']:7d} {share:6.2f}%  blocks counted by their instances")
        if share > args.max_share:
            failures.append(f"whole tile: {share:.2f}% SLVT (at most {args.max_share:g}%)")

    for failure in failures:
        print(f"SLVT FAIL: {failure}")
    if not failures:
        print(f"SLVT PASS: every level and the whole tile at most {args.max_share:g}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
