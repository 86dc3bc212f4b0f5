#!/usr/bin/env python3
"""Cells of a routed top by the names that the layout tool and the flow give them."""

import argparse
import re
import sys

# Hold cells: repair's own, and the ECO's before an output port (PORT_holdN)
# or after an input port (PORT_in_holdN), PORT with every other character as _
REPAIR_HOLD = re.compile(r"^hold\d+$")
ECO_INPUT_HOLD = re.compile(r"^(\w+)_in_hold\d+$")
ECO_OUTPUT_HOLD = re.compile(r"^(\w+)_hold\d+$")
HOLD = re.compile("|".join(pattern.pattern for pattern in (REPAIR_HOLD, ECO_INPUT_HOLD, ECO_OUTPUT_HOLD)))

# kind, pattern on the instance name; the first match decides
KINDS = [
    ("clock tree and walker and gate clock delays", re.compile(r"^(clkbuf|clkload|cts)|_clk_delay")),
    ("clock trunk, taps and padding", re.compile(r"^(ctrunk_|ctap_|cpad_)|_cpad\d*$")),
    ("timing repair", re.compile(r"^(rebuffer|split|gate_clone)")),
    ("hold", HOLD),
    ("slew, load and length", re.compile(r"^(load_slew|max_length|max_cap|wire)")),
    ("port buffers and constant-output ties", re.compile(r"^(input|output)\d|_const_(buf\d*|tie)$")),
    ("remapped and cloned", re.compile(r"^(remap|clone)")),
    ("synthesis and scan", re.compile(r".")),
]
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class DefError(Exception):
    pass


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    raise DefError("no kind for %s" % name)


def read_sections(path, names):
    """The DESIGN name and, for each named section, its count and lines."""
    sections = {}
    design = None
    current = None
    try:
        with open(path) as def_file:
            for line in def_file:
                if current is not None:
                    if line.split() == ["END", current]:
                        current = None
                        # The wires follow the components, and most callers need none of them.
                        if len(sections) == len(names):
                            break
                    else:
                        sections[current][1].append(line)
                    continue
                words = line.split()
                if len(words) >= 2 and words[0] == "DESIGN":
                    design = words[1]
                elif len(words) == 3 and words[0] in names and words[2] == ";" and words[1].isdigit():
                    current = words[0]
                    sections[current] = (int(words[1]), [])
    except (OSError, UnicodeDecodeError) as error:
        raise DefError("cannot read %s: %s" % (path, error))
    if current is not None:
        raise DefError("%s ends inside its %s section" % (path, current))
    for name in names:
        if name not in sections:
            raise DefError("%s has no %s section" % (path, name))
    if design is None:
        raise DefError("%s has no DESIGN line" % path)
    return design, sections


def read_components(path, section):
    """Instance name to master, in the order of the COMPONENTS section."""
    expected, lines = section
    components = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "+":
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError("%s: unparsed line %d of COMPONENTS: %s" % (path, number, line.strip()[:80]))
        components[words[1]] = words[2]
    if len(components) != expected:
        raise DefError("%s: read %d components, the section says %d" % (path, len(components), expected))
    return components


def count_kinds(components, block):
    counts = dict.fromkeys([kind for kind, _pattern in KINDS], 0)
    for name, master in components.items():
        if master == block or SKIPPED.match(master):
            continue
        counts[kind_of(name)] += 1
    return counts


def print_kinds(counts):
    for kind, count in counts.items():
        print("%-46s %8d" % (kind, count))
    print("%-46s %8d" % ("all, without taps, fillers and blocks", sum(counts.values())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--block", default="rse_walker", help="hardened block master, not counted")
    args = parser.parse_args()

    try:
        _design, sections = read_sections(args.def_file, ["COMPONENTS"])
        counts = count_kinds(read_components(args.def_file, sections["COMPONENTS"]), args.block)
    except DefError as error:
        print("CELLS FAIL: %s" % error)
        return 1
    print_kinds(counts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
