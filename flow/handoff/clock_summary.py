#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_summary.py
# Clock arrivals and clock to output by corner
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

CLOCKS = ["clk", "axi_clk"]
KINDS = {"registers": "registers", "macros": "macro clock pins"}


def read_corner(path, corner):
    rows, references, outputs = {}, {}, {}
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
            elif len(words) == 5 and words[0] == "output":
                outputs[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif len(words) == 2 and words[0] == "untimed":
                outputs[words[1]] = None
            else:
                raise ValueError("unexpected line")
        except ValueError as error:
            sys.exit(f"clock summary: {path}:{number}: {error}")
    for clock in CLOCKS:
        if (clock, "registers") not in rows or clock not in references:
            sys.exit(f"clock summary: {path} gives no registers or no reference register of {clock}")
    return rows, references, outputs


def port_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def clock_to_output(corners, path):
    """Writes the earliest and latest output change from the reference arrival of its clock."""
    ports = {name for *_, outputs in corners.values() for name in outputs}
    if not ports:
        sys.exit("clock summary: the corners give no outputs")
    for corner, (_, _, outputs) in corners.items():
        if set(outputs) != ports:
            sys.exit(f"clock summary: corner {corner} lacks the outputs {', '.join(sorted(ports - set(outputs)))}")
    timed = sorted((name for name in ports if all(outputs[name] for *_, outputs in corners.values())),
                   key=port_key)
    untimed = sorted(ports - set(timed), key=port_key)
    if not timed:
        sys.exit("clock summary: no output is reached from a register")

    margins = {}
    for name in timed:
        for corner, (_, references, outputs) in corners.items():
            clock, earliest, latest = outputs[name]
            reference = references[clock][1]
            margins[(name, corner)] = (clock, earliest - reference, latest - reference)

    buses = {}
    for name in timed:
        base, bit = port_key(name)
        buses.setdefault(base, []).append((name, bit))

    def row(label, names):
        clocks = {margins[(name, corner)][0] for name in names for corner in corners}
        line = f"{label:<22} {'/'.join(sorted(clocks)):<11}"
        for corner in corners:
            line += "  {:>8.1f} {:>7.1f}".format(min(margins[(name, corner)][1] for name in names),
                                                 max(margins[(name, corner)][2] for name in names))
        return line

    heading = f"{'':<22} {'':<11}" + "".join(f"  {corner:^16}" for corner in corners)
    columns = f"{'Port':<22} {'Clock':<11}" + "  {:>8} {:>7}".format("Earliest", "Latest") * len(corners)
    by_bus = [heading, columns]
    for base, bits in sorted(buses.items()):
        label = base if bits[0][1] < 0 else f"{base}[{max(bit for _, bit in bits)}:{min(bit for _, bit in bits)}]"
        by_bus.append(row(label, [name for name, _ in bits]))
    least = {corner: min(timed, key=lambda name: margins[(name, corner)][1]) for corner in corners}
    by_bus += ["", "Least earliest: " + ", ".join(
        f"{margins[(least[corner], corner)][1]:.1f} ps at {corner} ({least[corner]})" for corner in corners)]

    lines = ["Clock to output in ps, func mode, hand-off SPEF of each corner: the change of each",
             "output after a launching edge, counted from the reference arrival of its clock",
             "(clocks.txt). Earliest is on early delays and latest on late delays, with the",
             "constraints' clock driver, output load and derate. The least earliest figure is the",
             "block's hold margin at that corner before the top's uncertainty and hold time.", "",
             "By bus", ""] + by_bus + ["", "Every output", "", heading, columns]
    lines += [row(name, [name]) for name in timed]
    if untimed:
        lines += ["", "Reached from no register (tied): " + ", ".join(untimed)]

    pathlib.Path(path).write_text("\n".join(line.rstrip() for line in lines) + "\n")
    return "\n".join(line.rstrip() for line in by_bus) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Joins the clock arrivals of every corner.")
    parser.add_argument("work", help="folder of the corners' files")
    parser.add_argument("output")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--outputs", help="clock to output report")
    arguments = parser.parse_args()

    corners = {corner: read_corner(pathlib.Path(arguments.work) / f"clocks_{corner}.tsv", corner)
               for corner in arguments.corners}
    order = list(KINDS)
    rows = sorted({key for found, _, _ in corners.values() for key in found},
                  key=lambda key: (CLOCKS.index(key[0]) if key[0] in CLOCKS else len(CLOCKS), key[0],
                                   order.index(key[1])))

    heading = f"{'':<26} {'':>6}" + "".join(f"  {corner:^22}" for corner in arguments.corners)
    columns = f"{'Sinks':<26} {'Count':>6}" + "  {:>6} {:>7} {:>7}".format("Min", "Mean", "Max") * len(corners)
    lines = ["Clock arrivals in ps from the clock port, func mode, hand-off SPEF of each corner.",
             "Each arrival is midway between early and late. The reference register is the one",
             "that the stand-alone SDC counts the port budgets from, the register clocked",
             "nearest the mean arrival.", "", heading, columns]
    for clock, kind in rows:
        counts = {found[(clock, kind)][0] for found, _, _ in corners.values() if (clock, kind) in found}
        if len(counts) != 1 or any((clock, kind) not in found for found, _, _ in corners.values()):
            sys.exit(f"clock summary: the corners differ in their {clock} {KINDS[kind]}")
        line = f"{clock + ' ' + KINDS[kind]:<26} {counts.pop():>6}"
        for found, _, _ in corners.values():
            _, low, mean, high = found[(clock, kind)]
            line += f"  {low:>6.1f} {mean:>7.1f} {high:>7.1f}"
        lines.append(line)

    lines += ["", f"{'Clock':<8} {'Corner':<6} {'Arrival':>7}  Reference register"]
    for clock in CLOCKS:
        for corner, (_, references, _) in corners.items():
            name, arrival = references[clock]
            lines.append(f"{clock:<8} {corner:<6} {arrival:>7.1f}  {name}")

    text = "\n".join(line.rstrip() for line in lines) + "\n"
    pathlib.Path(arguments.output).write_text(text)
    print(text, end="")
    if arguments.outputs:
        print("\nClock to output, ps from the reference arrival\n")
        print(clock_to_output(corners, arguments.outputs), end="")


if __name__ == "__main__":
    main()
