===========================
Binned demosaic integration
===========================

1 Block
=======

1.1 Overview
------------

``binned_demosaic`` is a flat hard block in ASAP7. The pixel datapath and its
ten ``fakeram7_2048x39`` line-buffer macros are on the switched supply
VDD_PIX, and the register bank, the isolation clamps, the output stage and the
reset logic are on the always-on supply VDD, in a strip along the east edge.
The function, the ports and the registers are specified in the *Binned
demosaic specification* and the *Binned demosaic interface*.

Figures measured on a layout are quoted with the run that produced them.
Release 1.0 was signed off in run r06 and rebuilt in run r07. Release 1.1 is
an ECO on that layout (run r08), rebuilt from a clean checkout in run r09,
and its hand-off is built from the ECO layout. Section 1.3 lists what
changed. Release 1.2 adds a 1.25 GHz grade of the release 1.1 function, a
layout of its own with its own hand-off (section 1.4), signed off in run r13
and rebuilt in run r14. The rest of this document describes the 1.125 GHz
layout of release 1.1 and holds for the grade unless section 1.4 says
otherwise.

1.2 Hand-off files
------------------

``make handoff`` writes the files below under ``build/handoff``, from the
layout of release 1.1, and the same files of the 1250 grade under
``build/grade_1250/handoff``.

=======================================  =====================================================
File                                     Contents
=======================================  =====================================================
``gds/binned_demosaic.gds``              Merged GDS of the block, cells and macros included
``netlist/binned_demosaic.v``            Scan-inserted netlist of the final layout
``netlist/binned_demosaic.pg.v``         The same netlist with the VDD, VDD_PIX and VSS
                                         connection of every cell
``upf/binned_demosaic.upf``              Power intent of the supply netlist, with the domain
                                         of every instance as in the layout
``lef/binned_demosaic.lef``              Outline, signal pins on their edge and layer,
                                         obstructions over M1 to M7, supply pins on M9 where
                                         the bumps land
``lib/binned_demosaic_ss.lib``,          Timing model of the func mode at SS, TT and FF
``_tt.lib``, ``_ff.lib``
``spef/binned_demosaic_ss.spef``,        Parasitics of the routed design at SS, TT and FF
``_tt.spef``, ``_ff.spef``
``sdc/func_SS.sdc`` and the other         Constraints of each mode at each corner, each file
modes and corners                        self-contained
``reports/timing/``                      Slack summary of each mode and corner, worst paths
``reports/ir/``                          Static drop of each rail, worst instances, drop map
``MANIFEST.txt``                         Every file with its sha256, the commit and the run
=======================================  =====================================================

The power intent of the hand-off is written from the routed layout, because
the RTL file ``upf/binned_demosaic.upf`` places PD_PIX on the instance
``u_pixel``, which the flat netlist does not hold. The generator
(``flow/handoff/power_intent.py``) keeps the supplies, ports, power states,
isolation and level-shifter statements of the RTL file. PD_TOP takes the top
scope (``-include_scope``), and PD_PIX lists by flat name every instance whose
VDD pin the layout connects to VDD_PIX, sorted. The list therefore also holds
the pixel spares, the clock-gate copies and the buffers, taps, decaps and
fillers that the layout added in the pixel region. The header of the file
names the routed database and its sha256. In release 1.1, PD_PIX lists 179,164
instances and PD_TOP holds the other 30,059. The list names taps, decaps and
fillers, which only the supply netlist contains, so the power intent must be
read with ``netlist/binned_demosaic.pg.v`` and not with the plain netlist.

The timing models are written from the routed design with its own
parasitics, one corner per session. With several corners loaded in one
session the fast model takes the slow clock-to-output, which would hide hold
at the top. No input driving cell, output load, clock uncertainty or derate is
in their arcs, so the top applies its own, and ``scan_en`` is held at 0. The
models cover the func mode only. The iso and shift modes are timed on the
netlist with the SPEF and the SDC of the mode.

The kit has one set of extraction rules, so the corners differ in their cells
and not in their wires. In run r06 the sign-off extraction gave 49.4 pF of
wire capacitance at every corner.

``make handoff-check`` reads the power intent with the supply netlist and
fails unless the primary supplies of each instance's domain, given by the
list or by the scope, are the nets on its VDD and VSS pins, and every element
named is an instance of the netlist. It also reads the LEF and the Liberty
models into a fresh session with the hand-off netlist and compares their pins
and the port budgets. It fails on any difference.

