#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt_mix.py
# SLVT share of the standard cells in a netlist
# ----------------------------------------------------------------------------

import re
import sys
from collections import Counter

if len(sys.argv) != 3:
    sys.exit("usage: check_vt_mix.py NETLIST LIMIT_PERCENT")

netlist = sys.argv[1]
limit = float(sys.argv[2])

# Cell instances of the kit, by flavour suffix
instance = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)
with open(netlist) as stream:
    text = stream.read()
flavours = Counter(match.group(2) for match in instance.finditer(text))

total = sum(flavours.values())
if total == 0:
    sys.exit(f"FAIL: no kit cell found in {netlist}")

for flavour in ("L", "SL", "R", "SRAM"):
    print(f"{flavour:5s} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.2f}%")

share = 100.0 * flavours["SL"] / total
if share > limit:
    sys.exit(f"FAIL: SLVT {share:.2f}% of {total} cells, over {limit}%")
print(f"PASS: SLVT {share:.2f}% of {total} cells (at most {limit}%)")
