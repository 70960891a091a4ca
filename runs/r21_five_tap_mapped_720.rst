r21 Five-tap derivative, logic mapped for 720 ps
================================================

The layout of run r19 met sign-off, but its placed design, measured before
the tree and any repair, missed by up to 115.4 ps on register paths, and 31
register ends missed by more than 5% of the period (44 ps). The worst were
the ripple adders of the demosaic's deviation sums and of the horizontal
resampler's linear step, which synthesis mapped for the 889 ps clock. The
RTL of these units is that of the releases, and release 1.3 measured the same
way misses by 82.8 ps.

Synthesis now maps the derivative's logic for 720 ps (``SYNTH_PERIOD_PS``),
while the flow and sign-off time it at 889 ps. The register paths of the
placed design, at SS in the func mode with scan flops, clock gates, OCV and
uncertainty, read as below (a report of every failing register-to-register
end of ``3_place.odb``).

====================================  ============  ============  ============
Placed register paths                 889 ps        800 ps        720 ps
====================================  ============  ============  ============
Synthesized cells                     50,218        51,226        53,299
Ends with negative slack              115           64            7
Ends beyond 44 ps                     31            8             0
Worst                                 -115.4 ps     -77.3 ps      -38.5 ps
====================================  ============  ============  ============

The 720 ps netlist has 331 um2 more cells, which would have grown the die by
1.2 um and moved the bumps, so the outline of the first synthesis is kept
from the RTL freeze on as 911 core rows (``FLOORPLAN_CORE_ROWS``). In that
outline the placement differs, and its register paths read 10 failing ends,
9 of them within 35.3 ps. The tenth, ``measured`` to ``issue_enable[11]`` in
the line buffer at -113.3 ps, runs through a string of eight inverters that
the placement's design repair put on one net; the repair behind the tree
removes it. The port path from ``scan_in[0]`` to the head of chain 0 reads
-306.3 ps at placement, because the chains are stitched again after the tree
(release 1.3: -215.2 ps).

A fresh clone of commit bcda8a4 built the layout (``make t5-gds``). The
flow's routed timing read +37.8 ps of setup at SS and +8.0 ps of hold at FF,
and every own check passed, the clock plan among them, which run r19 had
missed on the clock pin of macro 4.

==============================  ==========================  ==========================
Own check                       Run r19, run g              This run
==============================  ==========================  ==========================
Supplies, strict clamp rule     passed, 66 readers          passed, 66 readers
Split clamp (broken input)      refused                     refused
Chains and domains              passed, 24 chains           passed, 465 to 466 pixel
SLVT share                      6.63%                       3.93% of 59,473 cells
Hold buffers                    1,047                       782
Mean clk register arrival, SS   321.9 ps                    316.4 ps
Spread of the clk registers     26.2 ps                     35.2 ps
Macro pin less its registers    up to +46.8 ps (failed)     -28.9 to +9.3 ps
Clock cells                     all LVT                     389, all LVT
Scan shift, routed netlist      24 chains pass              24 chains pass
Isolation, routed netlist       pass, 416 pixels            pass, 416 pixels
Clamp cells (and broken input)  66 AND clamps               66 AND clamps
Spare cells (and broken input)  23 clusters                 24 clusters, 864 cells,
                                                            1.47%
Own drop run, VDD / VDD_PIX /   0.75% / 1.66% / 1.45%       1.13% / 1.50% / 1.61%
VSS
==============================  ==========================  ==========================

``.ci/run`` on a fresh clone of commit bcda8a4 with an empty HOME passed in
11.7 minutes.

``signoff run signoff/binned_demosaic_t5.toml -j 8 --record`` on that
layout took 40 minutes, wrote its figures into runs/signoff.csv in place of
run r19's, and ended in::

    SIGNOFF PASS binned_demosaic_t5: 27 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record

The lock was not applicable because no locked copy stands beside the clone;
the lock check passed in the checkout of record. The sign-off figures are
given below against run r19.

=================================  ==============  ==============
Figure                             Run r19         This run
=================================  ==============  ==============
Setup, func SS                     +46.7 ps        +44.6 ps
Hold, FF                           +6.2 ps         +5.8 ps
Synthesized cells (sign-off)       50,206          53,287
Placed cells                       57,845          59,473
Cell area                          9,134 um2       9,232 um2
Routed wire                        409 mm          408 mm
Power at TT on the workload        57.29 mW        56.16 mW
Clock network                      6.25 mW         6.24 mW
Drop, sign-off, worst rail         1.36%           1.27%
Router violations, DRC markers     0, 0            0, 0
=================================  ==============  ==============

This layout, built from commit bcda8a4, is the derivative's layout of
record. A fresh clone of commit 85cbe65, whose code is that of bcda8a4,
rebuilt the four released layouts in 5.4 minutes (``make signoff-layouts``),
and each routed DEF again equalled that of release 1.3's clean build byte for
byte, and each GDS layer by layer (44 layers, 0 differ), so the synthesis
period setting changed none of them. Power and drop rest on the typical-only macro model and are
estimates. DRC ran on the windows that the command samples, and ASAP7 has no
antenna rules or LVS deck.
