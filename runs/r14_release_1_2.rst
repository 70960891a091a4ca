r14 Release 1.2, clean build and release run
============================================

Release 1.2 is commit e244f47. It was cloned afresh into an empty
``build/`` and built by ``make signoff``, which rebuilt release 1.0 from RTL
to GDS with its own checks and sign-off, applied the ECO of release 1.1 to
that database and did the same, and then built the 1250 grade from the
patched RTL with its own checks and sign-off. ``make handoff handoff-check
handoff-faults`` followed, for release 1.1 and the grade, and then the
sign-off command's release run of the grade's configuration. The flow ran
on its pinned 8 threads.

Clean build
-----------

``make signoff`` took 70 minutes (4,202 s) and ended in::

    SIGNOFF PASS binned_demosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS binned_demosaic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS binned_demosaic_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check of each configuration passed 17 of 17 items, so every
recorded figure equals runs/signoff.csv: run r06 for release 1.0, run r08
for the ECO and run r13 for the grade. The routed DEF of release 1.0 and of
the ECO are equal byte for byte to those of run r09, and the grade's to
that of run r13. The goals passed: 5 of 5 for release 1.0, 10 of 10 for the
ECO and 8 of 8 for the grade, whose goals hold the periods at 800 and
1600 ps and the reset bound at 800 ps.

The project's own checks of the three routed layouts passed, and each
rejected its broken input.

===============================  ======================  ======================  ======================
Own check                        Release 1.0             Release 1.1 (ECO)       Grade 1250
===============================  ======================  ======================  ======================
Supply of every cell by region   passed                  passed                  passed
Chains of the routed layout      478 to 479, 419 to      478 to 479, 419 to      478 to 479, 431 to
                                 420, 52                 438, 52                 432, 52
SLVT share                       10.11% of 53,459        10.09% of 53,636        24.65% of 55,596
Worst clock-tree slew, SS        156.8 ps (320 ps)       156.9 ps (320 ps)       146.7 ps (320 ps)
Worst clock-pin slew, TT         30.7 ps (60 ps)         30.7 ps (60 ps)         35.1 ps (60 ps)
Port registers from mean, worst  -17.4 ps (FF)           -17.4 ps (FF)           +15.6 ps (FF)
Scan shift, routed netlist       all 21 chains pass      all 21 chains pass      all 21 chains pass
Isolation, routed netlist        0 unknown, 352 pixels   0 unknown, 352 pixels   0 unknown, 352 pixels
                                 equal                   equal                   equal
===============================  ======================  ======================  ======================

The slews were taken in func, iso and shift at SS, TT and FF, and the port
registers at each corner in func. The three modes gave the same slews.

Grade 1250 against release 1.1
------------------------------

The table below compares the sign-off timing of release 1.1 at 889 ps
(run r09) with the grade at 800 ps (this run). Setup is the worst of every
setup, output and recovery check, and the endpoint counts are register
setup endpoints. No total is negative in either.

=====  ======  ===========================  ===========================  ====================
Mode   Corner  Setup, 1.1 / grade (ps)      Under 30 and 60 ps,          Hold, 1.1 / grade
                                            1.1 / grade                  (ps)
=====  ======  ===========================  ===========================  ====================
func   SS      +20.4 / +32.5                38, 323 / 0, 24              +21.6 / +20.1
func   TT      +133.2 / +121.9              0, 0 / 0, 0                  +11.2 / +10.4
func   FF      +189.4 / +153.7              0, 0 / 0, 0                  +6.9 / +5.2
iso    SS      +29.0 / +32.5                10, 283 / 0, 15              +21.6 / +20.1
iso    TT      +203.0 / +130.9              0, 0 / 0, 0                  +11.2 / +10.4
iso    FF      +251.7 / +170.5              0, 0 / 0, 0                  +6.9 / +5.2
shift  SS      +872.4 / +789.1              0, 0 / 0, 0                  +21.6 / +20.1
shift  TT      +878.4 / +793.2              0, 0 / 0, 0                  +11.2 / +10.4
shift  FF      +881.1 / +795.0              0, 0 / 0, 0                  +6.9 / +5.2
=====  ======  ===========================  ===========================  ====================

The other figures follow.

==================================  ==================  ==================
Figure                              Release 1.1, r09    Grade 1250, r14
==================================  ==================  ==================
Synthesized cells                   48,114              49,268
Placed cells                        53,636              55,596
SLVT share                          10.09%              24.65%
Hold buffers                        2,217               2,621
Clock skew, SS                      32.2 ps             31.8 ps
Insertion delay, clk SS             351.6 ps            301.0 ps
Port skew, sign-off's figure        16.4 ps             17.8 ps
Clock-pin slew at TT                29.0 ps             34.5 ps
Power at TT on the workload         49.27 mW            56.06 mW
Drop, sign-off, worst rail          1.15%               1.45%
Own drop run, VDD / VDD_PIX / VSS   0.63 / 1.49 /       0.76 / 1.87 /
                                    1.27%               1.75%
Routed wire                         364 mm              358 mm
==================================  ==================  ==================

The power and drop figures rest on the typical-only SRAM model and are
estimates. Sign-off counts 1.5 mW a macro for both; the own drop runs count
1.5 mW for release 1.1 and 1.67 mW for the grade. The sign-off figures are
those of the sign-off command's report, the hold buffers a count of the
repair's hold cells in the routed netlist, the own drop runs ``make eco-ir``
and ``make g1250-ir``.

Hand-off and release run
------------------------

``make handoff handoff-check handoff-faults`` took 4 minutes and built the
views of release 1.1 in ``build/handoff`` and of the grade in
``build/grade_1250/handoff``, each manifest naming commit e244f47 as clean.
For the grade, the pins were on their edges and layers at SS, TT and FF (210
signal pins; supplies VDD 12, VDD_PIX 38, VSS 40 shapes on M9), the 428
model arcs of each corner within 0.54, 0.70 and 0.45 ps of the routed
design, and the stand-alone SDC of each mode and corner within 0.5 ps of
the timing summary. Each broken input was rejected for the expected reason
(a pin moved off the west edge, a swapped supply, a model arc shifted by
10 ps, a clock shortened by 20 ps, a renamed port), for both grades.

``signoff run signoff/binned_demosaic_1250.toml --release --out
build/signoff/release_1250`` on the same checkout took 20 minutes and
ended in::

    SIGNOFF PASS binned_demosaic_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with release true and nothing not run. The four surviving mutants of its
draw are those of the releases (design review, section 4).

What was not run: the release runs of releases 1.0 and 1.1 were not
repeated (runs r07 and r09 passed them on the same designs). DRC ran on 168
of the 840 windows that the command samples, and ASAP7 has no antenna rules
or LVS deck.
