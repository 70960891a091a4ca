r24 Hand-off review items closed
================================

The hand-off review of the derivative (design review, section 10) left five
items open: no isolation-bench assertion of the same-cycle fall of the
pixel scan outputs (R1) or of the clamp-opening edge (R11), no receiving
supply for ``pix_in_*`` in the power intent of the views (R2), the
propagated-clock figures of the notes only in the review's own test top
(R15), and the rail power report's refusal of a log without a rail's power
outside ``handoff-faults`` (R19). This run closes them for the views of
release 1.3 and the derivative.

The runs used a work build that holds copies of the routed layouts of
release 1.3 and the derivative from the clean build of release 2.0, on a
checkout of commit bec4526 with the changes of this record not yet
committed, so the manifests of the views say dirty. ``make g1125-final``
and ``make t5-final`` rebuilt nothing there. Apart from the power intent and
the manifest, every file of the views written again equals that of the
release 2.0 build byte for byte.

Isolation simulation
--------------------

The bench forces the pixel net into each scan output clamp high during a
power cycle, so the pixel scan outputs show the clamp enable. It fails
unless they fall in the cycle in which ``pwr_iso_en`` rises, and rise again
at the 13th clk edge that samples ``pwr_iso_en`` low, or at the 6th that
samples ``pwr_pix_rst_n`` high where that is later. The pixel reset of the
second power cycle is now held 10 cycles past the release instead of 3, so
that the 6th-edge rule decides there. The counts agree with the sequencer
of ``rtl/output_stage.v`` and with the specification, section 6.5, so no
document changed for them. The lines below come from the routed netlist of
the derivative::

    isolation: isolation alone, 20 pixel scan outputs fell to 0 in the cycle in which pwr_iso_en rose
    isolation: isolation alone, clamps opened at the 13th clk edge that sampled pwr_iso_en low
    isolation: isolation with pixel reset, 20 pixel scan outputs fell to 0 in the cycle in which pwr_iso_en rose
    isolation: isolation with pixel reset, clamps opened at the 6th clk edge that sampled pwr_pix_rst_n high

The broken inputs fail on the assertions' messages, as below for release
1.3. ``verify-faults-final`` runs the routed netlist with the bench
expecting each edge one cycle later, and ``verify-faults`` runs RTL copies
whose scan clamps close one edge late or whose release count is one
shorter::

    isolation alone: pixel scan outputs fell to 0 in cycle 1087, pwr_iso_en rose in cycle 1087, expected cycle 1088
    isolation alone: clamps opened at the 13th clk edge that sampled pwr_iso_en low, expected at the 14th
    isolation alone: pixel scan outputs fell to 0 in cycle 1088, pwr_iso_en rose in cycle 1087, expected cycle 1087
    isolation with pixel reset: clamps opened at the 5th clk edge that sampled pwr_pix_rst_n high, expected at the 6th

``make xprop-sim`` with ``XPROP_NETLIST`` and ``XPROP_DEF`` set to the
routed netlists of releases 1.0 and 1.1 and of the 1250 grade in the
release 2.0 build also passed, with 17 pixel scan outputs on each.

Power intent and rail power
---------------------------

The views' power intent now gives ``pix_in_data``, ``pix_in_eol``,
``pix_in_sof`` and ``pix_in_valid`` the receiving supply
``PD_PIX.primary``, from the supply of the cells that each input drives in
the layout. The integrator's check passed with 15 inputs received on
VDD_PIX, 86 on VDD for release 1.3 and 89 for the derivative. On release
1.3's views of record, which lack the attribute, it fails on all 15
inputs.

The rail power report took each rail's power with a pattern that could run
past the next ``Net`` line, so a log without the power line of VDD_PIX gave
VDD_PIX the power of VSS and was refused for VSS. The report now reads a
power line only for the net named last before it, and refuses that log for
VDD_PIX, which ``handoff-faults`` now checks.

Test top
--------

``make handoff-test-top`` repeats the review's test top as a target and
gives the review's figures for the derivative to the tenth of a ps. The
table below gives its hold slack at the pixel outputs, in ps.

===========  ======  ===============  ==========  ==========
Layout       Corner  Review (R14,     Propagated  Ideal
                     R15)
===========  ======  ===============  ==========  ==========
Derivative   SS      +44.0, +87.3     +44.0       +87.3
Derivative   FF      +10.5, +33.4     +10.5       +33.4
Release 1.3  SS      not timed        +43.8       +101.2
Release 1.3  FF      not timed        +13.9       +35.7
===========  ======  ===============  ==========  ==========

Runs
----

Each target was run alone, one after the other, with the wall times below.
Every one passed.

=============================  ============  ===========
Target                         Release 1.3   Derivative
=============================  ============  ===========
``handoff``                    83.4 s        109.2 s
``handoff-check``              36.7 s        50.6 s
``handoff-faults``             30.1 s        35.9 s
``handoff-test-top``           2.3 s         1.9 s
``xprop-sim-final``            12.3 s        15.9 s
``verify-faults-final``        38.0 s        46.2 s
``xprop-sim``                  8.5 s         9.1 s
``verify-faults``              132.3 s       118.5 s
=============================  ============  ===========

Not run: the views, checks and test top of release 1.1 and the 1250 grade,
whose layouts were not in the work build; sign-off of any layout; CI. The
views of record of commit 39a1183 were not written again, so they still
lack the receiving supply.
