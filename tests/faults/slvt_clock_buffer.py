#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_clock_buffer.py
# Netlist copy with one gated clock buffer made SLVT
# ----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: slvt_clock_buffer.py NETLIST OUTPUT")

with open(sys.argv[1]) as source:
    text = source.read()

# A buffer behind a clock gate is taken, so the check must trace through
# the gate to find it.
gates = re.findall(r"^\s*ICG\w*\s+(?:\\\S+|\S+)\s*\([^;]*?\.GCLK\(([^()]*)\)", text, re.M)
if not gates:
    sys.exit(f"slvt_clock_buffer: no clock gate in {sys.argv[1]}")
for gated in gates:
    buffer = re.compile(r"^(\s*BUF\w*_ASAP7_75t_)L(\s+(\S+)\s*\(\s*\.A\(" + re.escape(gated) + r"\))", re.M)
    match = buffer.search(text)
    if match:
        break
else:
    sys.exit(f"slvt_clock_buffer: no LVT buffer behind the {len(gates)} clock gates")

with open(sys.argv[2], "w") as target:
    target.write(text[:match.start()] + match.group(1) + "SL" + match.group(2) + text[match.end():])
print(f"SLVT clock buffer: {match.group(3)} is now {match.group(1).strip()}SL")
