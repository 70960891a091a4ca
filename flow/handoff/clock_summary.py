#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_summary.py
# Table of clock arrivals by corner
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

CLOCKS = ["clk", "axi_clk"]
KINDS = {"registers": "registers", "macros": "macro clock pins"}


def read_corner(path, corner):
    rows, references = {}, {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"clock summary: {error}")
    if not lines or lines[0] != f"corner\t{corner}":
        sys.exit(f"clock summary: {path} is not the file of corner {corner}")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            if len(words) == 4 and words[1] == "reference":
                references[words[0]] = (words[2], float(words[3]))
            elif len(words) == 6 and words[1] in KINDS:
                rows[(words[0], words[1])] = (int(words[2]), *(float(word) for word in words[3:]))
            else:
                raise ValueError("unexpected line")
        except ValueError as error:
            sys.exit(f"clock summary: {path}:{number}: {error}")
    for clock in CLOCKS:
        if (clock, "registers") not in rows or clock not in references:
            sys.exit(f"clock summary: {path} gives no registers or no reference register of {clock}")
    return rows, references


def main():
    parser = argparse.ArgumentParser(description="Joins the clock arrivals of every corner.")
    parser.add_argument("work", help="folder of the corners' files")
    parser.add_argument("output")
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    corners = {corner: read_corner(pathlib.Path(arguments.work) / f"clocks_{corner}.tsv", corner)
               for corner in arguments.corners}
    order = list(KINDS)
    rows = sorted({key for found, _ in corners.values() for key in found},
                  key=lambda key: (CLOCKS.index(key[0]) if key[0] in CLOCKS else len(CLOCKS), key[0],
                                   order.index(key[1])))

    heading = f"{'':<26} {'':>6}" + "".join(f"  {corner:^22}" for corner in arguments.corners)
    columns = f"{'Sinks':<26} {'Count':>6}" + "  {:>6} {:>7} {:>7}".format("Min", "Mean", "Max") * len(corners)
    lines = ["Clock arrivals in ps from the clock port, func mode, hand-off SPEF of each corner.",
             "Each arrival is midway between early and late. The reference register is the one",
             "that the stand-alone SDC counts the port budgets from, the register clocked",
             "nearest the mean arrival.", "", heading, columns]
    for clock, kind in rows:
        counts = {found[(clock, kind)][0] for found, _ in corners.values() if (clock, kind) in found}
        if len(counts) != 1 or any((clock, kind) not in found for found, _ in corners.values()):
            sys.exit(f"clock summary: the corners differ in their {clock} {KINDS[kind]}")
        line = f"{clock + ' ' + KINDS[kind]:<26} {counts.pop():>6}"
        for found, _ in corners.values():
            _, low, mean, high = found[(clock, kind)]
            line += f"  {low:>6.1f} {mean:>7.1f} {high:>7.1f}"
        lines.append(line)

    lines += ["", f"{'Clock':<8} {'Corner':<6} {'Arrival':>7}  Reference register"]
    for clock in CLOCKS:
        for corner, (_, references) in corners.items():
            name, arrival = references[clock]
            lines.append(f"{clock:<8} {corner:<6} {arrival:>7.1f}  {name}")

    text = "\n".join(line.rstrip() for line in lines) + "\n"
    pathlib.Path(arguments.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
