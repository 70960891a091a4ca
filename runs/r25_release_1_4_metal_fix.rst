r25 Release 1.4, metal-only fix
===============================

Release 1.4 corrects defect K2 and raises INFO.VERSION to 0x0003 on the
routed layout of release 1.3 (specification, section 13). The layout was
made in the main build, whose release 1.3 folder is a copy of the clean build
of release 2.0 (run r23), so its start database is release 1.3's as ``make``
rebuilds it. Figures are from the checkout of commit 72ac711 and later
commits that changed no input of the layout.

Function
--------

The model reads the width as a whole integer with no 11- or 12-bit slice,
so it needs no patch. An evaluation of the algorithm of specification
section 2, written for this check and not kept, matched the model on 440
pixels of a frame of width 4,096 (columns 0 to 11, 2,040 to 2,055 and 4,084
to 4,095 of 11 rows, under two configurations), and a wrong configuration
differed on all of them.

The wide test of ``r14/tb.patch`` plays frames of 64 x 11 at L = 80, 4,096
x 11 at L = 4,112, 4,096 x 13 at L = 4,157, then 4,094 x 11 and 16 x 11,
about 222,000 cycles. ``make k2-check`` ran it on release 1.3's RTL, where
only the two 4,096-wide frames differ from the model, and on release 1.4's,
where it passes::

    ERROR cycle 22667: frame 2 pixel (2,0): data bdc285548 sof 0 eol 0, expected bdf285548 sof 0 eol 0
    ERROR cycle 93116: frame 3 pixel (4,0): data b1bb16b1d sof 0 eol 0, expected b1db16b1d sof 0 eol 0
    BENCH PASS

``make version-check`` failed the axi test on release 1.3's RTL with
``INFO.VERSION reads 0002, expected 0003``. Sign-off's bench, coverage and
mutant checks of release 1.4 passed at release 1.3's bars: 100% of lines and
99.69% of branches, 27 of 30 mutants and 19 of 20 in control logic, the
same four survivors as release 1.3.

First form: the router alone
----------------------------

A first form of the stage applied the edits and let the router route the
eleven touched nets anew, as the metal-only trial does. It routed without a
violation, but sign-off's frozen check against release 1.3's DEF, with
Metal1 and Metal4 to Metal9 listed, failed on Metal1 and Metal4 to Metal7
and Via3 to Via6, with 15 nets rerouted::

    fail layer/M4: 6 changes: _3640_ (VIA34 gone from 339.021 3.852), net1063 (VIA34 new at 286.929 141.516), ...
    fail layer/M7: 1 changes: u_pixel._00013_ (VIA67 gone from 281.168 137.808)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

A touched net is routed anew on every layer it used, and the router moved
``net1063`` (a scan enable) out of the way. Keeping the touched nets' wires
and marking every other net dont_touch changed nothing: a clock net and the
scan enable still moved, and the new wires climbed to Metal7. The metal-only
trial (``make g1125-spare-trial``), checked the same way, changed Metal1 to
Metal5 and Via1 to Via4 for its six nets.

The stage was therefore split in three (``metal_eco.mk``). The new wires are
routed in a scratch copy in which every wire within 15 um of a new route is
an obstruction and its net is taken out, each spare input linked to the
nearest pin of its net. Their wiring is then spliced into release 1.3's,
less the lowest via on each pin that leaves its net, and encoded into the
start database again, where the router's checker runs on the whole layout.
The stage takes 26 seconds with the final steps and the GDS.

The change
----------

``make r14-gds r14-views`` ran the stage on 8 threads::

    held 10338 nets in the window as 358826 obstructions, 7 shapes on pins that leave their nets cut away
    0 routing violations, 0 new routes unrouted
    0 routing violations on the whole layout, 30 wire ends of cut branches

The routed netlist differs from release 1.3's in two new nets, the pins of
the two spares and two D pins, and nowhere else:

=============================================  ==========================  ==========================
Pin                                            Release 1.3                 Release 1.4
=============================================  ==========================  ==========================
``spare_11_xnor2_1`` A                         ``spare_11_low_4``          ``u_pixel._13966_``
``spare_11_xnor2_1`` B                         ``spare_11_high_1``         ``u_pixel._00013_``
``spare_11_xnor2_1`` Y                         open                        ``eco_read_total_11``
``spare_20_ao21_1`` A1                         ``spare_20_low_0``          ``net6838``
``spare_20_ao21_1`` A2                         ``spare_20_low_0``          ``_2198_``
``spare_20_ao21_1`` B                          ``spare_20_low_1``          ``_3640_``
``spare_20_ao21_1`` Y                          open                        ``eco_info_version_0``
``u_pixel.u_line_buffer.read_total[11]`` D     ``u_pixel._13966_``         ``eco_read_total_11``
``u_registers.axi_rdata[16]`` D                ``_3640_``                  ``eco_info_version_0``
=============================================  ==========================  ==========================

