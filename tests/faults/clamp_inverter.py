#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clamp_inverter.py
# Netlist with one clamp read through an inverter
# ----------------------------------------------------------------------------

# The first AND2 clamp on the kept clamp enable becomes a NOR2 of the
# inverted pixel net and the inverted enable, the form that synthesis gave
# release 1.0's inverter _7881_. The function stays the same.

import argparse
import re
import sys

ENABLE = r"\u_output.clamp_open"
INSTANCE = re.compile(r"^(\s*)(AND2x\w+)\s+(\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.\s*(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    for match in INSTANCE.finditer(text):
        indent, master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if name.startswith(r"\u_pixel.") or set(pins) != {"A", "B", "Y"} or ENABLE not in (pins["A"], pins["B"]):
            continue
        pixel = pins["B"] if pins["A"] == ENABLE else pins["A"]
        flavour = master[master.index("_ASAP7"):]
        replacement = (
            f"{indent}wire clamp_fault_pixel_n;\n"
            f"{indent}wire clamp_fault_enable_n;\n"
            f"{indent}INVx1{flavour} clamp_fault_inverter (\n{indent}  .Y(clamp_fault_pixel_n),\n"
            f"{indent}  .A({pixel} )\n{indent});\n"
            f"{indent}INVx1{flavour} clamp_fault_enable_inverter (\n{indent}  .Y(clamp_fault_enable_n),\n"
            f"{indent}  .A({ENABLE} )\n{indent});\n"
            f"{indent}NOR2x1{flavour} {name} (\n{indent}  .Y({pins['Y']} ),\n"
            f"{indent}  .A(clamp_fault_pixel_n),\n{indent}  .B(clamp_fault_enable_n)\n{indent});\n"
        )
        with open(arguments.output, "w") as handle:
            handle.write(text[:match.start()] + replacement + text[match.end():])
        print(f"Clamp inverter: {name} ({master}) of {pixel} and {ENABLE} is now a NOR2 behind"
              f" clamp_fault_inverter, in {arguments.output}")
        return
    sys.exit(f"clamp_inverter: no AND2 clamp on {ENABLE} in {arguments.netlist}")


if __name__ == "__main__":
    main()
