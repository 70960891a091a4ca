r08 Frame counters as a functional ECO
======================================

Release 1.1 adds the FRAMES register (ACCEPTED and DROPPED) and sets
INFO.VERSION to 2, as a patch to ``register_bank`` applied by make to a copy
of the frozen RTL (``eco/rtl.patch``). The layout is an ECO on the routed
database of release 1.0, which make rebuilds from the 1.0 sources, in six
staged sessions (``flow/eco/``). The figures below come from the ECO
sign-off configuration, ``signoff/binned_demosaic_eco.toml``, run on the ECO
of commit eb763cc (run eco_trial2, the layout checks) unless the row names
another run.

Targets set before the run
--------------------------

The goals of the ECO configuration were derived from the first trial's
netlist edits before its sign-off run. The patched netlist's changed cones
hold 452 gates and 35 flops (32 counter bits, the frame-start flag and the
2-bit drop count). Repair was allowed 10% on top, so at most 540 cells are
added. The gates removed can only be released gates that fed the read data
registers alone, 311 in the trial, so at most 320. No released cell may move
or change size, and the nets rerouted were bounded at 2,000, against 1,751
measured in the trial (the new nets, the released nets that gained or lost
a pin, the axi_clk leaves of the new flops and the scan nets around them).

Trials and fixes
----------------

The first layout had the counters add the clamped events within the same
cycle. Synthesis merged the event into the 16-bit sum as a carry-in, and
the path from ``pwr_iso_en``, which has half the clk period as input delay,
through the clamp enable and the sum missed setup by 256 ps at SS::

    pwr_iso_en (in)                     1711.4
    eco_cell_72/Y (OA21x2)              1872.0
    ...                                 (10 levels of the sum)
    u_registers.frames_dropped[13]/D    2292.4   required 2036.1   slack -256.2

The events are now registered in the bank first, and counted at the next
axi_clk edge. The interface was changed accordingly before the RTL, and the
design review records the case (V15). That left -6.5 ps on the 2-bit drop
count's flop, which the repair stage cleared by sizing one new gate.

The first sign-off run of the ECO then failed equivalence on the three event
registers. Their cones had been matched against the released synthesized
netlist and taken from the database by instance name, but the release's
repair had rewired one of those instances (``_6475_``) to the other polarity
of the bank reset. The cones are now matched against the routed netlist of
release 1.0 itself, and the second run passed equivalence and the RTL check.
That run also showed 41 pins over the SS slew limit on one new net with 41
loads, so the repair stage runs a design repair of the changed nets as well.

The scan shift simulation then failed the register chains, because it
expected each chain group cut into near-equal parts and the stitching in
leaf order gives 419, 437 and 438 flops. It now takes each chain's length
from the netlist's trace. The hand-off's SDC read-back failed at func SS by
1.2 ps, because one reference register served all three corners, and the
worst path now starts at a port. The stand-alone SDC is written for each
corner. Two faults of the project's own checks were found on the way and
mended: the chain-join fault stopped at the first hold buffer on a routed
database, and the clock-figure fault ran on the hand-off's folder.

Netlist and layout changes
--------------------------

The changes are counted by the frozen check of the ECO configuration.

=============================  ==============  ================================================
Figure                         Value           Detail
=============================  ==============  ================================================
Cells added                    488             452 gates and 35 flops of the cones, 1 buffer
                                               from repair
Cells removed                  311             released gates of the old read path
Cells resized or moved         0, 0            every released cell locked during legalization
Nets rerouted                  1,750           router violations 0
Scan chains 17 to 19           419, 437, 438   were 419, 420, 420; limit 500
axi_clk registers              1,296           were 1,261, spread 8.9 ps at SS as before
=============================  ==============  ================================================

Timing before and after
-----------------------

The worst slack of each mode and corner from the sign-off command, in ps,
is given below for the release 1.0 run r07 and for the ECO.

=====  ======  =========  =========  =========  =========
Mode   Corner  Setup 1.0  Setup 1.1  Hold 1.0   Hold 1.1
=====  ======  =========  =========  =========  =========
func   SS      +29.0      +20.4      +21.6      +21.6
func   TT      +147.0     +133.2     +11.2      +11.2
func   FF      +200.2     +189.4     +6.9       +6.9
iso    SS      +29.0      +29.0      +21.6      +21.6
iso    TT      +203.3     +203.0     +11.2      +11.2
iso    FF      +252.2     +251.7     +6.9       +6.9
shift  SS      +872.3     +872.4     +21.6      +21.6
shift  TT      +878.3     +878.4     +11.2      +11.2
shift  FF      +881.1     +881.1     +6.9       +6.9
=====  ======  =========  =========  =========  =========

The func SS path that sets the new worst slack runs from ``pwr_iso_en``
through the clamp enable, whose released gate now drives 13 loads, to the
drop count's flop.

Sign-off run
------------

``make signoff-eco SIGNOFF_FLAGS=--record`` on the build of commit 3d489fb
ran the project's own checks of the ECO layout and then the whole sign-off
run of ``signoff/binned_demosaic_eco.toml``, which wrote the ECO's rows of
runs/signoff.csv. It ended in SIGNOFF PASS: 29 checks passed; antenna (the
kit has no rules), rebuilt (no rebuilt view is listed), levels (no hardened
macro), faults (none listed) and record (figures written, not compared) had
nothing to judge. The frozen check passed with the figures of the table
above, and the goals check with 10 of 10 items.

The own checks of that build passed, each also failing on its broken input:
the supply of every cell by region, chains of 419, 437 and 438 flops in the
register groups (a database with two chains joined fails at 956), an SLVT
share of 10.09% of 53,635 cells, the clock figures (1,296 axi_clk
registers), the scan shift simulation of all 21 chains and the four-state
isolation simulation of the routed netlist (no unknown output, 352 pixels
equal to the model).

=================================  ================  ==================
Figure                             Release 1.0, r07  ECO, this run
=================================  ================  ==================
Synthesized cells                  47,780            48,114
Placed cells                       53,459            53,636
Cell area                          8,165 um2         8,191 um2
Wire length                        360,055 um        364,277 um
Setup, func SS                     +29.0 ps          +20.4 ps
Hold, func FF                      +6.9 ps           +6.9 ps
Port skew, sign-off's figure       16.5 ps           16.4 ps
Clock-pin slew at TT               28.8 ps           29.0 ps
Power at TT on the workload        49.24 mW          49.27 mW (estimate)
Static drop, worst rail            1.15%             1.15% (estimate)
Lines, branches covered            100%, 99.7%       100%, 99.7%
Mutants caught, all and control    27/30, 19/20      27/30, 19/20
=================================  ================  ==================

The 1.0 column is that of the sign-off report of run r07; 53,459 placed
cells less the 311 removed and plus the 488 added give the ECO's 53,636.

The power and drop figures rest on the typical-only SRAM model and are
estimates. The mutant draw on the patched RTL held one mutant of the new
logic (bit 0 of the drop count stuck at 0), which ``+test=errors`` caught;
the four survivors are those of release 1.0, argued in the design review,
section 4.
