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
otherwise. The five-tap derivative, released as release 2.0, is a layout
with twelve line-buffer macros and 24 scan chains, described in section 11. Releases 1.5 and 2.1, the four-tap and five-tap layouts of
record, are described in section 1.8.

1.2 Hand-off files
------------------

``make handoff`` writes the files below for every layout: release 1.1 under
``build/handoff``, the 1250 grade under ``build/grade_1250/handoff``, release
1.3 under ``build/grade_1125/handoff``, the five-tap derivative of release
2.0 under ``build/grade_t5/handoff``, release 1.5 under
``build/grade_r15/handoff`` and release 2.1 under
``build/grade_t21/handoff``. The views of release 1.4 are written at its own
commit, 8b6caa2, under ``build/grade_1125_eco/handoff``.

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
                                         obstructions over M1 to M8 and over M9 outside the
                                         supply pins, supply pins on M9 where the bumps land
``def/binned_demosaic.def``              The routed layout, cells, macros, wires and supply
                                         mesh
``lib/binned_demosaic_ss.lib``,          Timing model of the func mode at SS, TT and FF
``_tt.lib``, ``_ff.lib``
``lib/binned_demosaic_iso_ss.lib``,      Timing models of the iso and shift modes at SS, TT
``_shift_ss.lib`` and the other corners  and FF
``spef/binned_demosaic_ss.spef``,        Parasitics of the routed design at SS, TT and FF
``_tt.spef``, ``_ff.spef``
``sdc/func_SS.sdc`` and the other         Constraints of each mode at each corner, each file
modes and corners                        self-contained
``reports/timing/``                      Slack summary of each mode and corner, worst paths
``reports/clocks.txt``                   Clock arrivals at the registers and macros at each
                                         corner, and the reference registers of the budgets
``reports/clock_to_output.txt``          Earliest and latest change of every output at each
                                         corner, from the reference arrival of its clock
``reports/scan_chains.txt``              Ports, supply, clock, length and polarity of every
                                         scan chain, traced in the supply netlist
``reports/spares.txt``                   Spare clusters by kind and domain, and their reach,
                                         for a layout with spare cells
``reports/supplies.txt``                 Cells on each supply, checked against their region
``reports/ir/``                          Static drop of each rail, worst instances, drop map,
                                         power at TT, and the power and current of each rail
``MANIFEST.txt``                         Every file with its sha256, the commit and the run
=======================================  =====================================================

Before release 2.0, the views of record of releases 1.1 to 1.3 were written
from commit 10a65d1 (run r20). They lack the DEF, the models of the iso and
shift modes, the chain, clock, clock-to-output, spare and rail power reports,
and the M9 obstruction between the straps, and hold every other file of the
table.
Views written before the power intent generator, such as those of release
1.3 at its naming commit dc73204, carry the RTL power intent, which places
PD_PIX on ``u_pixel``, an instance that the flat netlist does not hold. Such
views must not be used.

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

The generator also gives each input the supply of the cells that it drives
in the layout. The 15 ``pix_in_*`` inputs drive only VDD_PIX cells, so the
file gives them PD_PIX's supply as their receiving supply, with the standard
port attribute below. Every other input is received on VDD, the supply of
PD_TOP, which holds the top scope::

    set_port_attributes -ports {pix_in_data pix_in_eol pix_in_sof pix_in_valid} -receiver_supply PD_PIX.primary

The timing models are written from the routed design with its own
parasitics, one corner per session. With several corners loaded in one
session the fast model takes the slow clock-to-output, which would hide hold
at the top. No input driving cell, output load, clock uncertainty or derate is
in their arcs, so the top applies its own. The func model holds ``scan_en``
at 0. The iso model also holds ``pwr_iso_en`` at 1, so the clamped outputs
have no arcs, and the shift model leaves ``scan_en`` free and holds
``pwr_iso_en`` at 0. The arcs of a model do not depend on the clock periods
of its constraints, so the shift model serves at the shift period of 10 ns.

The kit has one set of extraction rules, so the corners differ in their cells
and not in their wires. In run r06 the sign-off extraction gave 49.4 pF of
wire capacitance at every corner.

``make handoff-check`` reads the power intent with the supply netlist and
fails unless the primary supplies of each instance's domain, given by the
list or by the scope, are the nets on its VDD and VSS pins, and every element
named is an instance of the netlist. It also fails unless every input that
drives cells is received on their supply, by its receiving supply or, where
it has none, by PD_TOP's. It fails unless the M9 obstructions and
supply pins of the LEF together cover the whole outline, and those of the
Pad layer too if the LEF has Pad shapes. It also reads the LEF and the
Liberty model of each mode and corner into a fresh session with the hand-off
netlist and compares their pins and the port budgets. It fails on any
difference.

