#!/usr/bin/env python3
"""One goal of flat timing across the corners that it covers, from each session's log."""

import argparse
import re
import sys


def session_goal(path, mode, corner, goal):
    """The figure and word of the goal's line in one session's log, or None."""
    pattern = re.compile(rf"^FLAT GOALS \({re.escape(mode)}, {re.escape(corner)}\): "
                         rf"{re.escape(goal)}: (.*), (met|missed)$")
    try:
        with open(path) as log:
            for line in log:
                match = pattern.match(line.rstrip("\n"))
                if match:
                    figure = re.match(r"(worst \S+ ps|not measured)", match.group(1))
                    return (figure.group(1) if figure else match.group(1)), match.group(2)
    except OSError:
        return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the MODE_CORNER.log files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--run", nargs="+", required=True, help="corners that this run timed")
    parser.add_argument("--corners", nargs="+", required=True, help="corners that the goal covers")
    parser.add_argument("--goal", required=True, help="the goal's text up to its colon")
    args = parser.parse_args()

    status = 0
    for mode in args.modes:
        parts = []
        words = []
        for corner in args.corners:
            if corner not in args.run:
                parts.append(f"{corner} not run")
                words.append("not run")
                continue
            found = session_goal(f"{args.dir}/{mode}_{corner}.log", mode, corner, args.goal)
            if found is None:
                parts.append(f"{corner} no goal line")
                words.append("missing")
                status = 1
                continue
            figure, word = found
            parts.append(f"{corner} {figure} {word}")
            words.append(word)
        if all(word == "met" for word in words):
            verdict = "met"
        elif "missed" in words or "missing" in words:
            verdict = "missed"
        else:
            left = [corner for corner, word in zip(args.corners, words) if word == "not run"]
            verdict = f"not met ({' and '.join(left)} not run)"
        corners = ", ".join(args.corners[:-1]) + " and " + args.corners[-1] if len(args.corners) > 1 \
            else args.corners[0]
        print(f"FLAT GOALS ({mode}, {' '.join(args.corners)}): {args.goal} at {corners}: "
              f"{', '.join(parts)}, {verdict}")
        if "missing" in words:
            print(f"FLAT TIMING FAIL ({mode}): no '{args.goal}' line in the log of a corner that was run")
    return status


if __name__ == "__main__":
    sys.exit(main())
