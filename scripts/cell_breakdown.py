#!/usr/bin/env python3
"""Cells of a routed top by the names that the layout tool gives them."""

import argparse
import re
import sys

# kind, pattern on the instance name; the first match decides
KINDS = [
    ("clock tree and walker and gate clock delays", re.compile(r"^(clkbuf|clkload|cts)|_clk_delay")),
    ("timing repair", re.compile(r"^(rebuffer|split|gate_clone)")),
    ("hold", re.compile(r"^hold")),
    ("slew, load and length", re.compile(r"^(load_slew|max_length|max_cap|wire)")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("remapped and cloned", re.compile(r"^(remap|clone)")),
    ("synthesis and scan", re.compile(r".")),
]
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--block", default="rse_walker", help="hardened block master, not counted")
    args = parser.parse_args()

    try:
        with open(args.def_file) as def_file:
            text = def_file.read()
    except OSError as error:
        sys.exit("cells: %s" % error)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("cells: %s has no COMPONENTS section" % args.def_file)

    counts = dict.fromkeys([kind for kind, _pattern in KINDS], 0)
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        sys.exit("cells: read %d components, the section says %s" % (len(entries), section.group(1)))
    skipped = 0
    for name, master in entries:
        if master == args.block or SKIPPED.match(master):
            skipped += 1
            continue
        for kind, pattern in KINDS:
            if pattern.search(name):
                counts[kind] += 1
                break
    for kind, count in counts.items():
        print("%-46s %8d" % (kind, count))
    print("%-46s %8d" % ("all, without taps, fillers and blocks", sum(counts.values())))


if __name__ == "__main__":
    main()