``make handoff-sdc`` reads the stand-alone SDC of each mode and corner back
with the hand-off netlist and the SPEF of that corner. Each corner has its own
file because the port budgets count from the register clocked nearest the mean
arrival, which differs between corners. It fails on a query that finds
nothing, or on a worst slack more than 0.5 ps off the timing summary of the
hand-off, and ``make handoff-check`` runs it first. ``make handoff-faults``
gives these checks and the supply, chain and clock reports of ``make
handoff`` a broken input each (a pin moved off its edge, a swapped supply, a
scan chain cut at its 200th flop, a corner's clock arrivals without
``axi_clk``, a corner's clock-to-output list without ``pix_out_valid``, a
LEF with its largest M9 obstruction removed, the RTL power intent, a register
bank instance added to the PD_PIX list, ``pix_in_valid`` without its
receiving supply, the ``pix_in_*`` inputs received by PD_TOP, a drop-run log
without the power of VDD_PIX, a shifted arc of the func model and one of the
shift model, a shortened clock and a renamed port), and fails unless every
check rejects its input for the expected reason.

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
Capture of ``pix_out_*``    Hold +43.8 ps (SS) and +13.9 ps (FF) at kit registers with
at the top                  propagated clocks, +101.2 and +35.7 ps read with ideal clocks
                            (``make g1125-handoff-test-top``, run r24, section 5.3)
==========================  ================================================================

The clk tree of release 1.3 is about 60 ps shorter than release 1.1's at
SS, and axi_clk now arrives after clk, so a top that takes release 1.3 in
place of 1.1 must balance its clocks to the new figures (section 5.3).


1.6 Release 1.4
---------------

Release 1.4 is release 1.3's routed layout with two spare cells wired in by
metal and vias alone (*Binned demosaic specification*, section 13). It
processes rows of 4,096 pixels correctly, which releases 1.0 to 1.3 do not
(section 9), and reads INFO.VERSION 0x0003, so a driver can tell it from
every earlier release. Release 1.5 (section 1.8) replaces it, and its views
are written at its own commit, 8b6caa2. Its cells, placement, pins, outline, supplies, bumps,
modes, port budgets, clock tree and scan chains are release 1.3's, and so
are its figures above. It hands off views of the same names from its own
folder (``build/grade_1125_eco/handoff``). The differences from release 1.3
are listed below.

==========================  ================================================================
Item                        Release 1.4
==========================  ================================================================
Function                    Rows of 4,096 pixels processed correctly; every other width as
                            in release 1.3
INFO                        0x00030A04, VERSION 0x0003 (release 1.3: 0x00020A04)
Spares in use               ``spare_11_xnor2_1`` (XNOR2x2, pixel cluster 11, PD_PIX) ahead
                            of ``u_pixel.u_line_buffer.read_total[11]``, and
                            ``spare_20_ao21_1`` (AO21x1, strip cluster 20, VDD) ahead of
                            ``u_registers.axi_rdata[16]``
Spares left                 752 of 754: 35 cells in clusters 11 and 20, 36 in each of the
                            other 19; the strip keeps 71, its 4 spare flops among them
Masks                       Via1, Metal2, Via2 and Metal3 differ in the GDS; Metal1 and
                            every layer from Via3 up are release 1.3's
Wiring                      11 nets rewired (2 new, 5 that gain a spare input, 4 tie nets
                            that lose one); 7 vias cut at pins that left their nets, whose
                            branches end open
Timing                      Setup +38.0 ps (func, SS), hold +6.5 ps (FF) in sign-off, as
                            release 1.3; the views' timing summary equals release 1.3's
Power and drop, estimates   48.78 mW at TT on the workload, as release 1.3; drop VDD
                            0.73%, VDD_PIX 1.66%, VSS 1.48% in ``make r14-ir``
Scan                        Chains, their order and lengths unchanged
==========================  ================================================================

A top that holds release 1.3 can take release 1.4 with no change to its
floorplan, power grid, clocks or constraints, and only the four masks above
change. Software that uses rows of 4,096 pixels must check that VERSION is at
least 0x0003, or that TAPS is 5.

1.7 Which layout a chip takes
-----------------------------

The layouts of record are given below for each clock and number of taps.

===============  ====  ===========================  ====================================================
Core clock       Taps  Layout                       Known defects (section 9)
===============  ====  ===========================  ====================================================
1.125 GHz        4     Release 1.5                  None
1.125 GHz        5     Release 2.1                  None
1.25 GHz         4     Grade 1250 of release 1.2    K2, K3 and K4: a chip that needs rows of 4,096
                                                    pixels, dropped frames or AXI resets handled as
                                                    the interface gives them at 1.25 GHz has no
                                                    layout yet
===============  ====  ===========================  ====================================================

1.8 Releases 1.5 and 2.1
------------------------

Releases 1.5 and 2.1 are new layouts of the four-tap and five-tap RTL with
defects K3 and K4 mended (*Binned demosaic specification*, section 14). They
keep the outline, pins, layers, supplies, bumps, modes, port budgets and scan
ports of release 1.3 and of release 2.0, and hand off views of the same names
from their own folders. Software tells them by INFO.VERSION 0x0004. Their
clock trees are new, so a top that held release 1.3, 1.4 or 2.0 must balance
its clocks to the figures below (section 5.3). Power and drop are taken over
the peak frame of the workload. The figures are those of run r27.

==========================  ===================================  ===================================
Item                        Release 1.5                          Release 2.1
==========================  ===================================  ===================================
INFO                        0x00040A04                           0x00040C05
Function                    As release 1.4, with K3 and K4       As release 2.0, with K3 and K4
                            mended                               mended