``make handoff-sdc`` reads the stand-alone SDC of each mode and corner back
with the hand-off netlist and the SPEF of that corner. Each corner has its own
file because the port budgets count from the register clocked nearest the mean
arrival, which differs between corners. It fails on a query that finds
nothing, or on a worst slack more than 0.5 ps off the timing summary of the
hand-off, and ``make handoff-check`` runs it first. ``make handoff-faults``
gives these checks and the supply check of ``make handoff`` a broken input
each (a pin moved off its edge, a swapped supply, the RTL power intent, a
register bank instance added to the PD_PIX list, a shifted model arc, a
shortened clock and a renamed port), and fails unless every check rejects its
input for the expected reason.

1.3 Release 1.1
---------------

Release 1.1 adds one register and changes no port, pin, supply or mode. The
differences from release 1.0 are listed below.

==========================  ================================================================
Item                        Release 1.1
==========================  ================================================================
FRAMES, 0x01C               Read-only. ACCEPTED (15:0) counts accepted frame starts, DROPPED
                            (31:16) the accepted frames dropped by a stream error. Reset by
                            ``axi_rst_n`` alone, *Binned demosaic interface*, section 3.5
INFO.VERSION                0x0002 (INFO reads 0x00020A04). Release 1.0 reads 0x0001, and 0
                            at 0x01C
Logic                       35 flops and 452 gates added in the always-on strip, 311 gates
                            of the old read data path removed (run r08)
Layout                      No released cell moved or resized, ports, pins, outline, grid
                            and clock tree as in 1.0 apart from the 35 new clock sinks.
                            1,750 nets rerouted
Scan                        Register chains 17 to 19 hold 419, 437 and 438 flops (were 419,
                            420 and 420)
Worst setup, func SS        +20.4 ps (was +29.0), from ``pwr_iso_en`` to the new drop count
Hold, clocks                Hold unchanged (+6.9 ps at FF), clock arrivals within 0.7 ps
Static drop, estimates      ``make ir`` on the ECO layout: VDD 0.63% (was 0.61%), VDD_PIX
                            1.49% (1.49%), VSS 1.27% (1.21%)
==========================  ================================================================

Software should read INFO.VERSION before it uses FRAMES.

1.4 Speed grade 1250
--------------------

The 1250 grade of release 1.2 is the release 1.1 RTL laid out afresh for a
1.25 GHz core clock, in the same outline, with the same pins, layers,
supplies, bumps, scan chains' ports and modes. It reads INFO.VERSION 0x0002,
like release 1.1, so software cannot tell the two grades apart; the part's
speed bin does. Its views have the same names as release 1.1's. Its
figures are those of run r13 and differ from the other sections as below.

==========================  ================================================================
Item                        Grade 1250
==========================  ================================================================
Clocks                      ``clk`` 800 ps, ``axi_clk`` 1600 ps, divided by 2 and in phase,
                            10 ns in shift
Port budgets                Those of section 7, unchanged in ps. The top must not scale them
                            with the clock
