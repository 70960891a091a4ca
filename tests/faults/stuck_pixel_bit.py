# deliberate test bug: one bit of the demosaic's output register never loads
# ----------------------------------------------------------------------------
# stuck_pixel_bit.py
# Netlist copy with one output pixel bit stuck
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    register = re.compile(r"\\?u_pixel\.u_demosaic\.pixel_data\[" + str(arguments.bit) + r"\]\S*")
    found = [match for match in INSTANCE.finditer(text)
             if match.group(1).startswith(("SDFH", "DFFHQN")) and register.fullmatch(match.group(2))]
    if len(found) != 1:
        sys.exit(f"stuck_pixel_bit: {len(found)} flops hold pixel_data[{arguments.bit}] in {arguments.netlist}")

    # The flop's data input is tied low
    start, end = found[0].span(3)
    body, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"stuck_pixel_bit: no data pin on {found[0].group(2)}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text[:start] + body + text[end:])
    print(f"stuck_pixel_bit: {found[0].group(2)} reads a constant")


if __name__ == "__main__":
    main()
