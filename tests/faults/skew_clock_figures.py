#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# skew_clock_figures.py
# Clock figures with late registers and one early macro
# ----------------------------------------------------------------------------

import argparse
import sys


def shifted(fields, shift):
    return fields[:4] + [f"{float(value) + shift:.1f}" for value in fields[4:7]]


def main():
    parser = argparse.ArgumentParser(description="Moves the clk registers later and one macro earlier.")
    parser.add_argument("figures")
    parser.add_argument("output")
    parser.add_argument("--shift", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    with open(arguments.figures) as file:
        rows = [line.split("\t") for line in file.read().splitlines()]

    # The macro that leads its registers most is moved, so that it leaves
    # the window on the early side whenever the shift allows it to.
    launches = [row for row in rows if row[0] == "arrival" and row[1].startswith("launch.")]
    registers = [row for row in rows if row[0] == "arrival" and (row[1] == "clk" or row[1].startswith("clk."))]
    if not launches or not registers:
        sys.exit(f"skew_clock_figures: no launch or clk rows in {arguments.figures}")
    early = min(launches, key=lambda row: float(row[5]))

    with open(arguments.output, "w") as file:
        for row in rows:
            if row in registers:
                row = shifted(row, arguments.shift)
            elif row is early:
                row = shifted(row, -arguments.shift)
            file.write("\t".join(row) + "\n")
    macro = early[1][len("launch."):]
    print(f"Skewed clock figures: clk registers {arguments.shift:g} ps later, macro {macro} "
          f"{arguments.shift:g} ps earlier")


if __name__ == "__main__":
    main()
