#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_report.py
# Drop, power, worst cells and drop map of each rail
# ----------------------------------------------------------------------------

import argparse
import csv
import pathlib
import re
import shutil
import struct
import sys
import textwrap
import zlib

RAILS = {"VDD": 0.70, "VDD_PIX": 0.70, "VSS": 0.0}
SUPPLY_VOLTS = 0.70
WORST_COUNT = 20
PIXELS_PER_MICRON = 2
GAP = 8


def read_drops(path, volts):
    drops = {}
    try:
        with open(path, newline="") as file:
            for row in csv.DictReader(file):
                point = (float(row["X location"]), float(row["Y location"]))
                drop = abs(float(row["Voltage"]) - volts)
                name = row["Instance"]
                if drop > drops.get(name, (0.0, point))[0] or name not in drops:
                    drops[name] = (drop, point)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"ir report: {path}: {error}")
    if not drops:
        sys.exit(f"ir report: {path} holds no cell")
    return drops


def read_rail_power(path):
    # The analysis of each net reports the power that it carries. A power
    # line counts only for the net named last before it, so a net without
    # one never takes the next net's figure.
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"ir report: {error}")
    power = {}
    net = None
    for line in lines:
        named = re.match(r"Net\s*:\s*(\S+)\s*$", line)
        total = re.match(r"Total power\s*:\s*(\S+) W\s*$", line)
        if named:
            net = named.group(1)
        elif total and net is not None:
            try:
                power[net] = float(total.group(1))
            except ValueError:
                sys.exit(f"ir report: {path} gives '{total.group(1)}' as the power of {net}")
            net = None
    missing = [rail for rail in RAILS if rail not in power]
    if missing:
        sys.exit(f"ir report: {path} gives no power for {', '.join(missing)}")
    return power


def colour(fraction):
    # Blue through green to red as the drop nears the worst of all rails.
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 0.5:
        return (0, int(510 * fraction), int(255 * (1 - 2 * fraction)))
    return (int(510 * (fraction - 0.5)), int(255 * (2 - 2 * fraction)), 0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Reports the static drop of each rail.")
    parser.add_argument("ir", help="output folder of the drop analysis")
    parser.add_argument("out")
    arguments = parser.parse_args()
    source = pathlib.Path(arguments.ir)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    for name in ("summary.txt", "power.txt"):
        if not (source / name).is_file():
            sys.exit(f"ir report: {source / name} is missing")
        shutil.copy(source / name, out / name)

    power = read_rail_power(source / "ir.log")
    macros = re.search(r"(\d+) macros at ([\d.]+) mW each", (source / "summary.txt").read_text())
    if not macros:
        sys.exit(f"ir report: {source / 'summary.txt'} gives no macro power")
    note = ("Power of each rail at TT in the static drop run, with that run's activity of the peak "
            f"workload and each of the {macros.group(1)} macros at {macros.group(2)} mW, which the "
            "typical-only macro model lacks. The figures are estimates. Currents are at "
            f"{SUPPLY_VOLTS:.2f} V, and VSS returns the current of both supplies.")
    lines = textwrap.wrap(note, 88) + ["", f"{'Rail':<8} {'Power (mW)':>11} {'Current (mA)':>13}"]
    for rail in RAILS:
        lines.append(f"{rail:<8} {1000 * power[rail]:>#11.3g} {1000 * power[rail] / SUPPLY_VOLTS:>#13.3g}")
    (out / "rail_power.txt").write_text("\n".join(lines) + "\n")

    drops = {rail: read_drops(source / f"{rail}.voltage.csv", volts) for rail, volts in RAILS.items()}

    lines = []
    for rail, cells in drops.items():
        ranked = sorted(cells.items(), key=lambda item: -item[1][0])[:WORST_COUNT]
        lines += [f"{rail}: {WORST_COUNT} cells with the largest drop", "",
                  f"{'Drop (mV)':>10} {'Drop (%)':>9} {'X (um)':>9} {'Y (um)':>9}  Instance"]
        for name, (drop, (x, y)) in ranked:
            lines.append(f"{1000 * drop:>10.2f} {100 * drop / 0.70:>9.2f} {x:>9.2f} {y:>9.2f}  {name}")
        lines.append("")
    (out / "worst_instances.txt").write_text("\n".join(lines))

    # One panel a rail, stacked from the top in the order of RAILS, on a
    # common colour scale.
    points = [point for cells in drops.values() for _, point in cells.values()]
    width_um = max(x for x, _ in points)
    height_um = max(y for _, y in points)
    worst = max(drop for cells in drops.values() for drop, _ in cells.values())
    panel_width = int(width_um * PIXELS_PER_MICRON) + 1
    panel_height = int(height_um * PIXELS_PER_MICRON) + 1
    height = len(RAILS) * panel_height + (len(RAILS) - 1) * GAP
    pixels = [[(255, 255, 255)] * panel_width for _ in range(height)]
    for index, cells in enumerate(drops.values()):
        top = index * (panel_height + GAP)
        for row in range(top, top + panel_height):
            pixels[row] = [(40, 40, 40)] * panel_width
        for drop, (x, y) in cells.values():
            column = int(x * PIXELS_PER_MICRON)
            row = top + panel_height - 1 - int(y * PIXELS_PER_MICRON)
            if pixels[row][column] == (40, 40, 40) or colour(drop / worst) > pixels[row][column]:
                pixels[row][column] = colour(drop / worst)
    write_png(out / "drop_map.png", panel_width, height, pixels)

    (out / "drop_map.txt").write_text(
        f"drop_map.png shows {', '.join(RAILS)} from the top, {PIXELS_PER_MICRON} pixels a micron, north up.\n"
        f"Each pixel is the largest drop of the cells there, from blue at 0 through green to red at "
        f"{1000 * worst:.2f} mV, the worst of all rails. Dark grey holds no cell pin.\n")
    print((source / "summary.txt").read_text(), end="")
    print((out / "rail_power.txt").read_text(), end="")


if __name__ == "__main__":
    main()
