r22 Five-tap derivative, closure on the layout of record
========================================================

Run r21 left the derivative's feed points copied by hand, its power without
a goal, no metal-only trial and no hand-off views. This run closes those on
the layout of record without changing it. The main checkout rebuilt the
derivative from synthesis to GDS on 8 pinned threads, and its routed DEF and
synthesized netlist equalled those of run r21 byte for byte.

Feed points
-----------

``scripts/feed_points.py`` compares a sign-off configuration's power sources
with the list that the drop run writes for the same layout
(``flow/bumps.tcl``), and ``make feed-points`` is now the only writer of
those lists. ``check-feed-points`` runs in every layout's sign-off target,
the ECO's through ``eco-check-feed-points``, and a copy with one pixel point
moved 4 um must fail it. The five configurations were compared with the drop
runs of the clean builds of run r17 (releases 1.0 to 1.3) and of this run
(the derivative).

=====================  ===========================  ======
Configuration          Points (VDD, VDD_PIX, VSS)   Result
=====================  ===========================  ======
binned_demosaic        48, 152, 160                 equal
binned_demosaic_eco    48, 152, 160                 equal
binned_demosaic_1250   48, 152, 160                 equal
binned_demosaic_1125   48, 152, 160                 equal
binned_demosaic_t5     48, 184, 184                 equal
=====================  ===========================  ======

The moved point reads as below, so the check fails on it::

    Feed points: VDD_PIX point 8 at ['M9', 315.2, 110.686] differs from the drop run's ['M9', 315.2, 106.686]
    Feed points FAILED: 1 differences between build/grade_t5/verify/faults/feed_points/moved_point.toml ...

One comparison did differ: the main checkout's build of the 1250 grade was
left from run r11, whose die was one row taller, and its points stood
0.135 um higher. The clean build of release 1.2 gives the committed list, so
no release's drop figure changes.

Power
-----

The table below gives sign-off's power by part on the workload at TT. The
derivative's figures repeat run r21's to the last digit.

=========================  ===============  ===============  ==========
Part                       Release 1.3 r17  Derivative r22   Change
=========================  ===============  ===============  ==========
Macros                     15.13 mW         18.12 mW         +2.99 mW
Registers                  16.28 mW         19.31 mW         +3.03 mW
Logic                      12.14 mW         12.49 mW         +0.35 mW
Clock network              5.23 mW          6.24 mW          +1.01 mW
Total                      48.78 mW         56.16 mW         +7.38 mW
=========================  ===============  ===============  ==========

The registers grow from 9,520 to 10,543 and their power by 19%. Repair
after the tree and on global routes leaves 1,293 flops at drive 2 to 4,
against 241 after placement (placed 185 at x2 and 56 at x4; after the tree
609 and 278; after global routing 787 and 452). On the routed design of
``5_2_route.odb``, in the flow's vectorless estimate at SS, swapping all of
them back to drive 1 lowers register power from 37.3 to 35.8 mW (4%), about
0.8 mW of sign-off's 19.31. The repair's power recovery on the same
database resized 9,365 cells, took the worst setup slack from +37.9 to
+28.5 ps against a 30 ps margin, and was taken back by the router. With a
20 ps margin it went to +14.7 ps and was taken back too. The layout keeps
the larger flops, and section 12.6 of the specification says so. The
clock network has 368 tree buffers and 11 clock gates against 297 and 6.

The sign-off configuration now holds power to at most 56.163 mW and the
clock network to at most 6.238 mW, run r21's figures rounded up at the
third decimal.

Hold at FF
----------

Sign-off's hold at FF is +5.8 ps, and the ends within 2 ps of the 5 ps
goal are the four below (func, iso and shift read the same).

=====================================================  =======  ==================================
End                                                    Slack    Launched by
=====================================================  =======  ==================================
``u_memory[3].u_macro/ce_in``                          +5.8 ps  ``u_memory[3].macro_enable``
``u_memory[3].u_macro/addr_in[5]``                     +6.3 ps  ``u_memory[3].macro_address[5]``
``u_memory[3].u_macro/wd_in[12]``                      +6.5 ps  ``u_memory[3].macro_data[12]``
``u_memory[9].macro_write/SI``                         +6.9 ps  ``u_memory[9].macro_data[3]``
=====================================================  =======  ==================================

The first three are inputs of macro 3, whose clock pin comes through its
four-buffer feed at 198.0 ps at FF, 29.3 ps after its launching register's
clock (168.7 ps). The typical-only view asks 50 ps of hold at every corner,
so with 8 ps of uncertainty the data must arrive 84.4 ps after the
launching register's clock, and it arrives 90.2 ps after it. The routed repair aims at 18 ps at the macro clock pins (8 ps and
the 10 ps macro margin), and sign-off reads these three 4 to 12 ps below
the flow, as for release 1.3. The fourth is a scan path between two
registers of macro 9's channel. All four are at their cause, the macro
view's hold and the macro clock plan, so nothing was changed.

Metal-only trial
----------------

``make t5-spare-trial`` wired ``spare_0_buf_1`` (BUFx4, VDD_PIX) to drive
``u_memory[1].macro_data[17]`` from net ``u_pixel._027184_`` and
``spare_22_buf_1`` (BUFx4, VDD) to drive
``u_registers.horizontal_kernel[6].coefficient[4]`` from net ``_3932_``, on a
copy of the routed layout with every cell, fill, port and pin kept. The
router ended with 0 violations, and sign-off's frozen check passed 8 of 8
items on ``signoff/binned_demosaic_t5_trial.toml``. The copy with
``spare_0_buf_1`` moved 54 database units failed it (``fail base_layers:
2 changes``). The spare, chain and domain checks passed with the trial's
list and each failed without it (``t5-spare-trial-checks`` and its fault
target). The trial does not time the edited copy.

Sign-off
--------

``make t5-signoff-block`` ran every own check of the derivative with its
broken input, the feed points among them, then ``signoff run
signoff/binned_demosaic_t5.toml --release`` in the main checkout, with the
locked copy beside it::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS binned_demosaic_t5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives release true and nothing not run. Setup +44.6 ps at SS,
hold +5.8 ps at FF, die 94,782 um2 (goal 93,834 to 95,729), drop 1.27% on
VDD_PIX, power 56.162 mW and clock network 6.2376 mW against goals of
56.163 and 6.238. Power and drop are estimates on the typical-only macro
model.

Hand-off
--------

``make t5-handoff t5-handoff-check t5-handoff-faults`` took 2.8 minutes.
Every model arc of the nine models (func, iso and shift at SS, TT and FF)
was within 0.85 ps of the routed design, every stand-alone SDC within
0.5 ps of the timing summary, and every broken input was rejected. The
manifest names commit 8597e27, clean.
