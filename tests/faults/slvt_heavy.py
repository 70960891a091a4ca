#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_heavy.py
# deliberate test bug: every LVT cell turned SLVT
# ----------------------------------------------------------------------------

import sys

with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    target.write(source.read().replace("_ASAP7_75t_L ", "_ASAP7_75t_SL "))
