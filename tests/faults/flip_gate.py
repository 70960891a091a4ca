# ----------------------------------------------------------------------------
# flip_gate.py
# Netlist copy with one gate of another function
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

GATE = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(S?L)(\s+)(?!\\?u_pixel)(\S+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    match = GATE.search(text)
    if not match:
        sys.exit(f"flip_gate: no always-on AND2 gate in {arguments.netlist}")

    indent, flavour, space, name = match.groups()
    flipped = f"{indent}OR2x2_ASAP7_75t_{flavour}{space}{name}"
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text[:match.start()] + flipped + text[match.end():])
    print(f"flip_gate: {name} is now an OR gate")


if __name__ == "__main__":
    main()