The GDS compared with release 1.3's layer by layer (``scripts/compare_gds.py``)
differs on four layers of 44, Via1 to Metal3; Metal1 is unchanged, because
the new via landings lie on the pins::

    layer 20/0: 730056 and 730266 shapes, 216 in the XOR DIFFERS      (M2)
    layer 21/0: 4509504 and 4509511 shapes, 17 in the XOR DIFFERS     (V1)
    layer 25/0: 297213 and 297341 shapes, 132 in the XOR DIFFERS      (V2)
    layer 30/0: 528953 and 529150 shapes, 200 in the XOR DIFFERS      (M3)
    compare_gds: 44 layers, 4 differ

Paths through the spares
------------------------

``make r14-metal-eco-paths`` timed the paths through each spare pin on the
flow's extraction without derates. Sign-off's endpoint slack with derates is
beside it.

=========================  ==========  =========  ==================================
Spare pin                  SS setup    FF hold    Sign-off, endpoint
=========================  ==========  =========  ==================================
``spare_11_xnor2_1/A``     +328.8 ps   +60.3 ps   ``read_total[11]/D``: +337.6, +41.7
``spare_11_xnor2_1/B``     +611.1 ps   +44.1 ps
``spare_20_ao21_1/A1``     +1430.3 ps  +123.4 ps  ``axi_rdata[16]/D``: +1143.0, +75.3
``spare_20_ao21_1/A2``     +1201.9 ps  +136.2 ps
``spare_20_ao21_1/B``      +1125.2 ps  +80.0 ps
=========================  ==========  =========  ==================================

Own checks
----------

On the layout of release 1.4, with ``USED_SPARES`` from its settings, the
domain check (strict clamp rule), the chain and floorplan check, the spare
check, the SLVT share, the clock figures, clock slew and port registers, the
clock plan and the scan shift and isolation simulations of the routed
netlist passed, each with its broken input rejected::

    Domain check passed: every cell on the supply of its region and its logic
    Spare cells: 2 used by a fix and counted as design cells (spare_11_xnor2_1 spare_20_ao21_1)
    scan shift: all 21 chains pass
    isolation: pass

Without the list, the spare, chain and domain checks each failed on both
spares (``make r14-metal-eco-spares-fault``), for example::

    Domain check: spare_20_ao21_1 is wired to rebuffer6948/Y but is not listed in USED_SPARES

The clock checks do not read the list, since neither spare is a flop. The
stage's check failed on a copy of the wiring with one new wire copied onto
``u_pixel._00013_`` (``Metal ECO FAILED: 5 routing violations``). The drop
run gave VDD 0.73%, VDD_PIX 1.66% and VSS 1.48% (release 1.3: 1.47%), and
its feed points equal the configuration's. ``make r14-handoff
r14-handoff-check r14-handoff-faults`` passed in 3 minutes, with a timing
summary equal to release 1.3's.

Sign-off
--------

``signoff run signoff/binned_demosaic_1125_eco.toml --record`` on the same
layout took 24 minutes and ended in::

    SIGNOFF PASS binned_demosaic_1125_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every goal passed (14 of 14), gatesim among the checks with the width-4,096
run on the routed netlist (24 of 24 items). Its figures, in
runs/signoff.csv, equal release 1.3's but for the wire length:

======================  =============  =============
Figure                  Release 1.4    Release 1.3
======================  =============  =============
Setup slack, SS         +38.0 ps       +38.0 ps
Hold slack, FF          +6.5 ps        +6.5 ps
Power, TT, workload     48.78 mW       48.78 mW
Clock network power     5.23 mW        5.23 mW
Wire length             361,160 um     360,934 um
Cells added, removed,   0, 0, 0, 0     -
resized, moved
Nets rerouted           11             -
======================  =============  =============

Not checked
-----------

The DRC of sign-off ran on 168 of the die's 840 windows, and its markers in
the rules it does not judge were not compared with release 1.3's. No pattern
set is generated for the new gates. The power and drop figures rest on the
typical-only macro model and are estimates.