Insertion delay, SS/TT/FF   ``clk`` 294.9, 218.8, 176.1 ps;      ``clk`` 304.4, 227.1, 184.0 ps;
                            ``axi_clk`` 337.2, 250.0, 199.3 ps   ``axi_clk`` 359.6, 266.4, 211.9 ps
Clock figures, SS           clk registers 296.7 to 339.6 ps      clk registers 311.1 to 346.1 ps
                            (mean 318.2 ps)                      (mean 327.3 ps)
Worst slack                 Setup +44.0 ps (SS), hold +6.4 ps    Setup +44.0 ps (SS), hold +6.9 ps
                            (FF)                                 (FF)
Layout                      767 hold buffers, SLVT 12.03% of     612 hold buffers, SLVT 3.82% of
                            53,195 cells                         59,015 cells, 66 AND clamps
Scan                        Chains of 478 and 479 (pixel), 431   Chains of 465 and 466 (pixel), 378
                            and 432 (register) and 52 flops      (register) and 52 flops
Power at TT, peak window    56.04 mW, 5.64 mW of it the clock    66.60 mW, 6.21 mW of it the clock
                            network                              network
Static drop, peak window    VDD 0.39%, VDD_PIX 1.33%, VSS        VDD 0.82%, VDD_PIX 1.69%, VSS
                            1.25%                                1.59%
==========================  ===================================  ===================================

Both layouts hold the AXI READY and VALID outputs low from the assertion of
``axi_rst_n`` (section 6), and hold back the pixels of a dropped frame once a
new frame is accepted (interface, section 2.3). The power and drop figures
rest on the typical-only macro model and are estimates.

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

The supply mesh covers the whole block on M8 and M9, and the abstract blocks
M1 to M9 over the whole outline apart from the pins. The top therefore routes
no signal over the block and connects to its supplies only through the bump
landings of section 3.2. The block holds no shape on the Pad layer, which is
left for the top's bump pads, and the top must route nothing else on Pad over
the block.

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
those pieces of strap. A piece narrower than 0.2 um, where the pad edge clips
the side of a strap, is left under the M9 obstruction. The drop analysis
feeds each net at points 4 um apart along the pieces, which the sign-off
configuration lists as its power sources (48 for VDD, 152 for VDD_PIX and
160 for VSS in run r06).

3.3 Static drop
---------------

Each rail is fed only from its own bumps. The VSS straps on M8 cross the seam
between the domains, so the ground of the strip is fed from the VSS bumps of
the pixel region, while the VDD and VDD_PIX straps stop at the seam. The drop
of run r06 on the workload at TT is below, taken over the whole workload,
whose frames carry a pixel in about two thirds of the cycles. The
specification allows 2.4% at the peak workload, which is 3% at 1.25 times
peak. The drop at the peak of releases 1.5 and 2.1, taken over a frame with
a pixel in 94% of its cycles, is given in section 1.8: 1.33% and 1.69% on
VDD_PIX, the worst rail of each.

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
   means that the camera is idle or ENABLE is 0. A frame start counts as due
   from the clk edge that samples it through the third clk edge after it.
2. It raises ``pwr_iso_en``, synchronous to clk. The clamps close in the same
   cycle. The pixel scan outputs, each a clamp, a buffer and the port, are 0
   in that cycle. ``pix_out_*`` and ``pwr_pix_busy`` are 0 from the next
   edge, at which ``iso_hold`` is set.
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
it is held low across the release of ``pwr_iso_en``, the clamps open at the
6th clk edge that samples it high, or at the 13th edge that samples
``pwr_iso_en`` low if that comes later. Every other order is given in the
*Binned demosaic specification*, section 6.5.

The isolation simulation of the RTL and of each routed netlist (``make
xprop-sim`` and ``xprop-sim-final``) asserts these edges. It forces the
pixel nets into the scan output clamps high, so that the pixel scan outputs
show the clamp enable, and fails unless they fall in the cycle in which
``pwr_iso_en`` rises and rise again at the 13th edge after a plain release
and at the 6th after a pixel reset held 10 cycles past the release.

4.3 Conditions of the power controller
--------------------------------------

Each action of the power controller and the condition that must hold before it
are listed below.

===============================  ===============================================================
Action                           Condition
===============================  ===============================================================
Raise ``pwr_iso_en``             ``pwr_pix_busy`` low and no frame start due (due from the clk
                                 edge that samples it through the third edge after it)
Switch VDD_PIX off               At least one clk edge has sampled ``pwr_iso_en`` high
Switch VDD_PIX on                VDD on and ``pwr_iso_en`` high
Lower ``pwr_iso_en``             VDD_PIX within its operating range, clk running
Start a frame                    13 clk edges have sampled ``pwr_iso_en`` low and 6 have sampled
                                 ``pwr_pix_rst_n`` high, or ISOLATED reads 0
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
their arcs, so a top timed with them and with propagated clocks puts no
further latency on the block's clock pins. The top must time the block with
propagated clocks. With ideal clocks the timer counts the models' clock-tree
path in place of the balance point, which reads the block's port paths as
better than they are.

