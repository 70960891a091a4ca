r10 Grade 1250, first layout
============================

The first layout of the 1.25 GHz grade is the release 1.1 RTL synthesized
and laid out with the releases' scripts and settings and an 800 ps core
period, nothing else (``make g1250-signoff-block`` at commit c4629d5). The
whole sign-off run of ``signoff/binned_demosaic_1250.toml`` ended in::

    SIGNOFF FAIL binned_demosaic_1250 (not signed off): 28 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, faults

Record failed only because runs/signoff.csv had no rows for the grade yet.
Every own check of the routed layout passed (supplies by region, chains,
SLVT, clock figures, scan shift of all 21 chains, isolation of the routed
netlist).

Timing
------

Setup at SS closed with +22.5 ps. The worst path is an adder tree of the
vertical resampler, 22 full adders and majority gates behind a multiplier
register, with launch and capture on leaves of the same clock gate::

    u_pixel.u_vertical.g_row[4].product_high[1][0]/CLK   350.0
    .../QN (SDFHx1)                                        427.3
    ... 20 cells, FAx1 and MAJx2 in SLVT
    u_pixel.u_vertical.g_row[4].stage2_high[18]/D         1067.0  required 1089.6  slack +22.5

=========================  ==============  ==============
Figure                     Release 1.1     Grade, r10
=========================  ==============  ==============
Period                     889 ps          800 ps
Setup, func SS             +20.4 ps        +22.5 ps
Hold, FF                   +6.9 ps         +7.0 ps
Synthesized cells          48,114          49,268
Placed cells               53,636          56,642
SLVT share                 10.09%          21.39%
Hold buffers               2,217           2,946
Placed wire (HPWL)         338 mm [1]_     582 mm
Routed wire                364 mm          601 mm
Clock skew, latency        32 ps, 352 ps   36 ps, 333 ps
Clock-pin slew at TT       29.0 ps         35.7 ps
Power at TT (estimate)     49.3 mW         58.4 mW
Drop, sign-off (estimate)  1.15%           1.24%
Die area                   80,687 um2      80,875 um2
=========================  ==============  ==============

.. [1] Release 1.0's placement, which the ECO kept.

The grade's own drop run (``make g1250-ir``, 1.67 mW a macro) gave VDD
0.59%, VDD_PIX 1.27% and VSS 1.35%, all estimates.

What the run showed
-------------------

The placer's routability mode inflated the band's logic in its last passes
and spread it over the die: the placed wire grew from the 381 mm of its
first estimate to 582 mm, against 338 mm in release 1.0, whose placement
went back to a packed solution. Global routing of the spread placement
needed 713 mm of wire. The extra wire shows as cells, SLVT, hold buffers and
9 mW of power. Run r11 places without the mode.

The die was 0.4 um larger each way than the releases' outline, because the
floorplan sizes the core from the synthesized area, which the shorter
period raised by 2%. This was seen only after r11 (design review G11).

Releases unchanged
------------------

The changes to the shared scripts for the grade (the constraints' period,
the build folder and macro power as settings) were checked on a fresh clone
of c4629d5 by ``make gds eco-views``. The routed DEF of release 1.0
(``6_final.def``) and of the ECO (``build/eco/final``) were equal byte for
byte to those of the clean build of release 1.1 (run r09), and so were the
synthesized and routed netlists. The GDS files differ in their header dates,
so they were compared layer by layer with ``scripts/compare_gds.py``:
44 layers, no shape in any XOR, for both. The same comparison of the 1.0
and ECO GDS with each other fails, as it must (layer 2/0 holds 2,095,440
against 2,094,970 shapes). The checks were repeated after the outline and
clamp settings of r12 (commit a554317): the floorplan stage ran again and
wrote the same database, so no later stage reran for 1.0, the clock tree
and routing stages reran and wrote the same databases, and both DEF files
and both GDS comparisons were unchanged.