Insertion delay, SS/TT/FF   ``clk`` 301.0, 225.9, 186.1 ps; ``axi_clk`` 273.0, 203.4,
                            163.4 ps (sign-off's reference registers)
Clock figures               Skew 31.8 ps, sign-off's port skew 17.8 ps, port registers
                            within 15.6 ps (FF) of the mean by the own check,
                            clock-pin slew at TT 34.5 ps
Worst slack                 Setup +32.5 ps (func, SS), hold +5.2 ps (FF)
Layout                      Placed without the placer's routability mode, repaired with
                            20 ps of setup margin and the clamps kept out of repair.
                            55,596 cells, 24.65% SLVT
Scan                        Chains of 478 to 479 (pixel), 431 to 432 (register) and 52
                            flops
Power and drop, estimates   56.1 mW at TT on the workload (macros at 1.5 mW); drop 1.45%
                            in sign-off, and VDD 0.76%, VDD_PIX 1.87%, VSS 1.75% at
                            1.67 mW a macro in ``make g1250-ir``
==========================  ================================================================

The insertion delay of the grade is 50 ps shorter than release 1.1's at
SS, and the two clock trees differ in mean arrival by 28 ps at SS, so a top
that holds both grades must balance each to its own figures (section 5.3).

1.5 Release 1.3
---------------

Release 1.3 is the release 1.1 RTL laid out afresh at 1.125 GHz and is the
1.125 GHz layout of record. It has the outline, pins, layers, supplies,
bumps, modes, port budgets and scan chains' ports of release 1.1, reads
INFO.VERSION 0x0002 like it, and hands off views of the same names from its
own folder (``build/grade_1125/handoff``). Software cannot tell it from
release 1.1. It differs from release 1.1 in its clock tree and in its spare
cells (section 10). Its figures are those of run r16.

==========================  ================================================================
Item                        Release 1.3
==========================  ================================================================
Insertion delay, SS/TT/FF   ``clk`` 292.5, 218.3, 176.7 ps; ``axi_clk`` 337.6, 250.1,
                            199.3 ps (sign-off's reference registers)
Clock figures               clk registers 298.4 to 333.4 ps at SS (mean 316.4 ps, release
                            1.1: 379.1 ps); axi_clk arrives 24 ps after clk at FF and
                            46 ps after at SS, on purpose; macro clock pins 38 ps ahead
                            to 21 ps behind their launching registers at SS
Worst slack                 Setup +38.0 ps (func, SS), hold +6.5 ps (FF)
Layout                      LVT clock tree, 749 hold buffers (release 1.1: 2,217), SLVT
                            11.35% of 52,969 cells, clamps kept out of repair
Scan                        Chains of 478 to 479 (pixel), 431 to 432 (register) and 52
                            flops; the 42 spare flops are on no chain
Power and drop, estimates   48.78 mW at TT on the workload, 5.23 mW of it the clock
                            network (macros at 1.5 mW); drop 1.24% in sign-off, and VDD
                            0.73%, VDD_PIX 1.66%, VSS 1.47% in ``make g1125-ir``
==========================  ================================================================

The clk tree of release 1.3 is about 60 ps shorter than release 1.1's at
SS, and axi_clk now arrives after clk, so a top that takes release 1.3 in
place of 1.1 must balance its clocks to the new figures (section 5.3).

2 Physical view
===============

2.1 Outline and layers
----------------------

The main facts of the abstract are listed below, with the sizes of the run r06
layout. The outline follows from the synthesized area by the rule of the
*Binned demosaic specification*, section 9.1, and the LEF of the hand-off
gives the exact figures.

=====================  ===========================================================
Item                   Value
=====================  ===========================================================
Die                    347.895 x 231.930 um (80,687 um2), origin at the south-west
                       corner
Core                   About 2.7 um inside the die on every side
Macro row              Ten macros of 20.33 x 166.6 um along the north edge
Always-on strip        East 30 um of the die, full height
Signal layers          M1 to M7
Supply layers          M8 and M9, supply mesh only
Supply pins            M9 straps of VDD, VDD_PIX and VSS, running north and south,
                       1.6 um wide at a 5.4 um pitch
=====================  ===========================================================

The supply mesh covers the whole block on M8 and M9. The top therefore routes
no signal over the block on any layer and connects to its supplies only
through the bump landings of section 3.2.

2.2 Pins
--------

The signal pins are placed on the die edge by interface, on routing tracks, as
below. Each pin is a 24 by 84 nm rectangle. The positions are those of the
run r06 layout.

=====================  ===============================================  =====  =====  ===========================
Interface              Ports                                            Edge   Layer  Span (run r06)
=====================  ===============================================  =====  =====  ===========================
Pixel input            ``pix_in_*`` (15)                                West   M4     y = 6.5 to 58.8 um
Pixel output           ``pix_out_*`` (39)                               East   M4     y = 5.4 to 59.9 um
AXI4-Lite              ``axi_*`` (106)                                  South  M5     South span
Power control          ``pwr_iso_en``, ``pwr_pix_rst_n``,               South  M5     South span
                       ``pwr_pix_busy``
Clocks and resets      ``rst_n``, ``axi_rst_n``, ``clk``, ``axi_clk``   South  M5     South span
Scan                   ``scan_en``, ``scan_in[20:0]``,                  North  M5     x = 319.2 to 346.6 um
                       ``scan_out[20:0]`` (43)
=====================  ===============================================  =====  =====  ===========================

The pixel pins lie level with the logic band below the macro row. The south
and north pins lie inside the always-on strip. The south span runs from
x = 319.0 to 346.8 um and holds its 113 pins in the order of the table, so the
clock pins are at its east end.

3 Supplies
==========

3.1 Rails
---------

The block has the three supply ports below. The power figures are those of
run r06 on the workload at TT.

=========  =================  =======  =======  ===================================  ======================
Net        Domain             Voltage  States   Supplies                             Power (run r06)
=========  =================  =======  =======  ===================================  ======================
VDD        PD_TOP             0.70 V   ON       Register bank, committed set,        1.73 mW
                                                clamps, output stage, reset and
                                                isolation logic
VDD_PIX    PD_PIX             0.70 V   ON, OFF  Pixel datapath, line-buffer          47.5 mW, of which
                                                macros, pixel clock gates, clock     15.1 mW in the macros
                                                and repair buffers in the pixel
                                                region
VSS        Both               0 V      ON       Every cell and macro                 49.2 mW in all
=========  =================  =======  =======  ===================================  ======================

VDD_PIX is switched off the die by the power management IC, so the block
holds no power switch. The power intent has two states, ``pixel_on`` with
every rail on and ``pixel_off`` with VDD_PIX off, and VDD_PIX must not be on
while VDD is off. The clamps are in the RTL, so the power intent asks for no
isolation cells, and both rails run at the same voltage, so it needs no level
shifters. The top loads the power intent in the scope of the block's instance
and connects the three supply ports to its always-on supply, its switched
pixel supply and its ground.

3.2 Bump map
------------

The package places a bump array at a 50 um pitch over the block, with 16 um
pads. One column is centred on the always-on strip, 15 um inside the east
edge, and carries VDD only. The other columns step west every 50 um while a
pad still fits, in rows 25 um and 75 um either side of the die's centre line.
West of the strip the bumps alternate VDD_PIX and VSS as a checkerboard, with
VDD_PIX where the column number (0 at the strip) and the row number (0 at the
south) add up to an even number. The map of the run r06 die is below. Rows
are headed by the y and columns by the x of the bump centres, in um from the
south-west corner.

=======  ========  ========  ========  ========  ========  ========  ========
y        32.895    82.895    132.895   182.895   232.895   282.895   332.895
=======  ========  ========  ========  ========  ========  ========  ========
190.965  VSS       VDD_PIX   VSS       VDD_PIX   VSS       VDD_PIX   VDD
140.965  VDD_PIX   VSS       VDD_PIX   VSS       VDD_PIX   VSS       VDD
90.965   VSS       VDD_PIX   VSS       VDD_PIX   VSS       VDD_PIX   VDD
40.965   VDD_PIX   VSS       VDD_PIX   VSS       VDD_PIX   VSS       VDD
=======  ========  ========  ========  ========  ========  ========  ========

This gives 4 VDD, 12 VDD_PIX and 12 VSS bumps. A bump feeds its net on every
M9 strap of that net under its pad, and the supply pins of the abstract are
exactly those pieces of strap. The drop analysis feeds each net at points 4 um apart along these
pieces, which the sign-off configuration lists as its power sources (48 for
VDD, 152 for VDD_PIX and 160 for VSS in run r06).

3.3 Static drop
---------------

Each rail is fed only from its own bumps. The VSS straps on M8 cross the seam
between the domains, so the ground of the strip is fed from the VSS bumps of
the pixel region, while the VDD and VDD_PIX straps stop at the seam. The drop
of run r06 on the workload at TT is below. The specification allows 2.4% at
the peak workload, which is 3% at 1.25 times peak.

=========  ===============  ===========================================================================
Rail       Drop             Worst instance (location in um)
=========  ===============  ===========================================================================
VDD        0.29%, 2.02 mV   ``_6446_`` (341.4, 5.1)
VDD_PIX    1.15%, 8.04 mV   ``clkbuf_3_7__f_u_pixel_u_gate_vertical_gated_clock`` (275.6, 64.5)
VSS        1.07%, 7.51 mV   ``clkbuf_leaf_44_u_pixel_u_gate_vertical_gated_clock`` (232.0, 17.3)
=========  ===============  ===========================================================================

These figures hold only with the bump map of section 3.2. A top that feeds a
rail from fewer bumps, or through other layers, must analyse the drop again.

4 Power sequencing
==================

4.1 Power-down
--------------

The power controller turns the pixel domain off in the steps below.

1. It waits until ``pwr_pix_busy`` is low and no frame start is due, which
   means that the camera is idle or ENABLE is 0.
2. It raises ``pwr_iso_en``, synchronous to clk. The clamps close in the same
   cycle. ``pix_out_*`` and ``pwr_pix_busy`` are 0 from the next edge, at
   which ``iso_hold`` is set.
3. It switches VDD_PIX off once at least one clk edge has sampled
   ``pwr_iso_en`` high.

Note that ``iso_hold`` is set only at a clk edge. If clk were stopped while
``pwr_iso_en`` is high and ``pwr_iso_en`` then fell before any edge, the
clamps would open on a domain that had not been reset.

4.2 Power-up
------------

The power controller turns the pixel domain on in the steps below.

1. With ``pwr_iso_en`` still high, it switches VDD_PIX on and waits until the
   rail is within its operating range. The block has no power-good input, so
   this wait is the controller's own.
2. It lowers ``pwr_iso_en`` with clk running.
3. The sequencer resets the pixel domain for 8 clk cycles from the first edge
   that samples ``pwr_iso_en`` low. It opens the clamps at the 13th edge,
   4 cycles after that reset is released, and STATUS.ISOLATED reads 0 one
   cycle later.
4. Frames may start once the clamps are open. ``pwr_pix_busy`` stays low
   throughout, so the controller waits at least 13 clk cycles, or software
   polls ISOLATED.

Events and frame starts that arrive before the clamps open are lost. The next
accepted frame start loads the configuration from the committed set, so no
software reload is needed. ``pwr_pix_rst_n`` is not required at power-up. If
it is held low across the release of ``pwr_iso_en``, the clamps open about
5 cycles after it rises, and every other order is given in the *Binned demosaic
specification*, section 6.5.

4.3 Conditions of the power controller
--------------------------------------

Each action of the power controller and the condition that must hold before it
are listed below.

===============================  ===============================================================
Action                           Condition
===============================  ===============================================================
Raise ``pwr_iso_en``             ``pwr_pix_busy`` low and no frame start due
Switch VDD_PIX off               At least one clk edge has sampled ``pwr_iso_en`` high
Switch VDD_PIX on                VDD on and ``pwr_iso_en`` high
Lower ``pwr_iso_en``             VDD_PIX within its operating range, clk running
Start a frame                    13 clk edges have sampled ``pwr_iso_en`` low, or ISOLATED
                                 reads 0
===============================  ===============================================================

Raising ``pwr_iso_en`` while a frame is in flight is not allowed. The output is
then cut to zero at once, and the pipe is reset at the release.

4.4 Chip power-on
-----------------

At chip power-on VDD comes up before VDD_PIX or with it, and ``rst_n`` is held
low with clk running (section 6). ``iso_hold`` resets to 1, so the clamps stay
closed. Once ``rst_n`` is released with ``pwr_iso_en`` low, the sequence of
section 4.2 runs by itself and the clamps open at the 17th clk edge after the
release, or the 18th if the release meets the synchronizer's sampling window.
If ``pwr_iso_en`` is high at the release, the clamps stay closed until it
falls, and the sequence then runs as in section 4.2.

5 Clocks
========

5.1 Clock ports
---------------

The block has the two clock ports below, both at the east end of the south
edge.

===========  =====================================  ====================================
Port         Period                                 Logic
===========  =====================================  ====================================
``clk``      889 ps (1.125 GHz), 10 ns in shift     Pixel datapath, output stage,
                                                    isolation, core reset
``axi_clk``  1778 ps, ``clk`` divided by 2 and in   Register bank and committed set
             phase, 10 ns in shift
===========  =====================================  ====================================

Every rising edge of ``axi_clk`` must coincide with a rising edge of ``clk``.
The committed set, the events and the busy level cross between the two clocks
as synchronous paths, without synchronizers, and they are timed inside the
block with 27 ps of setup and 8 ps of hold uncertainty. In the shift mode both
clocks run at 10 ns, in phase.

5.2 Insertion delay
-------------------

The mean clock arrival at the block's registers, counted from the clock port,
is given below for run r06. It was measured by the sign-off timing, on its own
extraction with propagated clocks.

===========  ========  ========  ========
Clock        SS        TT        FF
===========  ========  ========  ========
``clk``      351.5 ps  258.0 ps  206.8 ps
``axi_clk``  325.0 ps  241.1 ps  192.0 ps
===========  ========  ========  ========

In the same run the skew inside the block was 32.5 ps, the registers on port
paths were clocked within 16.5 ps of the mean (the specification allows
30 ps), and the clock-pin slew at TT was 28.8 ps. The two trees differ in mean
arrival by 26.5 ps at SS, 16.9 ps at TT and 14.8 ps at FF.

5.3 Balance at the top
----------------------

The top's clock tree treats each clock port of the block as a sink with the
insertion delay of section 5.2 at the corner, so that the block's registers
are clocked together with the top's registers that exchange data with them.
The port budgets of section 7 rest on this, because they count from the mean
arrival inside the block. The Liberty models carry the insertion delay in
their arcs, so a top timed with them puts no further latency on the block's
clock pins.

The two ports must be reached in phase. Any difference between the arrivals at
``clk`` and ``axi_clk`` adds to the skew of the crossings between the two
clocks inside the block.

6 Resets
========

The resets and what the top must provide for each are listed below. The
minimum lengths are derived in the *Binned demosaic specification*, section
5.2.

=================  =================================  ==================  ============================
Reset              Timing at the port                 Minimum low         Clears
=================  =================================  ==================  ============================
``rst_n``          Asynchronous assertion, released   8 clk cycles        Always-on clk logic, and the
                   through a synchronizer                                 pixel domain through its
                                                                          root
``axi_rst_n``      Asynchronous assertion, released   4 axi_clk cycles    Register bank, committed
                   through a synchronizer                                 set, AXI handshake
``pwr_pix_rst_n``  Synchronous to clk, 445 ps         4 clk cycles        Pixel domain
                   budget
=================  =================================  ==================  ============================

Every flop takes its reset synchronously, so the clock of a reset must run
while the reset is held low. ``rst_n`` and ``axi_rst_n`` may be asserted at
any time and in any order, and have no input delay. The register bank leaves
reset four axi_clk edges after ``axi_rst_n`` rises, or five if the release
meets the synchronizer's sampling window. The effect of a reset of one domain
alone is given in the same document, section 5.3.

7 Port budgets
==============

7.1 Functional modes
--------------------

The block was closed in func and iso with the budgets below. Each budget
counts from the mean clock arrival at the block's registers (section 5.2), not
from the clock port. An input delay is the time after that edge by which the
top delivers the data at the port, and an output delay is the time that the
top needs from the port to its own capturing edge.

=======================================  ========  ============  ============
Ports                                    Clock     Input delay   Output delay
=======================================  ========  ============  ============
``pix_in_*``                             clk       355 ps
``pix_out_*``                            clk                     400 ps
``axi_*``                                axi_clk   980 ps        980 ps
``pwr_iso_en``, ``pwr_pix_rst_n``        clk       445 ps
``pwr_pix_busy``                         clk                     400 ps
``scan_in``, ``scan_out``, chains 0..16  clk       445 ps        400 ps
and 20
``scan_in``, ``scan_out``, chains        axi_clk   445 ps        400 ps
17..19
``scan_en``                              none      held at 0
``rst_n``, ``axi_rst_n``                 none      asynchronous
=======================================  ========  ============  ============

The minimum delays are 0. An input must therefore hold its value until the
block's clock edge, and an output is only guaranteed not to change before that
edge, so the top provides the hold time of its own capturing registers.

Every input, the clock ports included, is assumed to be driven by
``BUFx2_ASAP7_75t_R``. Every output is assumed to see 4 fF, and the AXI
outputs 10 fF. A stronger driver or a lighter load only helps, while a weaker
driver or a heavier load must be timed again with the Liberty models.

7.2 Shift mode
--------------

In shift both clocks run at 10 ns and every port, ``scan_en`` included, has
half of the period, 5,000 ps of input or output delay from the mean arrival
with a minimum of 0. ``pwr_iso_en`` is held at 0. ``scan_en`` is free in this
mode, so its nets to every scan flop and to the test enable of every clock gate
are timed with the shift paths. The path from ``scan_en`` through the clamp
enable to ``scan_out`` is a false path, so the top must strobe ``scan_out``
only after ``scan_en`` has been steady for a whole shift cycle.

8 Scan
======

8.1 Chains
----------

The block has 21 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, as
below. Each chain stays within one domain and on one clock, and none holds
more than 500 flops.

===========  ========  ===================  ===============================================
Chains       Domain    Clock                Logic
===========  ========  ===================  ===============================================
0..16        VDD_PIX   clk, through the     Pixel domain
                       pixel clock gates
17..19       VDD       axi_clk              Register bank and committed set
20           VDD       clk                  Output stage, isolation logic, pixel reset root
===========  ========  ===================  ===============================================

The netlist of run r06 holds 8,132 scan flops in the pixel domain, 1,259 in
the register bank and 52 in the always-on clk logic. Each pixel chain holds
478 or 479 flops, each register bank chain 419 or 420, and chain 20 holds the
52 always-on clk flops. The ASAP7 scan flop has only an inverted output, so
a chain may return its pattern inverted, and the polarity of each chain also
follows from the netlist. The scan shift simulation of the project reports
both. The reset synchronizers' flops are on no chain.

8.2 Scan enable
---------------

``scan_en`` is an always-on input with a buffer tree of its own. While it is
high, every scan flop takes its scan input, the five pixel clock gates are
open through their test enable, and ``iso_hold`` no longer closes the clamps,
so the pixel chains reach ``scan_out`` after a reset. ``pwr_iso_en`` still
closes the clamps. In func and iso ``scan_en`` is held at 0, as the Liberty
models assume, and the top must hold it low outside scan test.

8.3 Shift conditions
--------------------

The shift mode of the sign-off and the scan shift simulation of the project
assume the conditions below.

- ``clk`` and ``axi_clk`` at 10 ns, in phase.
- VDD_PIX on and ``pwr_iso_en`` low.
- ``rst_n``, ``axi_rst_n`` and ``pwr_pix_rst_n`` high.
- ``scan_in`` changed at the falling clock edge.
- ``scan_out`` strobed only after ``scan_en`` has been steady for a whole
  shift cycle.

Capture with ``scan_en`` low has the timing of the func mode.

9 Estimates, limits and open items
==================================

The figures below are estimates.

- The line-buffer macro has a typical-only timing view, which every corner
  uses with a 10% derate. Every path through a macro is an estimate at SS and
  FF.
- The macro has no power model, and each is counted at 1.5 mW (15.1 mW of the
  49.2 mW at TT in run r06). The power of VDD_PIX and the drop figures rest on
  this estimate.

The points below are known limits of the hand-off and open items.

- The timing models cover the func mode only (section 1.2).
- The hold slack of run r06 was +6.9 ps at FF, so the top should also time
  hold on the netlist and the SPEF, not with the models alone.
- The drop figures hold only with each rail fed from its own bumps as in
  section 3.2. Scaled to 1.25 times peak, the worst rail comes to about 1.4%
  against the limit of 3%.
- The DRC deck of the sign-off ran on a sample of 168 of the die's 840 windows
  in run r06.
- The kit has no antenna rules, so antenna effects on the nets at the block's
  pins were not checked.
- Release 1.3's spare cells serve metal-only fixes of modest size: the
  register bank's nearest cluster holds 36 cells (section 10).
- Four mutants of the sign-off draws survive the testbench in run r06, which
  caught 27 of 30 in all and 19 of 20 in control logic. The *Binned demosaic
  design review*, section 4, gives the reason for each.
- Releases 1.0 and 1.1 have one always-on cell that reads a pixel-domain net
  outside a clamp, described below. The 1250 grade and release 1.3 have
  none.

In releases 1.0 and 1.1, synthesis built one clamp in the logic of the
register bank's ``pending`` flag as an always-on inverter behind a
pixel-domain output, ahead of an OR3 whose other inputs carry the isolation
term. The OR3 holds its output at 1 while ``pwr_iso_en`` is high, so the
function is isolated, but the inverter's input floats while VDD_PIX is off.
The inverter then draws short-circuit current from VDD for as long as the
pipe is idle. No run has estimated that current, and the drop and power
figures do not include it. The domain check of both releases keeps the rule
of their sign-off, under which a cell that synthesis built this way passes,
and names this cell as their known defect. The strict rule of the 1250
grade and release 1.3 fails both layouts on this cell alone. The cell is
listed in the table below.

==============================  ==========================================  ==========================================
Item                            Release 1.0                                 Release 1.1
==============================  ==========================================  ==========================================
Cell                            ``_7881_``, INVx1_ASAP7_75t_L on VDD, in    Unchanged by the ECO
                                the strip at (331.8, 25.1) um
Input net                       ``_4568_``                                  ``_4568_``, rerouted by the ECO
Driver of the input net         ``u_pixel._83106_``, AO32x2_ASAP7_75t_L     The same
                                on VDD_PIX
Other loads of the input net    None                                        ``eco_cell_32/B``, an AND3x1 clamp that
                                                                            the ECO added
Output net and its load         ``_4569_`` to ``_7882_/C``, an OR3x1 whose  The same
                                output ``_4570_`` feeds ``_7883_`` ahead
                                of ``u_registers.pending``
Domain check, released rule     64 always-on cells read the pixel domain,   68 always-on cells read the pixel domain,
                                1 kept as synthesized                       1 kept as synthesized
==============================  ==========================================  ==========================================

Releases 1.0 to 1.3 also accept a frame of width 4096 but process it
wrongly: the line buffer controller issues only 8 reads a row at that width.
Every width up to 4094 is processed correctly. A chip that needs 4096-pixel
lines takes the five-tap derivative, which reads the width in full.

10 Spare cells
==============

Release 1.3 carries 21 clusters of spare cells for metal-only fixes, 19 in
the pixel region on VDD_PIX and 2 in the always-on strip on VDD, 756 cells
in all. Each cluster holds the 36 LVT cells that the *Binned demosaic
specification*, section 11.1, lists: 27 gates (inverters, NAND2, NOR2,
AND2, OR2, AND4, AOI21, OAI21, AO21, OA211, AO22, AO221, AO32, AO332,
OA332, XOR2, XNOR2, BUFx4), 2 scan flops (SDFHx1) and 7 tie cells. Every
register of the block has a cluster of its own domain within 50 um.

The cells are named ``spare_<cluster>_<kind>_<n>``, their tie nets
``spare_<cluster>_low_<n>`` and ``spare_<cluster>_high_<n>``. The domain of a
spare follows its region, not its place in the hierarchy: the pixel spares
and the clock gate copy (``clone_*``) stand at the top of the netlist but in
PD_PIX, on VDD_PIX. The register bank lies in the south of the strip, where
one cluster is the nearest to every bank register, so a fix of the bank can
draw on 36 cells there; the other strip cluster stands about 65 um north.

A metal-only fix takes these steps.

1. Pick the spare of the fix's domain nearest its logic. A spare flop has
   only an inverted output and no reset, so a flop fix also takes an
   inverter and a reset gate of the same cluster.
2. Take the spare's inputs off its tie net and connect them, and its output,
   to the nets of the fix. Clear dont_touch on the spare and its tie net
   first; the cell stays FIRM where it stands.
3. For a spare flop, connect CLK to the nearest leaf net of the clock and
   clock gate that the logic needs. Either leave SE and SI tied, so that
   the flop is not scanned (its D cone goes unobserved and its output is
   uncontrolled in test, which the fix's notes must state), or take it into
   the chain whose link passes nearest, which moves the SI of the next flop
   as well and inverts every bit shifted through after it. A spare flop on
   the same clock leaf as its chain neighbours keeps the shift hold.
4. Route only the changed nets, extract, and time hold and setup in every
   mode again.
5. Hold the result to the release layout with sign-off's frozen check,
   base layers kept (``make g1125-spare-trial`` shows the configuration).
6. List every spare that the fix wired, its tie cells included if the fix
   uses one as a constant, in ``USED_SPARES`` of the fix's settings. The
   project's own spare, chain and domain checks take a listed spare as an
   ordinary cell of its domain. They fail on a listed spare that is still
   tied and unloaded, and on an unlisted spare that is wired into the design.

Run r16 wired one spare BUFx4 of each domain into a net this way, with no
router violation, and the frozen check passed with no cell added, removed,
resized or moved. On the trial's layout the spare, chain and domain checks
pass with its list (``spare_0_buf_1`` and ``spare_20_buf_1``) and each fails
without it (``make g1125-spare-trial-checks`` and
``g1125-spare-trial-checks-fault``).