``make handoff-test-top`` (``make g1125-handoff-test-top`` or ``make
t5-handoff-test-top`` for one layout) measures the difference on the views.
In a test top, ``DFFHQNx1_ASAP7_75t_L`` registers capture every
``pix_out_*`` bit from the func model, under the block's clock uncertainty
and derate and with a 20 ps clock slew at the block's pin and at the
registers. With propagated clocks the registers are clocked at the balance
point, the reference arrival of clk in ``reports/clocks.txt``. With ideal
clocks they take the ideal edge, as does the block's clock pin. Each corner
is timed in a session of its own, and the figures are written to
``figures.txt`` in the folder ``handoff-test-top`` beside the views. The
table below gives those of run r24 at SS and FF. The earliest change is the
earliest arrival at a register after the balance point, with propagated
clocks.

===========  ======  ========  ==========  ==========  ========  =============
Layout       Corner  Balance   Hold,       Hold,       Earliest  Setup read
                     point     propagated  ideal       change    better, ideal
===========  ======  ========  ==========  ==========  ========  =============
Release 1.3  SS      291.7 ps  +43.8 ps    +101.2 ps   70.2 ps   14.4 ps
Release 1.3  FF      176.3 ps  +13.9 ps    +35.7 ps    32.9 ps   4.2 ps
Derivative   SS      292.0 ps  +44.0 ps    +87.3 ps    70.2 ps   21.8 ps
Derivative   FF      179.7 ps  +10.5 ps    +33.4 ps    29.7 ps   10.0 ps
===========  ======  ========  ==========  ==========  ========  =============

With ideal clocks, hold at FF reads 21.8 ps (release 1.3) and 22.9 ps
(derivative) better than it is. Releases 1.1 and 1.2 were not timed in run
r24.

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
any time and in any order, and have no input delay. The register bank takes
``axi_rst_n`` at the third axi_clk edge after the assertion. In releases 1.5
and 2.1 its AWREADY, WREADY, ARREADY, BVALID and RVALID fall with the
assertion itself, after a propagation delay from the port and not at a clock
edge, and stay low until the bank leaves reset, and a write whose handshake
would fall before the bank's reset is not made. In the earlier releases they
fall at the third edge (defect K4, section 9). The register bank leaves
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

The pixel scan outputs have two such paths through their clamps, and the
models carry both as arcs: the func models from ``pwr_iso_en`` and the shift
models from ``scan_en``. The block's constraints make both false paths,
because ``scan_out`` is read only while shifting, with ``pwr_iso_en`` held
low and ``scan_en`` steady, and the top must declare the same two.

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

- The views of record of releases 1.1 to 1.3 before release 2.0 hold timing
  models of the func mode only (section 1.2).
- The hold slack of run r06 was +6.9 ps at FF, so the top should also time
  hold on the netlist and the SPEF, not with the models alone.
- The drop figures hold only with each rail fed from its own bumps as in
  section 3.2. At 1.25 times the peak of releases 1.5 and 2.1, the worst
  rail comes to about 1.7% and 2.1% against the limit of 3%.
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
lines takes release 1.5 (section 1.8) or release 2.1, which read the width
in full, as releases 1.4 and 2.0 do. The 1250 grade keeps the defect.

Releases 1.0 to 1.4, the 1250 grade and release 2.0 carry two more defects
of the RTL. A frame start accepted while pixels of a dropped frame are still
in the pipe lets up to 17 of them leave computed with the next frame's
configuration (K3), and BVALID, RVALID and the READY outputs follow
``axi_rst_n`` only at the third axi_clk edge after its assertion (K4).
Releases 1.5 and 2.1 mend both (*Binned demosaic specification*, section
14, and the interface, sections 2.3 and 3.1).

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

11 Five-tap derivative
======================

11.1 Overview
-------------

The five-tap derivative is the release 1.1 function built with five
resampler taps and twelve ``fakeram7_2048x39`` line-buffer macros
(*Binned demosaic specification*, section 12). It keeps the clocks, modes,
port budgets, supplies and always-on strip of release 1.3, and every port
but the width of ``scan_in`` and ``scan_out``. ``make t5-handoff`` writes its
views under ``build/grade_t5/handoff`` with the files of section 1.2, and
``make t5-handoff-check`` and ``make t5-handoff-faults`` check them as
section 1.2 describes.

The derivative is released as release 2.0. Its layout of record is that of
run r21, built from commit bcda8a4, and run r22 rebuilt it with the same
routed DEF. The views of release 2.0 are those that ``make t5-handoff``
writes from that layout. Their ``MANIFEST.txt`` names the commit that wrote
them, whether its checkout was clean, and the sha256 of the routed database,
the merged GDS and the drop run's summary and log, which ties every view to
the layout. Every figure of this section is taken from these views, among
them the reports of the layout's own drop run, from the sign-off of run r22
or from the specification, as each table states. Release 1.3's figures are
those of its views of record (section 1.2) and of section 1.5. Power and
drop rest on the typical-only macro model and are estimates.

The always-on content of the derivative is that of section 3.1, with one
addition. Each of the twelve macro clock pins is fed from the register tree
through a tap buffer (``macro_clock_tap_*``) placed beside the driver of its
tree net. Eight of these drivers are in the strip, so eight taps stand there
on VDD and drive their feeds into PD_PIX. The other four taps stand in the
pixel region on VDD_PIX. The eight keep toggling with clk while VDD_PIX is
off.

