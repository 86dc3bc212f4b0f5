"""Copies the bump feed points that the finish stage wrote into the [power]
table of the tile's sign-off configuration, between its two marker lines."""

import argparse
import sys

BEGIN = "# bump feed points: written by make power-sources-rse_tile from the finish stage"
END = "# end of bump feed points"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sources", required=True, help="the finish stage's power_sources.toml")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    args = parser.parse_args()

    lines = open(args.config).read().splitlines()
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        sys.exit(f"{args.config}: needs exactly one pair of bump feed point markers")
    first, last = lines.index(BEGIN), lines.index(END)
    if last < first:
        sys.exit(f"{args.config}: the markers are out of order")

    sources = [line for line in open(args.sources).read().splitlines() if line.strip()]
    nets = [line.split("=")[0].strip() for line in sources]
    if sorted(nets) != ["sources.VDD", "sources.VSS"]:
        sys.exit(f"{args.sources}: expected VDD and VSS feed points, found {nets}")

    lines[first + 1:last] = sources
    with open(args.config, "w") as out:
        out.write("\n".join(lines) + "\n")
    counts = {net: line.count("[") - 1 for net, line in zip(nets, sources)}
    print(f"{args.config}: feed points {counts}")


if __name__ == "__main__":
    main()
