#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_feed_point.py
# Configuration copy with one feed point moved
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("output")
parser.add_argument("--net", required=True)
parser.add_argument("--index", type=int, required=True, help="point of the net's list, from 1")
parser.add_argument("--shift", type=float, required=True, help="in um, along y")
args = parser.parse_args()

with open(args.config) as file:
    lines = file.read().splitlines()

header = f"sources.{args.net} = ["
if header not in lines:
    sys.exit(f"move_feed_point: no list for {args.net} in {args.config}")
target = lines.index(header) + args.index
point = re.fullmatch(r'(\s*\["\w+", [-\d.]+, )([-\d.]+)(\],?)', lines[target])
if point is None:
    sys.exit(f"move_feed_point: line {target + 1} is not a feed point: {lines[target]}")
lines[target] = f"{point.group(1)}{float(point.group(2)) + args.shift:.3f}{point.group(3)}"

with open(args.output, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"Moved {args.net} point {args.index} by {args.shift} um: {lines[target].strip()}")
