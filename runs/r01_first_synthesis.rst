r01 First synthesis and tap count
=================================

The whole RTL was synthesized for the first time at TAPS = 4, with the SS
libraries (LVT as the main flavour, SLVT allowed), registers kept and flops
mapped to cells that have a scan twin. The run is ``make synth`` at commit
7a38d56.

Result
------

The figures below come from the synthesis report of that run.

=============================  ==========
Figure                         Value
=============================  ==========
Cells (macros included)        45,668
Registers                      9,043
SLVT cells                     5,862 (12.8%)
Area, all cells                40,208 um2
Area, ten macros               33,539 um2
Area, logic                    6,670 um2
=============================  ==========

Tap count
---------

The specification sets TAPS to the value among 3, 4 and 5 whose block comes
nearest 50,000 cells. At TAPS = 4 the count is 45,668 before scan, clock tree
and repair buffers, which add about 10% on this kit, so the placed block lands
near 50,000. TAPS = 5 would add a fifth multiplier lane to each of the ten
resampled samples (about 6,000 cells) and two line memories, which the
specification's ten macros do not allow. TAPS = 3 would remove about 6,000
cells. TAPS = 4 is kept.

Not checked in this run: timing after placement (see r02).
