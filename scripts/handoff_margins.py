#!/usr/bin/env python3
"""Write the hold margins of the top's outputs from the spreads that its Liberty sessions measured."""
import argparse
import math
import re
import sys


def read_spread(path):
    spread = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = re.fullmatch(r"(\S+) (-?[0-9]+\.[0-9])\n?", line)
            if not match:
                sys.exit(f"{path} line {number}: cannot read '{line.rstrip()}'")
            spread[match.group(1)] = float(match.group(2))
    if not spread:
        sys.exit(f"{path}: no output groups")
    return spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("spreads", nargs="+", help="CORNER=PATH, one per corner")
    args = parser.parse_args()

    lines = ["group check corner margin_ps"]
    for item in args.spreads:
        corner, path = item.split("=", 1)
        for group, gap in read_spread(path).items():
            # whole picoseconds up, and 1 ps for the table's interpolation at 10 fF
            lines.append(f"{group} output_min {corner} {math.ceil(gap) + 1.0:.1f}")

    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