11.2 Function and registers
---------------------------

The items below differ from release 1.3 at the ports and for software. The
*Binned demosaic interface*, section 6, gives the register map in full.

===========================  ==========================================  ==========================================
Item                         Derivative                                  Release 1.3
===========================  ==========================================  ==========================================
INFO                         0x00020C05 (TAPS 5, LINE_MEMORIES 12,       0x00020A04 (TAPS 4, LINE_MEMORIES 10,
                             VERSION 0x0002)                             VERSION 0x0002)
Vertical kernels             One a plane, VKERNEL_p_i at                 Two a plane, VKERNEL_p_s_i at
                             0x100 + 0x20*p + 4i, i = 0..4               0x100 + 0x20*(2p+s) + 4i, i = 0..3
Unmapped kernel words        0x180 to 0x1FC, and the last three words    The last four words of each block of
                             of each block of 0x20                       0x20
Horizontal kernels           HKERNEL_p_i, i = 0..4                       HKERNEL_p_i, i = 0..3
Kernel reset                 256 at i = 2, 0 elsewhere                   256 at VKERNEL_p_0_2, VKERNEL_p_1_1 and
                                                                         HKERNEL_p_1, 0 elsewhere
Committed configuration      500 bits                                    580 bits
Frame height H               13 to 4096                                  11 to 4096
Frame width W                16 to 4096, each processed correctly        16 to 4096, W = 4096 processed wrongly
Vertical blanking            Next ``pix_in_sof`` at least 8L after the   At least 7L
                             first pixel of row H-1
Flush after the last row     6 line periods                              5 line periods
Output pixel (c, r)          t_in(c, r+6) + 34 cycles                    t_in(c, r+5) + 31 cycles
Scan ports                   ``scan_in[23:0]``, ``scan_out[23:0]``       ``scan_in[20:0]``, ``scan_out[20:0]``
===========================  ==========================================  ==========================================

VERSION reads 0x0002 in both, so software tells the derivative from the
releases by INFO.TAPS and INFO.LINE_MEMORIES. A frame start with a committed
height below 13 sets CONFIG and is not accepted. The latency constant of 34
cycles is the same for every pixel of every frame, from the first frame after
a reset or a power-up on, and leaves 2 cycles below the limit of 36
(specification, sections 12.3 and 12.4).

11.3 Frame and line period
--------------------------

At five taps a frame takes (H+7)L, against (H+6)L in the releases. The
figures below are those of a 3840 x 2160 frame at 120 frames/s, at 9,375,000
clk cycles a frame (specification, sections 9.6 and 12.3).

=====================================  ==========================  ==========================
Figure                                 Derivative                  Release 1.3
=====================================  ==========================  ==========================
Shortest line period (W+16)            3,856 cycles                3,856 cycles
Longest line period at 120 frames/s    9,375,000 / 2,167 =         9,375,000 / 2,166 =
                                       4,326 cycles                4,328 cycles
Latency at the longest line period     6 x 4,326 + 34 =            5 x 4,328 + 31 =
                                       25,990 cycles, 23.1 us      21,671 cycles, 19.3 us
=====================================  ==========================  ==========================

Releases 1.0 to 1.3 process a 4,096-pixel line wrongly (section 9). The
derivative's line buffer controller counts its reads from the whole width,
and its testbench runs a 4,096-pixel line at the shortest line period.

The example below programs a 4096 x 2160 frame at the shortest line period
and gives its timing in clk cycles from the first input pixel. The other
registers keep their reset values. The figures follow from sections 11.2 and
11.3, and an RTL simulation of the derivative reproduced every one
(*Binned demosaic design review*, section 10, R10).

=====================================  ===============================================
Step or event                          Value
=====================================  ===============================================
Write GEOMETRY (0x00C)                 0x0870_1000: HEIGHT 2,160 (0x870), WIDTH 4,096
                                       (0x1000)
Write COMMIT (0x004)                   0x0000_0001
Write CONTROL (0x000)                  0x0000_0001 (ENABLE)
Line period L = W + 16                 4,112 cycles
First output pixel                     6L + 34 = 24,706 cycles (21,963.6 ns at 889 ps)
Last output pixel                      (H-1)L + W - 1 + 24,706 = cycle 8,906,609
                                       (7.918 ms)
``pwr_pix_busy`` falls                 One cycle after the last output pixel
Earliest next ``pix_in_sof``           (H+7)L = cycle 8,910,704, about 126.2 frames/s
=====================================  ===============================================

At the least height, H = 13, the last output pixel of the same width leaves
at cycle 78,145.

11.4 Physical view
------------------

The abstract of the derivative has the layers, pin layers and edges of
section 2, on a larger outline. The figures below are read from its LEF and
from the specification, section 12.5, for the floorplan.

=============================  ==============================================  =====================================
Item                           Derivative                                      Release 1.3
=============================  ==============================================  =====================================
Die                            377.058 x 251.372 um (94,782 um2)               347.895 x 231.930 um (80,687 um2)
Macro row                      Twelve macros in six facing pairs,              Ten macros along the north edge
                               x = 2.700 to 328.660 um, y = 82.032 to
                               248.632 um
