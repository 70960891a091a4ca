#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_supply.py
# Supply netlist with one pixel cell on VDD
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Connects the first pixel cell's VDD pin to VDD.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()
    match = re.search(r"^\s*\S+\s+\\u_pixel\.\S+\s*\((?:[^;])*?\.VDD\(VDD_PIX\)", text, re.M)
    if not match:
        sys.exit(f"swap_supply: no pixel cell on VDD_PIX in {arguments.netlist}")
    start = match.end() - len(".VDD(VDD_PIX)")
    text = text[:start] + ".VDD(VDD)" + text[match.end():]
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"swap_supply: {match.group(0).split()[1]} moved to VDD")


if __name__ == "__main__":
    main()
