#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# change_byte.py
# File copy with one byte changed
# ----------------------------------------------------------------------------

import argparse
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--offset", type=int, help="byte to change, the middle of the file if not given")
args = parser.parse_args()

shutil.copyfile(args.source, args.output)
with open(args.output, "r+b") as file:
    size = file.seek(0, 2)
    offset = size // 2 if args.offset is None else args.offset
    file.seek(offset)
    old = file.read(1)
    new = bytes([old[0] ^ 1])
    file.seek(offset)
    file.write(new)
print(f"Changed byte {offset} of {args.output} from {old!r} to {new!r}")
