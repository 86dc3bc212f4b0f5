#!/usr/bin/env python3
"""Static IR drop of the levels added per rail, from their sign-off reports."""

import argparse
import json
import re
import sys


def rail_drops(path, rails):
    """Drop of each rail in percent of the supply, from the ir check's items drop/NET."""
    with open(path) as report_file:
        report = json.load(report_file)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: the ir check was not run")
    items = {item["name"]: item for item in check.get("items", [])}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise ValueError(f"{path}: no drop/{rail} in the ir check")
        match = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ValueError(f"{path}: drop/{rail} has no value ({item.get('text', '')!r})")
        drops[rail] = float(match.group(1))

    # The figure is the worst net, so it must agree with the items.
    figure = check.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{path}: no figure ir_drop_pct")
    worst = figure["value"] if isinstance(figure, dict) else figure
    if abs(worst - max(drops.values())) > 1e-3 * max(1.0, worst):
        raise ValueError(f"{path}: ir_drop_pct {worst:g} is not the worst of {drops}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", nargs="+", required=True, metavar="LEVEL=REPORT",
                        help="sign-off report.json of each level")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--max-sum", type=float, default=3.0, help="limit of the summed drop in percent")
    args = parser.parse_args()

    table = {}
    failures = []
    for entry in args.report:
        level, _, path = entry.partition("=")
        if not path:
            parser.error(f"--report {entry}: expected LEVEL=REPORT")
        try:
            table[level] = rail_drops(path, args.rails)
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(str(error))

    if not failures:
        print(f"{'rail':6}" + "".join(f" {level:>12}" for level in table) + f" {'sum':>8}")
        for rail in args.rails:
            total = sum(drops[rail] for drops in table.values())
            print(f"{rail:6}" + "".join(f" {drops[rail]:11.3f}%" for drops in table.values()) + f" {total:7.3f}%")
            if total > args.max_sum:
                failures.append(f"{rail}: {total:.3f}% summed over {', '.join(table)} (at most {args.max_sum:g}%)")

    for failure in failures:
        print(f"IR FAIL: {failure}")
    if not failures:
        print(f"IR PASS: each rail's drop summed over {', '.join(table)} is at most {args.max_sum:g}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
