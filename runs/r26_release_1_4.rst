r26 Release 1.4
===============

Release 1.4 is commit 8b6caa2. A fresh clone of that commit beside the
locked copy, with an empty build folder, ran ``make signoff``: it built the
six layouts in two lanes in 8 minutes (``signoff-layouts``), held them to
their committed records, and ran every own check of each layout with its
broken input and the sign-off command, one run at a time, in 128
minutes in all.

Layouts
-------

``check-layout-records`` found every release equal to its record, the
records of releases 1.0 to 2.0 being those of the clean build of release 2.0
(run r23) and release 1.4's that of run r25::

    Layout records: release 1.0 equal to its record: DEF, netlist and 37 GDS layers
    Layout records: release 1.1 equal to its record: DEF, netlist and 37 GDS layers
    Layout records: release 1.2 equal to its record: DEF, netlist and 37 GDS layers
    Layout records: release 1.3 equal to its record: DEF, netlist and 37 GDS layers
    Layout records: release 2.0 equal to its record: DEF, netlist and 37 GDS layers
    Layout records: release 1.4 equal to its record: DEF, netlist and 37 GDS layers
    Layout records passed: 6 releases

Compared with the files of the release 2.0 build directly, the routed DEF
and netlist of releases 1.0 to 2.0 are equal byte for byte, and release
1.4's DEF equals that of run r25. Each broken input of the record check
failed for its reason: a DEF with one byte changed, a GDS with one Metal7
box moved by 0.1 um, a folder without the netlist and a record cut short,
while the same box cut in two passed on its merged shapes.

Sign-off
--------

The table below gives each sign-off run's verdict. The lock check was
applicable and passed in each (3 of 3 items for release 1.0 and the
derivative, whose configurations carry the names of the locked limits files,
and 2 of 2 for the others), and each layout's own checks passed first, feed
points included. For release 1.4 these were also the stage's shorted wiring
(``Metal ECO FAILED: 5 routing violations``) and the spare, chain and domain
checks without ``USED_SPARES``, each failing on both spares.

===============================  ========================================================================
Configuration                    Verdict
===============================  ========================================================================
``binned_demosaic``              SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
                                 levels, faults
``binned_demosaic_eco``          SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels,
                                 faults
``binned_demosaic_1250``         SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
                                 levels, faults
``binned_demosaic_1125``         SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
                                 levels, faults
``binned_demosaic_t5``           SIGNOFF PASS with ``--release``: 29 passed; not applicable: frozen,
                                 antenna, rebuilt, levels, faults
``binned_demosaic_1125_eco``     SIGNOFF PASS with ``--release``: 30 passed; not applicable: antenna,
                                 rebuilt, levels, faults
===============================  ========================================================================

Sign-off's timing excerpt of release 1.4 (``make r14-timing-excerpts``)::

    func   setup  SS      +38.0   clk         clk +38.0, axi_clk +92.9, path delay +880.7
    func   hold   FF      +6.5    clk         clk +6.5, axi_clk +7.9

Release 1.4's figures equal those of run r25 (setup +38.0 ps, hold +6.5 ps,
48.78 mW, clock network 5.23 mW, drop 1.24%, 0 cells added, removed,
resized or moved, 11 nets rerouted), and the record check compared them with
runs/signoff.csv.

Hand-off
--------

``make handoff handoff-check handoff-faults handoff-test-top`` in the same
build, from the same clean checkout, wrote the views of release 1.1, the
1250 grade, release 1.3, the derivative and release 1.4 in 14 minutes. Each
manifest names commit 8b6caa2 as clean. Each layout's views passed the
integrator's check, its power intent giving ``pix_in_*`` their receiving
supply, and every broken input of ``handoff-faults`` was rejected for its
reason in each, the two power intent copies without and with the wrong
receiving supply among them::

    Power intent passed: every input received on the supply of the cells it drives (86 on VDD, 15 on VDD_PIX)
    Power intent FAILED: inputs without their receiving supply: 1 (...)
    Power intent FAILED: inputs on another receiving supply: 15 (...)
    handoff-faults: every check rejected its broken input

The test top of release 1.4's func models gave the figures of release 1.3's
(setup +667.1 ps at SS, hold +43.8 ps at SS and +13.9 ps at FF with
propagated clocks).

CI
--

``.ci/run`` with an empty HOME on a fresh clone of commit 7b44ea9, alone on
the machine, failed after 9 minutes in the lane of the derivative's
mutants::

    property check m1_bound bound: the solver run ended without a DONE line

The solver had passed (``DONE (PASS, rc=0)``), but it pads the hour of its
time stamps to two places, and the check's pattern took one space after
``SBY``, so at 02:29 it read no line of the log. The runs before had been
after 10:00. Commit 9ad2c08 takes any spaces there, and ``.ci/run`` on a
fresh clone of it passed in 9.0 minutes, at 02:36.

Not checked
-----------

The DRC of every sign-off ran on sampled windows. Power and drop rest on the
typical-only macro model and are estimates.
