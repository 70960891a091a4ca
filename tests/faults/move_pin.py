#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_pin.py
# Abstract with one west pin moved to the east edge
# ----------------------------------------------------------------------------

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def main():
    parser = argparse.ArgumentParser(description="Moves the first pin on the west edge to the east edge.")
    parser.add_argument("lef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.lef) as file:
        lines = file.read().splitlines()
    sizes = [re.match(r"\s*SIZE\s+([\d.]+)\s+BY", line) for line in lines]
    sizes = [size for size in sizes if size]
    if not sizes:
        sys.exit(f"move_pin: no SIZE in {arguments.lef}")
    width = float(sizes[0].group(1))

    pin, moved = None, None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        match = RECT.match(line)
        if pin and match and abs(float(match.group(2))) < 1e-6:
            indent = match.group(1)
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            lines[index] = f"{indent}RECT {width - x1:.4f} {y0:.4f} {width - x0:.4f} {y1:.4f} ;"
            moved = pin
            break
    if moved is None:
        sys.exit(f"move_pin: no pin on the west edge of {arguments.lef}")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"move_pin: {moved} moved from the west edge to the east edge")


if __name__ == "__main__":
    main()