Logic band                     79.3 um high, y = 2.7 to 82.0 um                60 um high
Always-on strip                x = 347.1 to 377.1 um, full height              East 30 um, full height
Pixel input pins, west, M4     y = 7.2 to 77.6 um                              y = 6.5 to 58.8 um
Pixel output pins, east, M4    y = 5.7 to 79.1 um                              y = 5.4 to 59.9 um
South pins, M5 (113)           x = 348.2 to 376.0 um                           x = 319.0 to 346.8 um
Scan pins, north, M5           49 ports, x = 348.3 to 375.8 um                 43 ports, x = 319.2 to 346.6 um
Supply pin shapes on M9        VDD 12, VDD_PIX 44, VSS 42                      VDD 12, VDD_PIX 38, VSS 40 (views
                                                                               of record)
=============================  ==============================================  =====================================

The south pins are the AXI4-Lite, power control, clock and reset ports. The
obstructions of the abstract cover the whole outline on M1 to M8, apart from
the pins on M4 and M5, and on M9 apart from the supply pins, so the twelve
macros are blocked with the logic and no track is left open between the
straps. The top routes no signal over the block. Release 1.3's views of
record block M9 only on the straps.

The supply pins of the DEF differ from those of the LEF. The DEF gives every
M9 strap of a net at its full height as a shape of the net's pin (4 for VDD,
63 for VDD_PIX and 69 for VSS), as the layout's power grid writes them. The
LEF gives only the parts of these straps under the bump pads, and leaves out
the 6 pieces narrower than 0.2 um (0.042, 0.058 and 0.158 um wide, two of
each) that a pad edge cuts from the side of a strap. The DEF therefore
describes the metal, and the LEF the places where the top may connect.

11.5 Bumps and drop
-------------------

The bump array follows the rule of section 3.2 on the larger die, with eight
columns and four rows, which gives 32 bumps (4 VDD, 14 VDD_PIX and 14 VSS).
The map is below, with rows headed by the y and columns by the x of the bump
centres, in um from the south-west corner.

=======  ========  ========  ========  ========  ========  ========  ========  ========
y        12.058    62.058    112.058   162.058   212.058   262.058   312.058   362.058
=======  ========  ========  ========  ========  ========  ========  ========  ========
200.686  VDD_PIX   VSS       VDD_PIX   VSS       VDD_PIX   VSS       VDD_PIX   VDD
150.686  VSS       VDD_PIX   VSS       VDD_PIX   VSS       VDD_PIX   VSS       VDD
100.686  VDD_PIX   VSS       VDD_PIX   VSS       VDD_PIX   VSS       VDD_PIX   VDD
50.686   VSS       VDD_PIX   VSS       VDD_PIX   VSS       VDD_PIX   VSS       VDD
=======  ========  ========  ========  ========  ========  ========  ========  ========

The block must be placed so that its bump sites land on the package's bump
grid, that is with x = 12.058 um and y = 50.686 um of the block, modulo the
50 um pitch, on the grid's columns and rows. Each site takes a 16 by 16 um
pad on the Pad layer, centred on it, which the top joins to the M9 supply
pins below through VIA9Pad cuts. The block holds no Pad shape of its own.

The block is meant to be placed in orientation N. The LEF declares SYMMETRY
X Y, so a placer may also flip it. A flip about the y axis (FN) moves the
pixel inputs to the east edge, the pixel outputs and the strip to the west,
and the VDD column to x = 15.0 um. A flip about the x axis (FS) moves the
south pins to the north edge and the scan pins to the south, and puts VSS on
every site that the map above gives VDD_PIX and the reverse. A flipped block
therefore needs the package's bump map and the top's pin plan flipped with
it.

The top sizes its supplies from the power of each rail, which two
activities give. The drop run counts the vectorless activity that stands for
the peak workload (an activity of 0.5 at every input and 0.3 elsewhere). Its
cells draw 50.5 mW at TT, and it adds the 1.5 mW of each macro that the
macro view lacks, 18 mW in all (release 1.3: 44.3 mW and 15 mW). Sign-off counts the activity of the workload that the testbench
runs and gives 56.16 mW in all (run r22, *Binned demosaic specification*,
section 12.6). The views give the drop run's figures in
``reports/ir/rail_power.txt``, and the table below gives both. Currents are
at 0.70 V, VSS returns the current of both supplies, and all figures are
estimates.

=========  ====================================  ====================================
Rail       Peak workload, drop run (views)       Workload, sign-off (run r22)
=========  ====================================  ====================================
VDD        4.00 mW, 5.71 mA                      1.66 mW, 2.37 mA
VDD_PIX    64.3 mW, 91.9 mA                      54.5 mW, 77.9 mA
VSS        68.3 mW, 97.6 mA                      56.2 mW, 80.3 mA
=========  ====================================  ====================================

At the peak each VDD_PIX bump carries about 6.6 mA, each VSS bump 7.0 mA
and each VDD bump 1.4 mA. The static drop of each rail, fed only from its
own bumps, is given below, from the drop run of the views at the peak
workload and from sign-off on the workload, against release 1.3's own drop
run of section 1.5. The limit is 2.4% at the peak workload.

