r07 Release 1.0, clean build and release run
============================================

Release 1.0 is commit e0865d5. It was cloned afresh into an empty ``build/``
and built by ``make signoff`` and then ``make handoff handoff-check
handoff-faults``, with the flow's pinned 8 threads. The sign-off command's
release run (``--release``) then judged the same checkout.

Clean build
-----------

``make signoff`` took 1,557 s (26 minutes) from RTL to the verdict, of which
the sign-off command took about 23 minutes. It ended in::

    SIGNOFF PASS binned_demosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed, and all 106 figures of the report equal those of
run r06 except the testbench's wall time, so the clean build reproduces the
layout of r06 exactly. The project's own checks of the routed layout, which
``make signoff`` runs before the sign-off command, all passed, and each
rejected its broken input.

========================================  ===========================================================
Own check                                 Result
========================================  ===========================================================
Supply of every cell by region and logic  passed; the copy with one clamp on VDD_PIX fails
Chains and domains of the routed layout   passed, chains of 478 to 479, 419 to 420 and 52 flops
SLVT share                                10.11% of 53,459 cells; the all-SLVT copy fails
Scan shift, routed netlist                all 21 chains pass (0.6 s); a cut chain and an early
                                          strobe fail
Isolation, routed netlist                 63 pixel-domain outputs forced unknown, 102 output bits
                                          and 5,422 always-on signals checked in 74 isolated cycles,
                                          none unknown, 352 pixels equal to the model (8.4 s); a
                                          stuck pixel bit gives 219 mismatches
Clock figures at SS and FF                measured, table below
========================================  ===========================================================

Exit criteria
-------------

The three exit criteria hold on this build.

1. Sign-off: SIGNOFF PASS in the func, iso and shift modes at SS, TT and FF.
2. Four-state simulation of the final routed netlist: every pixel-domain
   output is forced unknown while isolation is asserted, no block output and
   no always-on signal is unknown, and after the rail returns, isolation
   drops and the domain resets, the next frames equal the reference model in
   all 352 pixels.
3. Static drop at the workload's power, each rail fed only from its own
   bumps: VDD 0.29%, VDD_PIX 1.15%, VSS 1.07%, against 2.4% at peak, which
   is 3% at 1.25 times peak. These rest on the typical-only SRAM view with
   1.5 mW a macro and are estimates.

Worst paths
-----------

The worst paths of the sign-off timing, excerpted by ``make
timing-excerpts``, are below (ps).

=====  =====  ======  ======  ==========  ================================================
Mode   Check  Corner  Slack   Group       WNS of each group
=====  =====  ======  ======  ==========  ================================================
func   setup  SS      +29.0   clk         clk +29.0, axi_clk +123.1, path delay +872.3
iso    setup  SS      +29.0   clk         clk +29.0, axi_clk +581.1, path delay +872.3
shift  setup  SS      +872.3  path delay  path delay +872.3, clk +3780.7, axi_clk +3990.4
func   hold   FF      +6.9    axi_clk     axi_clk +6.9, clk +7.8
iso    hold   FF      +6.9    axi_clk     axi_clk +6.9, clk +7.8
shift  hold   FF      +6.9    axi_clk     axi_clk +6.9, clk +7.8
=====  =====  ======  ======  ==========  ================================================

* Setup in func and iso, from ``u_pixel.u_horizontal.g_lane[4].weights[16]``
  to ``g_lane[4].resampled[2]``: 806.7 ps of data path through 18 cells of a
  multiply-accumulate (a full adder stage of 130 ps, the weight register
  driving 21 loads), with its capture register clocked 55.6 ps before its
  launch register behind the horizontal resampler's clock gate. Logic depth
  and that skew limit it.
* Setup in shift: the bound of one core period on the ``rst_n`` path to the
  core reset synchronizer (39 ps of 889), which is the same in every mode.
  The shift paths themselves have 3.78 ns to spare.
* Hold in every mode, from ``u_registers.axi_rdata[15]`` to the scan input of
  ``u_registers.vertical_kernel[4].coefficient[8]``: a scan neighbour on
  another axi_clk leaf, with 23 ps of data path against 26.5 ps of skew less
  25 ps of reconvergence pessimism. Hold repair holds it to its margin.

Clock figures
-------------

The project's own measure of the routed layout (``make clock-figures``, late
arrivals with the constraints' derates, in ps from the clock port) is below.

=================================  =====  =======================  =====================
Figure                             Count  SS min / mean / max      FF min / mean / max
=================================  =====  =======================  =====================
clk registers                      8,186  369.3 / 379.2 / 388.0    203.9 / 221.4 / 238.1
axi_clk registers                  1,261  344.6 / 349.3 / 353.5    201.6 / 205.5 / 208.2
Macro clock pins                   10     257.3 / 278.5 / 326.3    154.7 / 177.9 / 202.9
Macro less its launching register  370    -128.1 / -103.7 / -48.3  -82.3 / -54.2 / -13.5
=================================  =====  =======================  =====================

The placed utilization is 54.6% with the macros and 19.5% of the area left
to standard cells. The sign-off command's own figures of the same layout are
a skew of 32.5 ps, registers on ports within 16.5 ps of the mean arrival and
a clock-pin slew of 28.8 ps at TT.

Hand-off
--------

``make handoff handoff-check handoff-faults`` took 96 s. The integrator's
check read the LEF and the Liberty model of each corner into a test top:
all 210 signal pins lie on their edges and layers, and the supplies have
12, 38 and 40 shapes on M9 for VDD, VDD_PIX and VSS. Of 428 model arcs at
each corner the worst differs from the routed design by 0.73 ps at SS,
0.71 ps at TT and 0.65 ps at FF, within the 1 ps tolerance. Each mode's
stand-alone SDC, read back with the hand-off netlist and SPEF, gave its
worst slacks within 0.5 ps of the timing summary. The supply netlist puts
179,164 cells on VDD_PIX and 30,106 on VDD, as their regions require. A
moved pin, a swapped supply, a model arc shifted by 10 ps, a shortened
clock and a renamed port were each rejected.

Release run
-----------

``signoff run signoff/binned_demosaic.toml --release`` on the same checkout
took 22 minutes with the release bars, and ended in::

    SIGNOFF PASS binned_demosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release with no check left out, and nothing
is open in signoff/pending.

Not run
-------

The deck's DRC ran on 168 of the die's 840 windows, as the sign-off command
does at this size. ASAP7 has no antenna rules and no LVS deck, so LVS traced
the GDS's metal to the cells' pins without extracting devices. The macro is
a black box with a typical-only timing view. ``make ci`` was not run in
this clone. Its parts ran on clean clones, the sign-off command's bench
checks at commit 7358f59 and the rest at commit 3152e26, which differ from
the release only in documents and, for the first, in the floorplan check's
count of taps.
