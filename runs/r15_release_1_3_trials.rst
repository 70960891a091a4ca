r15 Release 1.3, tree and hold trials
=====================================

Release 1.3 lays the release 1.1 RTL out afresh with spare cells and a
rebuilt tree (specification, section 11). Its first layouts were judged on
the clock figures, the count of hold cells, the SLVT share and, where those
held, sign-off's slack alone (``signoff run ... --only slack``). Every
trial layout was built by ``make g1125-views`` from its own settings, each
stage in about a minute.

The tree was first taken apart on release 1.0's placement, with the tree
alone and with each step behind it measured on placement estimates::

    tree         mean 333.8 ps (SS, late arrival at the clk registers)
    balance      mean 333.8 ps
    macro        mean 385.9 ps
    repair       mean 390.7 ps

The macro clock step made every register 52 ps later: four of the macro
pairs hung their long feeds on ``clknet_0_clk``, the root net, whose
BUFx6f then drove four BUFx12f inputs and their wires. Its target had been
taken from the earlier mean, and from the midpoint between early and late
arrival, so the macro pins came out 48 to 128 ps ahead of their registers
instead of 40 ps. A tap buffer beside the tapped net's driver and a target
from the late mean of the registers, measured again in every round, kept
the tree at 316 ps with the pins within 40 ps. An LVT buffer list, a BUFx8
root, copies of the clock gates and a leaf slew aim of 54 ps took the tree
itself from 334 to 307 ps on the same placement. A tree built without a
list on release 1.3's placement took SLVT buffers only (457 of 457).

The layouts then differed in the hold repair. The table gives the figures
of each, all with the tree settings above.

===  ============================================  =========  ==========  ======  ===============  ===================
Run  Hold repair                                   Mean (SS)  Hold cells  SLVT    Setup, sign-off  Hold, sign-off
===  ============================================  =========  ==========  ======  ===============  ===================
a    Missed ends only, 5 ps, once after routing    316.0      1,154       11.57%  +39.2            -0.9 (FF, macro)
     (margin cleared there)
b    a, routed repair at 5 ps in two rounds        316.0      1,193       11.55%  +39.2            +0.2 (SS, ports)
c    b, setup only before routing                  318.9      1,019       18.58%  not run          not run
d    -15 ps before routing, 8 ps after, macro aim  317.7      623         17.35%  not run          not run
     25 ps
e    d with 10 ps setup margin and no near-miss    338.1      406         13.83%  not run          not run
     finish
f    d with the macro aim at 20 ps; sign-off with  316.4      646         11.37%  +38.0            +3.7 (FF, pixel in)
     g's 10 ps for the macro clock pins
g    f, 10 ps more for the macro clock pins and 6  316.4      749         11.35%  +38.0            +6.5
     ps for the input registers
h    g with a second spare pass in the strip       331.2      838         16.91%  +56.4            +4.5
     (five strip clusters)
===  ============================================  =========  ==========  ======  ===============  ===================

Repair that kept slack in hand put 766 of its 1,044 hold buffers on the
global routes of run a onto ends that met the margin, and on run b's
routed wires 646 of 1,193 hold cells were not needed. The routed repair of
run a aimed at zero, because the flow clears the hold margin before that
stage. Runs c, d and h show how far the repair behind the tree can move:
each changed the placement or the hold padding a little, and repair then
closed a few near misses by resizing 9,000 to 10,000 cells at once, most
of them to SLVT. Run b's sign-off misses were on the ports, whose budgets
sign-off counts from another reference register (the layout tool takes a
macro clock pin when the constraints are read before the parasitics), and
run f's on the macro inputs and the pixel inputs, which sign-off read 9 and
4 ps below the flow's extraction.

Run g is the layout of record (run r16). The second spare pass of run h,
which answered a review finding (design review, P2), was not kept.

What was not checked: runs c to f and h were judged on the own checks
and slack alone, and the power of run a (48.92 mW, 5.23 mW of clock
network) came from a layout that was not kept.
