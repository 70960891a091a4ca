#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_table.py
# Clock figures of each corner in one table
# ----------------------------------------------------------------------------

import argparse
import sys

CORNER_NAMES = {"slow": "SS", "fast": "FF"}


class TableError(Exception):
    pass


def read_corner(path):
    corner = None
    database = None
    arrivals = {}
    areas = {}
    order = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "database" and len(fields) == 2:
                database = fields[1]
            elif fields[0] == "arrival" and len(fields) == 7:
                count = int(fields[3])
                values = [float(value) for value in fields[4:7]]
                arrivals[fields[1]] = (fields[2], count, values)
                order.append(fields[1])
            elif fields[0] == "area" and len(fields) == 4:
                areas[fields[1]] = (fields[2], float(fields[3]))
            else:
                raise ValueError
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line: {line}")
    if corner is None or database is None or not arrivals or not areas:
        raise TableError(f"{path}: corner, database, arrivals or areas missing")
    return {"corner": corner, "database": database, "arrivals": arrivals, "areas": areas, "order": order}


def check_agreement(corners):
    first = corners[0]
    for other in corners[1:]:
        if other["database"] != first["database"]:
            raise TableError(f"corners {first['corner']} and {other['corner']} measured different databases")
        if other["order"] != first["order"]:
            missing = set(first["order"]) ^ set(other["order"])
            raise TableError(f"corners {first['corner']} and {other['corner']} differ in rows: {sorted(missing)}")
        for key in first["order"]:
            if other["arrivals"][key][1] != first["arrivals"][key][1]:
                raise TableError(f"row {key} has different counts at {first['corner']} and {other['corner']}")
        if other["areas"] != first["areas"]:
            raise TableError(f"areas differ between {first['corner']} and {other['corner']}")


def format_table(corners):
    first = corners[0]
    labels = [first["arrivals"][key][0] for key in first["order"]]
    label_width = max(len("Figure"), *(len(label) for label in labels)) + 2
    group = "{:>8}{:>8}{:>8}{:>8}"
    group_width = 32

    lines = [f"Clock figures of {first['database']}", ""]
    lines += [
        "Late rising arrivals at the clock pins, in ps from the clock port, with the",
        "constraints' derates, on wires extracted with the platform's rules. Macro rows",
        "compare each macro with the registers of its clock that launch into its inputs",
        "or capture its outputs, pin by pin. Spread is the maximum less the minimum.",
        "",
    ]
    heading = " " * (label_width + 7)
    for corner in corners:
        name = CORNER_NAMES.get(corner["corner"], corner["corner"])
        heading += "  " + name.center(group_width)
    lines.append(heading.rstrip())
    columns = f"{'Figure':<{label_width}}{'Count':>7}"
    for _ in corners:
        columns += "  " + group.format("Min", "Mean", "Max", "Spread")
    lines.append(columns)
    lines.append("-" * len(columns))

    for key in first["order"]:
        label, count, _ = first["arrivals"][key]
        line = f"{label:<{label_width}}{count:>7}"
        for corner in corners:
            low, mean, high = corner["arrivals"][key][2]
            if count == 1:
                line += "  " + group.format("", f"{mean:.1f}", "", "")
            else:
                line += "  " + group.format(f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{high - low:.1f}")
        lines.append(line.rstrip())

    lines += ["", "Placed area (fillers left out, taps and ties counted as standard cells):", ""]
    area_width = max(len(label) for label, _ in first["areas"].values()) + 2
    for label, value in first["areas"].values():
        lines.append(f"{label:<{area_width}}{value:>10.1f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Merge the clock figures of each corner")
    parser.add_argument("corners", nargs="+", help="figures of one corner each, in column order")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        corners = [read_corner(path) for path in arguments.corners]
        check_agreement(corners)
        text = format_table(corners)
    except TableError as error:
        print(f"clock_table: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
