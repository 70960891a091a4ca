r09 Release 1.1, clean build and release run
============================================

Release 1.1 is commit ec9dac6. It was cloned afresh into an empty
``build/`` and built by ``make signoff``, which rebuilt release 1.0 from RTL
to GDS, ran its own checks and the sign-off command, then applied the ECO to
the rebuilt 1.0 database and did the same for release 1.1. ``make handoff
handoff-check handoff-faults`` followed, and then the sign-off command's
release run of the ECO configuration. The flow ran on its pinned 8 threads,
with a CI clone running beside it for its first 12 minutes.

Clean build
-----------

``make signoff`` took 53 minutes (3,208 s), of which the sign-off command
took 27 minutes for release 1.0 and 19 for release 1.1. It ended in::

    SIGNOFF PASS binned_demosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS binned_demosaic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check of each configuration passed with 17 of 17 items, so every
recorded figure equals runs/signoff.csv, which holds those of run r06 for
release 1.0 and of run r08 for the ECO. The ECO's own log gives the same
edits as r08: 487 cells added by the netlist edits and 1 by repair, 311
dead cells swept, no released cell moved. The frozen check passed 6 of 6
items and the goals check 10 of 10.

The project's own checks of both routed layouts passed, and each rejected
its broken input.

==================================  ============================  ============================
Own check                           Release 1.0                   Release 1.1 (ECO)
==================================  ============================  ============================
Supply of every cell by region      passed                        passed
Chains of the routed layout         478 to 479, 419 to 420, 52    478 to 479, 419 to 438, 52
SLVT share                          10.11% of 53,459 cells        10.09% of 53,636 cells
Scan shift, routed netlist          all 21 chains pass            all 21 chains pass
Isolation, routed netlist           0 unknown, 352 pixels equal   0 unknown, 352 pixels equal
axi_clk registers, spread at SS     1,261, 8.9 ps                 1,296, 8.9 ps
==================================  ============================  ============================

In each isolation run 63 pixel-domain outputs were forced unknown, and 102
output bits and 5,422 always-on signals were checked in 74 isolated cycles.
The broken inputs were a clamp moved onto VDD_PIX, two chains joined, an
all-SLVT netlist, a cut chain, a strobe after scan_en and a stuck pixel bit.

Worst paths of release 1.1
--------------------------

The worst paths of the ECO's sign-off timing, excerpted by ``make
timing-excerpts``, are below (ps).

=====  =====  ======  ======  ==========  ================================================
Mode   Check  Corner  Slack   Group       WNS of each group
=====  =====  ======  ======  ==========  ================================================
func   setup  SS      +20.4   axi_clk     axi_clk +20.4, clk +22.2, path delay +872.4
iso    setup  SS      +29.0   clk         clk +29.0, axi_clk +424.2, path delay +872.4
shift  setup  SS      +872.4  path delay  path delay +872.4, clk +3780.3, axi_clk +3962.4
func   hold   FF      +6.9    axi_clk     axi_clk +6.9, clk +7.8
iso    hold   FF      +6.9    axi_clk     axi_clk +6.9, clk +7.8
shift  hold   FF      +6.9    axi_clk     axi_clk +6.9, clk +7.8
=====  =====  ======  ======  ==========  ================================================

The func setup path now runs from ``pwr_iso_en`` (445 ps of input budget)
through the clamp enable to the drop event's flop ``frames_lost[0]``, 306 ps
in 8 cells. The clk group's own worst slack fell from +29.0 to +22.2 ps
because the clamp enable's released gate gained loads. Hold is that of
release 1.0.

Hand-off
--------

``make handoff handoff-check handoff-faults`` took 106 s on the ECO
database. All 210 signal pins lie on their edges and layers at SS, TT and
FF, with 12, 38 and 40 supply shapes on M9 for VDD, VDD_PIX and VSS. Of 428
model arcs at each corner the worst differs from the routed design by
0.72 ps at SS, 0.71 ps at TT and 0.65 ps at FF, within 1 ps. The
stand-alone SDC of each mode and corner, read back with the hand-off
netlist and SPEF, gave every worst slack within 0.05 ps of the timing
summary (0.5 ps allowed). The supply netlist puts 179,164 cells on VDD_PIX
and 30,059 on VDD. Each broken input of the hand-off checks was rejected.

Release run
-----------

``signoff run signoff/binned_demosaic_eco.toml --release`` on the same
checkout, after the hand-off, took 26 minutes with the release bars and
ended in::

    SIGNOFF PASS binned_demosaic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks the run as a release with no check left out, the record
check found every figure equal to runs/signoff.csv, and nothing is open in
signoff/pending. Release 1.0's own release run is that of run r07, on the
same 1.0 sources and scripts.

Not run
-------

The deck's DRC ran on 168 of the die's 840 windows, as the sign-off
command does at this size. ASAP7 has no antenna rules and no LVS deck, so
LVS traced the GDS's metal to the cells' pins. The macro is a black box
with a typical-only timing view, so the power and drop figures are
estimates.
