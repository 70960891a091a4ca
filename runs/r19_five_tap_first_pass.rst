r19 Five-tap derivative, first full pass
========================================

The derivative is the release 1.1 function at TAPS = 5 with twelve line
memories (specification, section 12), built by ``make t5-TARGET`` from
``flow/grade_t5.mk``, which starts from the settings of release 1.3. Every
stage ran on 8 threads and took about a minute, so the layouts below were
judged on placement, the tree, global routes and the routed design, and
two were taken through ``make t5-signoff-block``.

Synthesis and outline
---------------------

The first RTL of the derivative, with 21 scan ports, gave 50,881 cells. Its
9,309 pixel flops would have put 547 or 548 flops on each of the 17 pixel
chains, over the limit of 500, and the RTL was given 24 scan ports (20 pixel
chains) before the layouts below. That RTL synthesizes to::

    cells 50218
    registers 10499
    area 47720.647

which is 78% of the 64,000 cells that the limits file estimates, and
7,474 um2 of cells besides the twelve macros.

The floorplan sized from that area at 54% takes a die of 377.1 by 251.4 um
(section 12.5). A trial with release 1.3's floor of 20 um east of the macro
row was set by the row instead, at 378.7 by 252.5 um and 53.51% starting
utilization, which the floorplan check accepts by 0.01 points. The floor is
15 um for the derivative (``MACRO_POCKET``), and the check reads 53.92%.

Placement
---------

Runs a to c were placed from the first RTL. The first placement (run a)
missed by 761 ps at SS, on the write enables of the line buffer
(``make t5-timing``)::

    issue_write$_SDFF_PP0_ (164.7, 77.8) -> NOR2 u_pixel._081255_ (329.8, 244.6)
        -> u_memory[4].macro_write$_SDFF_PP0_ (133.5, 81.5)    slack -761.2

The address, enable and write registers of macros 6 to 11 stood at the top
of the pocket between the macro row and the seam, level with their pins,
which lie 140 to 165 um above the macro bottom. The issue registers stand
in the band near x = 160 um, so every such path crossed about 330 um twice.
The pocket was then kept for buffers like the channels
(``POCKET_KEEPOUT``). In run b the hard blockage over it stopped 1.1 um
short of the seam, and the placer filled that sliver with the address logic
of macro 9 (slack -326.7 ps on ``u_memory[9].macro_address[7]``). With the
blockage taken up to the end cap (run c), every per-macro register stands
at its channel mouth and the pocket holds only taps.

Run d placed the RTL with 24 scan ports in the same way. Before the tree
and any setup repair it read as below. The release 1.3 placement, measured the same way, reads -215.2 ps on
its own port path from ``scan_in[0]`` and -82.8 ps inside.

===============================================================  ======  ==========
Worst path at SS, func, placed                                   Slack   Kind
===============================================================  ======  ==========
``scan_in[0]`` to ``u_memory[0].macro_write`` (chain head)       -337.6  Port path
``u_demosaic.west_estimate[0]`` to ``north_deviation[17]``       -115.4  Adder
``u_horizontal.amount_odd_late[3]`` to ``g_lane[1].linear[10]``  -103.2  Adder
``u_vertical.g_row[4].stage2_step_low[11]`` to ``scan_out[1]``   -92.4   Port path
===============================================================  ======  ==========

The port paths reach the chain heads and tails, which are stitched again
after the tree and buffered by repair. The adder paths are the ripple
chains of the demosaic (about 20 FAx1) and the horizontal resampler. Behind
the tree and its repair ``make t5-timing`` reads +14.5 ps in func at SS on
run g below, so the RTL needs no change for timing.

Repair and Vt
-------------

The first routed layout (run d) met timing in the flow, but repair behind
the tree had resized 17,779 cells for 429 failing ends, 10,488 of them to
another Vt, and the layout held 21.9% SLVT against the plan's 12%. The
repair that changes only the cells of failing paths (runs e and f) stopped
at about +7 ps on the global routes, where its further steps no longer paid
for their area::

    4c |  0 |  888 | 0 | 0 | 217 | +0.0% |  4.180 | -4838.1 | 380
    final |  0 |  888 | 0 | 0 | 217 | +0.0% |  7.385 |     0.0 |   0
    [INFO RSZ-9933] Room was not short (36312 um^2 free, 386.3 % of the cells)

In run e it changed nothing behind the tree, because the chains stitched
again left the path from ``scan_in[0]`` to its head missing by 442 ps and the
repair took the target as out of reach. Run f buffered those nets first and
allowed more area for slack, with the same result. Run g keeps every cell's
Vt through repair (``REPAIR_KEEP_VT``) and lets it resize and buffer as
before. It met the same ends by size alone and kept 6.67% SLVT.

=====  ==========================================  ========  =======  ======  =====  ====
Run    Repair                                      Tree      Routed   Hold    SLVT   Hold
                                                   (setup)   (setup)                 bufs
=====  ==========================================  ========  =======  ======  =====  ====
d      Release 1.3's                               -33.6     +42.1    +8.1    22.0%  1097
e      Few cells at a time                         -433.9    +2.7     +8.1    9.8%   -
f      e, chains buffered first, area for slack    -125.9    +3.2     +8.2    9.8%   834
g      Vt kept, resizing and buffers as in d       +23.4     +41.5    +8.0    6.7%   1047
=====  ==========================================  ========  =======  ======  =====  ====

Slacks are the flow's own at SS (setup) and FF (hold), in ps, behind the
tree on placement estimates and after routing on the flow's extraction.
Every run routed with 0 violations and no overflow on the global routes
(517 to 526 mm).

