r23 Release 2.0
===============

Release 2.0 is the five-tap derivative's layout of record, signed off with
the release bars beside releases 1.0 to 1.3. A fresh clone of commit ab50734
beside the locked copy, with an empty build folder, ran ``make signoff`` on 8
pinned threads a flow. It built the five layouts in two lanes in 8 minutes
(``signoff-layouts``), then ran every own check of each layout with its
broken input and the sign-off command, one run at a time, in
116 minutes in all.

Layouts
-------

Every routed DEF equalled its reference byte for byte, and every GDS its
reference layer by layer (``scripts/compare_gds.py``: 44 layers, 0 differ,
for each).

=====================  ==========================================  =====  =====
Layout                 Reference                                   DEF    GDS
=====================  ==========================================  =====  =====
Release 1.0            Clean build of release 1.3, run r17         equal  equal
Release 1.1 (ECO)      Clean build of release 1.3, run r17         equal  equal
Release 1.2 (1250)     Clean build of release 1.3, run r17         equal  equal
Release 1.3 (1125)     Clean build of release 1.3, run r17         equal  equal
Release 2.0 (t5)       Layout of record of runs r21 and r22        equal  equal
=====================  ==========================================  =====  =====

Sign-off
--------

The table below gives each sign-off run's verdict. The lock check was
applicable and passed in each (3 of 3 items for release 1.0 and the
derivative, whose configurations carry the names of the locked limits
files, and 2 of 2 for the others), and
each layout's own checks passed first, feed points included.

=========================  ========================================================================
Configuration              Verdict
=========================  ========================================================================
binned_demosaic            SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
                           levels, faults
binned_demosaic_eco        SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels,
                           faults
binned_demosaic_1250       SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
                           levels, faults
binned_demosaic_1125       SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
                           levels, faults
binned_demosaic_t5         SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
                           levels, faults (with ``--release``)
=========================  ========================================================================

The derivative's run took ``--release``, and its report gives release true
and nothing not run. Its figures equal those of runs r21 and r22: setup
+44.6 ps at SS, hold +5.8 ps at FF, 94,782 um2 of die, drop 1.27% on
VDD_PIX, power 56.162 mW and clock network 6.238 mW (estimates on the
typical-only macro model). The record check left runs/signoff.csv
unchanged for all five. The goals read as below::

    die_area_um2      94782 (at least 93834, at most 95729)
    setup_slack_ns    0.044647 (at least 0.02)
    hold_slack_ns     0.005762 (at least 0.005)
    clock_power_mw    6.2376 (at most 6.238)
    power_mw          56.162 (at most 56.163)

Its worst paths, from ``make timing-excerpts``, are below in ps.

=====  =====  ======  ======  ======================================
Mode   Check  Corner  Slack   WNS of each group
=====  =====  ======  ======  ======================================
func   setup  SS      +44.6   clk +44.6, axi_clk +95.8
iso    setup  SS      +44.6   clk +44.6, axi_clk +556.1
shift  setup  SS      +880.8  path delay +880.8, clk +3835.7
func   hold   FF      +5.8    clk +5.8, axi_clk +8.1
=====  =====  ======  ======  ======================================

The worst setup path runs from ``u_horizontal.kernel_even[13]`` to
``g_lane[4].low_products[33]`` of the horizontal resampler through 20
cells in 752.1 ps. DRC ran on the windows that the command samples, and
ASAP7 has no antenna rules or LVS deck.

CI
--

``.ci/run`` on a fresh clone of commit b77290f with an empty HOME passed in
18.1 minutes. It ran at low priority beside this run's sign-off of release
1.0, so the figure is an upper bound. On a fresh clone of commit a85646e,
with the machine otherwise idle, it passed in 7.5 minutes. Its new lane, the checks of the
derivative's surviving mutants (``t5-mutant-checks``), took 4 minutes alone
in the main checkout.

Hand-off
--------

``make handoff handoff-check handoff-faults`` then ran in the same build
from commit 39a1183, whose changes after ab50734 touch documents and the
hand-off scripts alone, so no layout was rebuilt. It took 11.5 minutes and
wrote the views of release 1.1, the 1250 grade, release 1.3 and the
derivative, each manifest naming commit 39a1183 as clean. Every check
passed on each, and every broken input was rejected::

    Scan chains passed: 24 chains (20 on VDD_PIX), 10,495 flops, 52 to 466 a chain, 48 idle spare flops
    Abstract check passed: M9 closed over the 377.058 x 251.372 um outline
    Budget check passed: every model arc within 1.0 ps of the routed design
    SDC check passed: every mode within 0.5 ps of the summary, every query found objects
    handoff-faults: every check rejected its broken input

The first attempt, from commit 05479fa, stopped at the chain report of
release 1.1, whose chain 5 reaches its clamp through a CKINVDCx12 that
repair placed in a string of inverters. The report now follows clock-tree
inverters, and gives chain 5 as 479 flops, inverted, as the scan shift
simulation does.
