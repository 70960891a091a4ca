#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_rail_power.py
# Drop-run copy whose log lacks one rail's power
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path

COPIED = ("summary.txt", "power.txt")


def main():
    parser = argparse.ArgumentParser(description="Copies a drop run without the power line of one net.")
    parser.add_argument("ir", type=Path, help="output folder of the drop analysis")
    parser.add_argument("output", type=Path)
    parser.add_argument("--net", required=True)
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    for name in COPIED:
        shutil.copy(arguments.ir / name, arguments.output / name)

    kept = []
    dropped = 0
    net = None
    for line in (arguments.ir / "ir.log").read_text().splitlines():
        named = re.match(r"Net\s*:\s*(\S+)\s*$", line)
        if named:
            net = named.group(1)
        elif net == arguments.net and line.startswith("Total power"):
            dropped += 1
            net = None
            continue
        kept.append(line)
    if dropped != 1:
        sys.exit(f"drop_rail_power: {arguments.ir / 'ir.log'} holds {dropped} power lines of {arguments.net}, not 1")
    (arguments.output / "ir.log").write_text("\n".join(kept) + "\n")
    print(f"drop_rail_power: {arguments.output / 'ir.log'} gives no power for {arguments.net}")


if __name__ == "__main__":
    main()