Full passes
-----------

``make t5-signoff-block`` stopped at the split-clamp broken input below, so
its steps were run one after the other and the sign-off command after them,
with ``-j 8``. The routed layout of run g is drawn in ``doc/layout_t5.png``.
Run d ended in::

    SIGNOFF FAIL binned_demosaic_t5 (not signed off): 27 passed; failed: goals,
      record; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +50.8 ps at SS and hold +4.2 ps at FF, under the goal of 5 ps, on
the write data of macro 1, whose clock arrived 44.9 ps after the launching
register. Record failed because runs/signoff.csv has no row for the
derivative yet.

Run g, the layout of record, ended in::

    SIGNOFF FAIL binned_demosaic_t5 (not signed off): 28 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, faults

with setup +46.7 ps at SS and hold +6.2 ps at FF, both within the goals.
Record failed only because runs/signoff.csv had no row for the derivative.
``signoff run signoff/binned_demosaic_t5.toml --record`` on the same layout
then took 40 minutes, wrote its 15 figures into runs/signoff.csv, and ended
in::

    SIGNOFF PASS binned_demosaic_t5: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The worst setup path is a multiplier of the vertical resampler, 21 cells from
``g_row[3].coef_kernel[42]`` to ``g_tap[4].g_on_time.product_low[15]``, and
the worst hold path the write data of macro 5, whose clock arrives 61.3 ps
after the launching register. The figures of the two passes are given below.

=================================  ==============  ==============  ==============
Figure                             Release 1.3     Run d           Run g
=================================  ==============  ==============  ==============
Setup, func SS                     +38.0 ps        +50.8 ps        +46.7 ps
Hold, FF                           +6.5 ps         +4.2 ps         +6.2 ps
Synthesized cells                  48,124          50,218          50,218
Placed cells                       52,969          57,942          57,845
SLVT share                         11.35%          21.86%          6.63%
Hold buffers                       749             1,097           1,047
Cell area                          8,144 um2       9,042 um2       9,134 um2
Routed wire                        361 mm          410 mm          409 mm
Mean clk register arrival, SS      316.4 ps        321.8 ps        321.9 ps
Clock skew, SS                     29.0 ps         24.8 ps         26.2 ps
Power at TT on the workload        48.78 mW        57.77 mW        57.29 mW
Clock network                      5.23 mW         6.23 mW         6.25 mW
Leakage                            0.11 mW         0.23 mW         0.11 mW
Drop, sign-off, worst rail         1.24%           1.37%           1.36%
Die area                           80,687 um2      94,782 um2      94,782 um2
=================================  ==============  ==============  ==============

The own checks of the two passes are given below.

==============================  ======================  ======================
Own check                       Run d                   Run g
==============================  ======================  ======================
Supplies by region, clamp rule  passed, 66 readers      passed, 66 readers
Split clamp (broken input)      not built               refused [1]_
Chains and domains, routed      passed, 24 chains       passed, 24 chains
Clock slew, worst sink at TT    42.0 ps                 42.8 ps
Port registers, worst at FF     -6.9 ps                 -7.6 ps
Scan shift, routed netlist      24 chains pass          24 chains pass
Isolation, routed netlist       176 mismatches          pass
Clamp cells (and broken input)  passed, 66 AND clamps   passed, 66 AND clamps
Spare cells (and broken input)  passed, 23 clusters     passed, 23 clusters
Clock plan                      failed: SLVT 21.86%,    failed: macro 4 at
                                macro 4 at +46.2 ps     +46.8 ps
==============================  ======================  ======================

.. [1] Run again on run g with the broken input of commit 6223d44, which also
   splits a clamp that synthesis kept as an AND2.

Run d's isolation simulation compared the routed netlist with the model of
release 1.1. Run g's reads the derivative's model and passed, with 416
pixels compared after the rail returned and none unknown among 5,051
always-on signals in 74 isolated cycles.

The derivative's changes to the shared scripts are gated on its own
settings. Release 1.3 built from an empty build folder with them gave the
same databases as its layout of record, byte for byte, from
``2_floorplan.odb`` to ``6_final.def`` and ``6_final.v``.

What failed or was not checked
------------------------------

- In both passes the split-clamp broken input of ``check-domains-fault``
  could not be built, because it looked for the AND3 clamp of the releases
  ahead of ``u_output.pix_out_valid``, and synthesis now keeps that clamp as
  an AND2 of the pixel net and the clamp enable. With commit 6223d44 the
  check refused it on run g, so the pass stopped there no longer.
- The clock pin of macro 4 stands +46.8 ps from its launching registers,
  over the plan's 40 ps. Its pair hangs on ``clknet_3_3__f_clk``, whose
  driver stands in the south of the strip, 240 um from its channel mouth,
  and the pin arrives at 358.6 ps, of which 147 ps are the tap, the halfway
  feed buffer and the mouth and 76 ps the climb and the top buffer. The root
  net, at the same spot, would put it about 80 ps earlier. A trial that aimed
  each pair at its own launching registers left macro 4 at +45.5 ps, so the
  choice of the net, made before the halfway feed buffers are added, is the
  next thing to look at.
- The power at TT on the workload is 57.3 mW with 6.25 mW of clock network,
  against 48.78 and 5.23 mW for release 1.3, and has no goal yet. It rests
  on the typical-only macro model.
- ``make t5-ci-grade`` from an empty build folder took 8 minutes 29 seconds
  beside a sign-off run, with a load of about 16 on the 15 cores.
- DRC ran on the windows that the command samples, and ASAP7 has no antenna
  rules or LVS deck.
