r03 Channel registers of the line memories
==========================================

The RTL fix for r02 gave each line memory its own address, chip-enable,
write-enable and write-data registers, and moved the slot decode and its reset
term one cycle earlier into an issue stage (commit 164593e). Every macro
operation still happens at the same clock edge, so the column stream and the
latency D = 31 are unchanged. The testbench's ten runs and a log of every
macro operation, old against new, were identical.

Synthesis of the controller alone at SS, before and after, is compared below.

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
Worst slack, ideal clocks           -99.3 ps    -2.6 ps
Total negative slack                -1,242 ps   -4.6 ps
Registers                           1,049       1,409
Cells (macros included)             4,419       5,496
==================================  ==========  ==========

At placement the new write-data registers still sat far from their pair
register (-1,543 ps with ideal clocks, no repair). The repair after the clock
tree closed it, as r04 shows.
