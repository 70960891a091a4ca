#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# extra_hold_buffers.py
# Netlist copy with hold cells duplicated
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Adds copies of one hold cell to a routed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--add", type=int, required=True, help="copies to add")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()

    holds = re.compile(r"^\s*(\w+)\s+hold(\d+)\s*\(\s*\.A\(([^()]*)\)", re.M)
    found = list(holds.finditer(text))
    if not found:
        sys.exit(f"extra_hold_buffers: no hold cell in {arguments.netlist}")
    master, _, source = found[0].groups()
    first = max(int(match.group(2)) for match in found) + 1

    # The copies load the same net and leave their outputs open.
    end = text.rindex("endmodule")
    copies = "".join(f" {master} hold{first + index} (.A({source}),\n    .Y());\n" for index in range(arguments.add))
    with open(arguments.output, "w") as file:
        file.write(text[:end] + copies + text[end:])
    print(f"Extra hold buffers: {arguments.add} copies of hold{found[0].group(2)} ({master})")


if __name__ == "__main__":
    main()
