r28 Releases 1.5 and 2.1, clean
===============================

Releases 1.5 and 2.1 are commit a26ef02. A fresh clone of that commit beside
the locked copy, with an empty build folder, built the seven layouts of
``make signoff-layouts`` in two lanes, held them to their records, and ran
the own checks and the sign-off of releases 1.5 and 2.1 with the release
bars (``make r15-signoff-block`` and ``t21-signoff-block``), then their
hand-off views with the integrator's checks. The other layouts' sign-off
was not run again: their inputs are those of run r26 but for the own checks'
chain tracer and clock-plan targets, and their layouts equal their records.

Layouts
-------

``check-layout-records`` found every layout equal to its record, those of
releases 1.5 and 2.1 being the layouts of run r27 in the main build::

    Layout records: release 1.0 equal to its record: DEF, netlist and 37 GDS layers
    Layout records: release 1.1 equal to its record: DEF, netlist and 37 GDS layers
    Layout records: release 1.2 equal to its record: DEF, netlist and 37 GDS layers
    Layout records: release 1.3 equal to its record: DEF, netlist and 37 GDS layers
    Layout records: release 2.0 equal to its record: DEF, netlist and 37 GDS layers
    Layout records: release 1.5 equal to its record: DEF, netlist and 37 GDS layers
    Layout records: release 2.1 equal to its record: DEF, netlist and 37 GDS layers
    Layout records passed: 7 releases

Each broken input of the record check failed for its reason.

Sign-off
--------

Every own check of both layouts passed with its broken input, the clock
plan with exactly its listed misses. The sign-off runs ended as below, each
with the lock applicable and passing (2 of 2), every goal met and the
figures within 2% of runs/signoff.csv::

    SIGNOFF PASS binned_demosaic_r15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS binned_demosaic_t21: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of run r27 (setup +44.0 ps, hold +6.4 and +6.9 ps,
56.04 and 66.60 mW, drop 1.33% and 1.69% on VDD_PIX).

Hand-off and CI
---------------

``make r15-handoff``, ``t21-handoff``, their ``handoff-check`` and
``handoff-faults`` wrote and checked both sets of views in the clean build,
with manifests naming commit a26ef02 (clean). The pin, budget, SDC, power
intent and abstract checks passed for every mode and corner, and each
broken input was rejected for its reason.

``.ci/run`` on a fresh clone of commit b43dc3f, with an empty HOME, passed
in 19.9 minutes while this run built its layouts, with the bench lanes of
releases 1.1, 1.5 and 2.1, the placement checks of every grade and of both
new layouts, the derivative's mutant checks, and ``k2-check``,
``version-check`` and ``mend-checks`` after them.

Not run
-------

- The sign-off of releases 1.0 to 1.3 and 2.0 was not repeated (last in run
  r26); their layouts equal their records.
- Release 1.4's layout is no longer built from main; it stays reproducible
  at commit 8b6caa2.