=========  ===============  ============================================================  =========  ===========
Rail       Drop run         Worst instance in the drop run (location in um)               Sign-off   Release 1.3
=========  ===============  ============================================================  =========  ===========
VDD        1.13%, 7.92 mV   ``macro_clock_tap_57522`` (371.5, 3.0)                        0.56%      0.73%
VDD_PIX    1.50%, 10.53 mV  ``clkbuf_leaf_39_u_pixel_u_gate_horizontal_gated_clock``      1.27%      1.66%
                            (325.5, 21.3)
VSS        1.61%, 11.27 mV  ``macro_clock_tap_57522`` (371.5, 3.2)                        1.26%      1.47%
=========  ===============  ============================================================  =========  ===========

The worst VDD and VSS instance, ``macro_clock_tap_57522``, is one of the
eight macro clock taps in the strip (section 11.1), at the south end of the
strip below the lowest VDD bump.

The sign-off figures of release 2.0 above are taken over the whole
workload, not at the peak. Release 2.1's sign-off takes the drop over the peak frame of its
workload: VDD 0.82%, VDD_PIX 1.69% and VSS 1.59% (section 1.8).

The power intent of the views places 204,676 instances in PD_PIX on VDD_PIX
and 31,424 in PD_TOP on VDD.

11.6 Clocks and timing
----------------------

The clock arrivals below are those of the hand-off's clock report, midway
between early and late at the reference register from which the stand-alone
SDC counts the port budgets. The top balances its clocks to these figures as
section 5.3 describes.

===========  ========  ========  ========
Clock        SS        TT        FF
===========  ========  ========  ========
``clk``      292.0 ps  220.1 ps  179.7 ps
``axi_clk``  360.7 ps  266.9 ps  211.9 ps
===========  ========  ========  ========

At SS the clk registers are clocked from 281.7 to 314.1 ps and the twelve
macro clock pins from 267.3 to 298.6 ps. axi_clk arrives after clk on
purpose, by 68.7 ps at SS and 32.2 ps at FF, against 46 ps and 24 ps in
release 1.3. The clock plan aims at 25 ps at FF (*Binned demosaic
specification*, section 12.6), and the layout of record ends 7.2 ps later.

The hand-off timing summary gives a worst setup slack of +37.8 ps (func and
iso at SS) and a worst hold slack of +8.0 ps (FF, every mode), against
+31.7 ps and +8.2 ps in the same summary of release 1.3's views. Sign-off
times on its own extraction and reference registers and gives +44.6 ps and
+5.8 ps (run r21) against release 1.3's +38.0 ps and +6.5 ps of section
1.5. Every arc of the models of the three modes is within 1 ps of the routed
design at each corner.

The clock-to-output report of the views gives, for every output, the
earliest and latest change after a launching edge, counted from the
reference arrival of the output's clock. Its least earliest figures are
below, on the routed design with the constraints' clock driver, output load
and derate.

=====================================  ========  ========  ========
Outputs                                SS        TT        FF
=====================================  ========  ========  ========
``pix_out_*``                          82.8 ps   52.8 ps   33.5 ps
``pwr_pix_busy``                       90.2 ps   58.5 ps   38.5 ps
``axi_*``                              61.5 ps   43.7 ps   32.6 ps
``scan_out``                           181.7 ps  126.8 ps  94.0 ps
=====================================  ========  ========  ========

The top's capturing registers must hold within these figures, less the
top's hold uncertainty. At FF the pixel outputs leave 33.5 ps, which the
constraints' 8 ps of hold uncertainty and the 11.2 ps hold time of a kit
flop (``DFFHQNx1_ASAP7_75t_L``) bring down to about 14 ps. In the test top of
``make t5-handoff-test-top`` (section 5.3, run r24), where that flop captures
from the func models with propagated clocks, the earliest pixel output
changes 29.7 ps after the balance point at FF and the capture holds by
+10.5 ps, and by +44.0 ps at SS.

Section 5.3 requires propagated clocks at the top. With ideal clocks the
timer puts the block's clock pin at minus the model's clock-tree path, not
at the balance point of 292.0 and 179.7 ps. The same target then reads hold
at the pixel outputs as +33.4 ps at FF and +87.3 ps at SS, and setup 10.0 ps
(FF) and 21.8 ps (SS) better than with propagated clocks (run r24).

11.7 Scan
---------

The derivative has 24 scan chains, as below. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, stays within one domain and on one clock,
and none holds more than 500 flops.

===========  ========  ===================  =============  ===============================
Chains       Domain    Clock                Flops a chain  Release 1.3
===========  ========  ===================  =============  ===============================
0..19        VDD_PIX   clk, through the     465 or 466     Chains 0..16, 478 or 479 flops
                       pixel clock gates
20..22       VDD       axi_clk              378            Chains 17..19, 431 or 432 flops
23           VDD       clk                  52             Chain 20, 52 flops
===========  ========  ===================  =============  ===============================

The chains hold 10,495 scan flops, and the 48 spare flops are on no chain.
Each chain of 465 flops returns its pattern inverted, and every other chain
returns it true, as ``reports/scan_chains.txt`` gives chain by chain. The
scan port budgets of section 7.1 apply to chains 0..19 and 23 on clk and to
chains 20..22 on axi_clk. Chains 0..19 read 0 while the clamps are closed.

11.8 Spare cells
----------------

