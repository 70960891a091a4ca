r17 Release 1.3, clean build
============================

Release 1.3 is commit dc73204. A fresh clone of it, with an empty build
folder, ran ``make signoff`` in 86 minutes on 8 pinned threads a flow. The
four layouts were built in two lanes, and the four sign-off runs, one at a
time, ended in::

    SIGNOFF PASS binned_demosaic: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS binned_demosaic_eco: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS binned_demosaic_1250: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
    SIGNOFF PASS binned_demosaic_1125: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults

Each run's figures lay within 2% of runs/signoff.csv (the record check
passed for all four). The 106 figures of release 1.3's report equal those
of run r16 but the bench's run time. The routed DEF of release 1.0, of the
1.1 ECO and of the grade equal those of the clean build of release 1.2
(run r14) byte for byte, and their GDS layer by layer
(``scripts/compare_gds.py``: 44 layers, 0 differ, for each), so the shared
scripts' new settings changed none of them.

Every own check passed on the four layouts, and each rejected its broken
input.

===============================  ==============  ==============  ==============  ==============
Own check                        Release 1.0     Release 1.1     Grade 1250      Release 1.3
===============================  ==============  ==============  ==============  ==============
Supply by region, clamp rule     passed, 64      passed, 68      passed, 65      passed, 66
                                 readers         readers         readers         readers
Split clamp (broken input)       refused         refused         refused         refused
SLVT share                       10.11%          10.09%          24.65%          11.35%
Worst clock-pin slew, TT         30.7 ps         30.7 ps         35.1 ps         49.0 ps
Port registers, worst at FF      -17.4 ps        -17.4 ps        +15.6 ps        -12.3 ps
Scan shift, routed netlist       21 chains pass  21 chains pass  21 chains pass  21 chains pass
Isolation, routed netlist        pass            pass            pass            pass
Clock plan (hold buffers,        -               -               -               749, 316.4 ps,
mean, spread, macros, Vt)                                                        35.0 ps, -37.7
                                                                                 to +21.2 ps,
                                                                                 312 LVT
Spare cells                      -               -               -               756, 1.45%, 21
                                                                                 clusters
===============================  ==============  ==============  ==============  ==============

``make handoff handoff-check handoff-faults`` of the same build took 6
minutes and wrote the views of release 1.1 in ``build/handoff``, of the
grade in ``build/grade_1250/handoff`` and of release 1.3 in
``build/grade_1125/handoff``, each manifest naming commit dc73204 as clean.
For release 1.3 the 210 signal pins were on their edges and layers at SS,
TT and FF (supplies VDD 12, VDD_PIX 38, VSS 40 shapes on M9), the 428
model arcs of each corner within 0.43, 0.76 and 0.47 ps of the routed
design, and the stand-alone SDC of each mode and corner within 0.5 ps of
the timing summary. Each broken input was rejected for the expected reason
for all three layouts.

``make g1125-spare-trial g1125-spare-trial-fault`` on the same build wired
``spare_0_buf_1`` and ``spare_20_buf_1`` into their nets as in run r16,
routed the six changed nets with no violation, and the frozen check with
the base layers kept passed (8 of 8 items; 0 cells added, removed, resized
or moved, 6 nets rerouted). With the pixel spare moved by one site it
failed on base_layers and placement.

``signoff run signoff/binned_demosaic_1125.toml --release --out
build/signoff/release_1125`` on the same checkout took 18 minutes and ended
in::

    SIGNOFF PASS binned_demosaic_1125: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults

with release true and nothing not run. The four surviving mutants of its
draw are those of the releases (design review, section 4).

What was not run: the release runs of releases 1.0, 1.1 and 1.2 were not
repeated (runs r07, r09 and r14 passed them on the same layouts). DRC ran
on the windows that the command samples, and ASAP7 has no antenna rules
or LVS deck. All power and drop figures rest on the typical-only SRAM
model and are estimates.
