r20 Clean rebuild at commit 10a65d1
===================================

A fresh clone of commit 10a65d1, with an empty build folder, rebuilt the four
released layouts (``make signoff-layouts``, 9.4 minutes in two lanes beside
the CI run below) and the five-tap derivative (``make t5-gds``, 3.0
minutes), on 8 pinned threads a flow. The routed DEF of each equalled its
layout of record byte for byte, and its GDS layer by layer
(``scripts/compare_gds.py``), as the table below gives. The releases are
compared with the clean build of commit dc73204 (run r17), the derivative
with run g of run r19, which was signed off.

=================  ===============  ================================
Layout             Routed DEF       GDS
=================  ===============  ================================
Release 1.0        identical        44 layers, 0 differ
Release 1.1 (ECO)  identical        44 layers, 0 differ
Grade 1250         identical        44 layers, 0 differ
Release 1.3        identical        44 layers, 0 differ
Derivative         identical        44 layers, 0 differ
=================  ===============  ================================

``make handoff handoff-check handoff-faults`` in the same clone took 6.2
minutes and wrote the views of release 1.1, the grade and release 1.3 with
the power intent from their layouts. Each manifest names commit 10a65d1 as
clean, and each check passed:

=============  ==============================  =============================================
Hand-off       Power intent (PD_PIX, PD_TOP)   Pins
=============  ==============================  =============================================
Release 1.1    179,164 on VDD_PIX, 30,059      210 signal pins on edge and layer, SS, TT, FF
Grade 1250     180,373 on VDD_PIX, 30,009      the same
Release 1.3    178,486 on VDD_PIX, 30,170      the same
=============  ==============================  =============================================

Every broken input of ``handoff-faults`` was rejected, among them the copied
RTL power intent and the moved instance.

``.ci/run`` on a second fresh clone of the same commit, with an empty HOME,
ran ``make ci`` in 10.8 minutes, with the derivative's bench, coverage and
mutants and its placement checks (floorplan, chains, spares, clamp cells,
each with its broken input, scan shift, equivalence and the early sign-off
checks) in their lanes. The lock check had no locked copy beside either
clone and was not applicable there.

Not run: a whole ``make signoff`` of the four releases, whose layouts are
unchanged, and sign-off of the derivative beyond run r19.
