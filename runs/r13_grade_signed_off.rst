r13 Grade 1250, sign-off
========================

Repair of the grade aims 20 ps above zero (``SETUP_SLACK_MARGIN = 20``),
to cover the 11 ps by which sign-off read the isolation-enable paths worse
than the flow in run r12. With it the flow's final timing had +26.4 ps of
setup, and the whole run (``make g1250-signoff-block
SIGNOFF_FLAGS=--record`` at commit a554317 with the margin, which commit
c8043f7 holds) ended in::

    SIGNOFF PASS binned_demosaic_1250: 27 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record

The lock was not applicable in that clone, which has no locked files beside
it, and the run recorded its figures into runs/signoff.csv. Every own check
passed: supplies by region, chains of 478 to 479, 431 to 432 and 52 flops,
SLVT 24.65% of 55,596 cells, the clock figures, scan shift of all 21 chains,
and the isolation simulation of the routed netlist, each with its broken
input rejected. The checks of the slew at every clock-tree pin and of the
port registers' clock arrival were written after this run; run r14 has
them. ``make g1250-handoff g1250-handoff-check
g1250-handoff-faults`` passed in 2 minutes.

The worst setup path is an adder tree of the vertical resampler::

    u_pixel.u_vertical.g_row[1].stage3_programmed[2]/CLK   0.3305
    .../QN (SDFHx1, SLVT)                                    0.3988
    ... 20 cells, FAx1 and NAND2/NOR2
    u_pixel.u_vertical.g_row[1].stage4_excess[16]/D         1.0292   required 1.0617   slack +0.0325

``pwr_iso_en`` to the output registers now has +54.6 ps, and the worst hold
is +5.2 ps at FF, between two read data registers of the bank.

=================================  ==============  ==============  ==============
Figure                             Release 1.1     Grade, r12      Grade, r13
=================================  ==============  ==============  ==============
Setup, func SS                     +20.4 ps        -0.6 ps         +32.5 ps
Hold, FF                           +6.9 ps         +7.7 ps         +5.2 ps
Placed cells                       53,636          54,516          55,596
SLVT share                         10.09%          17.67%          24.65%
Hold buffers                       2,217           not counted     2,621
Routed wire                        364 mm          not recorded    358 mm
Clock skew, SS                     32.2 ps         not recorded    31.8 ps
Insertion delay, clk SS            352 ps          not recorded    301 ps
Port skew, sign-off's figure       16.4 ps         not recorded    17.8 ps
Clock-pin slew at TT               29.0 ps         not recorded    34.5 ps
Power at TT (estimate)             49.3 mW         not recorded    56.1 mW
Drop, sign-off (estimate)          1.15%           not recorded    1.45%
Own drop run, worst rail           1.49% [1]_      1.77%           1.87%
=================================  ==============  ==============  ==============

.. [1] ``make ir`` on the ECO layout at 1.5 mW a macro; the grade's runs
   count 1.67 mW a macro. Each is VDD_PIX, an estimate on the typical-only
   macro model.

The grade's own drop run gave VDD 0.76%, VDD_PIX 1.87% and VSS 1.75%,
above the plan's 1.3%, which scaled sign-off's release figure with power
alone; the packed band draws its current from a smaller area, and sign-off's
own figure for the grade is 1.45%. Both are within the 2.4% at the peak
workload. The SLVT share rose by 7 points with the margin and stays 3.35
points under the limit.
