#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_obstruction.py
# Abstract with one obstruction of a layer removed
# ----------------------------------------------------------------------------

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Removes the largest obstruction rectangle of one layer.")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as file:
        lines = file.read().splitlines()

    in_obstruction, layer = False, None
    largest, largest_area = None, -1.0
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif words == ["END"] and in_obstruction:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstruction and layer == arguments.layer and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            area = abs(x1 - x0) * abs(y1 - y0)
            if area > largest_area:
                largest, largest_area = index, area
    if largest is None:
        sys.exit(f"drop_obstruction: no {arguments.layer} obstruction in {arguments.lef}")

    removed = lines.pop(largest).strip()
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"drop_obstruction: removed {arguments.layer} {removed}")


if __name__ == "__main__":
    main()