The derivative carries the clusters of section 10, 36 cells each, in the
numbers below, which the spare report of the views gives. The report counts
the spares' share against the placed cells other than spares.

==============================  ===============================  ============================
Item                            Derivative                       Release 1.3
==============================  ===============================  ============================
Clusters                        24, 22 on VDD_PIX and 2 on VDD   21, 19 on VDD_PIX and 2 on
                                                                 VDD
Cells, share of placed cells    864, 1.45% of 59,473, and 1.47%  756, 1.45% of the other cells
                                of the 58,609 other cells
Farthest register from a        36.8 um (pixel), 33.4 um         Within 50 um
cluster of its domain           (always-on)
==============================  ===============================  ============================

A metal-only fix of the derivative takes the steps of section 10.

11.9 Power-down and power-up
----------------------------

The power control and the isolation sequencer of the derivative are those of
the releases, with the conditions of section 4.3. The pipe is powered down in
the steps below.

1. The power controller waits until ``pwr_pix_busy`` is low and no frame
   start is due. After the last input pixel of a frame, ``pwr_pix_busy``
   stays high through the six flush lines and falls within 3 cycles after
   the last output pixel, six line periods and 34 cycles later.
2. It raises ``pwr_iso_en`` with clk running. The clamps close in the same
   cycle. The 20 pixel scan outputs, whose clamps reach ``scan_out`` through
   a buffer alone, and the 6 events into the register bank are 0 in that
   cycle. The 36 data bits, the valid, start and end flags and the busy
   level pass the output registers and are 0 from the next edge.
3. It switches VDD_PIX off once a clk edge has sampled ``pwr_iso_en`` high.

Each of the 66 clamps is one AND gate of its pixel net and the clamp enable
(specification, section 12.6), so the derivative has no always-on cell ahead
of a clamp like that of releases 1.0 and 1.1 (section 9). The pipe is powered
up in the steps below.

1. With ``pwr_iso_en`` high, the power controller switches VDD_PIX on and
   waits until the rail is within its operating range.
2. It lowers ``pwr_iso_en`` with clk running. The sequencer resets the pixel
   domain and opens the clamps at the 13th clk edge that samples
   ``pwr_iso_en`` low, and STATUS.ISOLATED reads 0 one cycle later. If
   ``pwr_pix_rst_n`` is held low across the release, the clamps open at the
   6th edge that samples it high, or at the 13th edge if that comes later.
3. Frames may start. The next accepted frame start loads the committed
   configuration, and the frame leaves with the latency of section 11.2.

What a power-down keeps and loses is listed below. Nothing needs to be
programmed again after the power-up unless ``axi_rst_n`` was applied
meanwhile, which resets the register bank, the committed set and FRAMES.

==============================  ========  ==============================================================
State                           Supply    After the power-up
==============================  ========  ==============================================================
Register bank, committed set    VDD       Kept: CONTROL (ENABLE), every configuration register and the
                                          committed set
STATUS, FRAMES, PENDING         VDD       Kept. Events raised while the clamps were closed are lost
Configuration shadow            VDD_PIX   Lost. The next accepted frame start loads it from the
                                          committed set
Line buffer and pipeline        VDD_PIX   Lost. The next frame refills the macros and registers
==============================  ========  ==============================================================

The 15 ``pix_in_*`` ports drive pixel-domain cells directly, with no
always-on cell between. While VDD_PIX is off the top must hold them at 0, so
that no powered net drives the inputs of unpowered cells. The power intent of
the views gives them ``PD_PIX.primary`` as their receiving supply (section
1.2), and ``make t5-handoff-check`` fails unless every input is received on
the supply of the cells it drives.

11.10 Known weaknesses
----------------------

The points below are known limits of the derivative and of its views.

- Power and drop rest on the typical-only macro model, with each macro
  counted at 1.5 mW, and are estimates. The power targets hold the layout to
  its own figures of run r21 (56.163 mW, clock network 6.238 mW), not to a
  budget of the chip (specification, section 12.6).
- The macro has a typical-only timing view, so every path through a macro is
  an estimate at SS and FF.
- The worst hold slack of the views is +8.0 ps at FF, so the top should
  also time hold on the netlist and the SPEF.
- The drop figures hold only with the bump map of section 11.5. The
  sign-off configuration takes its feed points from the drop run's list of
  the same layout, and a check fails on any difference.
- The rail power of the views is that of the drop run's vectorless
  activity. Sign-off's figures by rail on the workload are quoted from run
  r22 and are not in the views.
- The outputs change as little as 32.6 ps (``axi_*``) and 33.5 ps
  (``pix_out_*``) after the balance point at FF (section 11.6), so a top with
  more hold uncertainty than 8 ps or a slow capturing flop must add delay on
  these nets.
- VERSION is the same as in releases 1.1 to 1.3, so software that reads only
  VERSION cannot tell the derivative from them.
- Four mutants of the sign-off draw survive the derivative's testbench. Two
  are proved equivalent, and two are caught only by the project's own pin
  checks, which sign-off keeps out of its bench. The *Binned demosaic design
  review*, section 8, gives each.
- The strip holds 2 of the 24 spare clusters, 72 cells, for the register
  bank, the output stage and the isolation logic.
