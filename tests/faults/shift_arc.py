#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_arc.py
# Liberty model with one port arc shifted
# ----------------------------------------------------------------------------

import argparse
import re
import sys

TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("shift_arc: unbalanced braces")


def shift_values(group, amount):
    def shift_list(match):
        numbers = NUMBER.sub(lambda number: f"{float(number.group(0)) + amount:.4f}", match.group(1))
        return f"values({numbers});"
    return VALUES.subn(shift_list, group)


def main():
    parser = argparse.ArgumentParser(description="Adds a delay to every table entry of one pin's arcs.")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related-pin", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    with open(arguments.liberty) as file:
        text = file.read()
    unit = re.search(r'time_unit\s*:\s*"?([\w.]+)"?\s*;', text)
    if not unit or unit.group(1) not in TIME_UNITS:
        sys.exit(f"shift_arc: no known time_unit in {arguments.liberty}")
    amount = arguments.shift / TIME_UNITS[unit.group(1)]

    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(arguments.pin), text)
    if not pin:
        sys.exit(f"shift_arc: no pin {arguments.pin} in {arguments.liberty}")
    pin_end = block_end(text, pin.start())
    body = text[pin.start():pin_end]

    pieces, position, arcs, tables = [], 0, 0, 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        end = block_end(body, timing.start())
        group = body[timing.start():end]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
        if not related or related.group(1).strip() != arguments.related_pin:
            continue
        shifted = group
        for table in TABLES:
            for match in reversed(list(re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % table, shifted))):
                table_end = block_end(shifted, match.start())
                new_table, count = shift_values(shifted[match.start():table_end], amount)
                shifted = shifted[:match.start()] + new_table + shifted[table_end:]
                tables += count
        pieces += [body[position:timing.start()], shifted]
        position = end
        arcs += 1
    pieces.append(body[position:])
    if tables == 0:
        sys.exit(f"shift_arc: no delay or constraint table of {arguments.pin} from {arguments.related_pin}")

    with open(arguments.output, "w") as file:
        file.write(text[:pin.start()] + "".join(pieces) + text[pin_end:])
    print(f"shift_arc: {tables} tables in {arcs} timing groups of {arguments.pin} from "
          f"{arguments.related_pin} moved by {arguments.shift:+g} ps")


if __name__ == "__main__":
    main()
