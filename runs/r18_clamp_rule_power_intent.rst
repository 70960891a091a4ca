r18 Strict clamp rule, hand-off power intent and used spares
============================================================

The domain check passed an always-on cell that reads the pixel domain when
synthesis had made it. In the routed layouts of releases 1.0 and 1.1, INVx1
``_7881_`` on VDD reads net ``_4568_`` from ``u_pixel._83106_`` (AO32x2 on
VDD_PIX) and drives ``_4569_`` into ``_7882_/C``, an OR3x1 whose other inputs
carry the isolation term, ahead of ``u_registers.pending``. While VDD_PIX is
off the inverter's input floats, so the cell draws short-circuit current on
VDD for as long as the pipe is idle. No run estimates that current.

The rule is now strict: every always-on cell that reads a net driven from
VDD_PIX must hold each output still while ``pwr_iso_en`` is high, by its
Liberty function, whatever its name or origin. The two released layouts keep
the rule they were signed off with (``CLAMP_RULE = released``), which names
the inverter as their known defect and fails if it is absent or another cell
appears. The check was run with the recipes' command lines on the routed
databases of the four releases.

=================  ========  ====  =====================================================
Layout             Rule      Exit  Result
=================  ========  ====  =====================================================
Release 1.0        released  0     known defect ``_7881_``, 64 readers, 1 as synthesized
Release 1.1        released  0     known defect ``_7881_``, 68 readers, 1 as synthesized
Release 1.0, 1.1   strict    1     ``_7881_`` alone, 1 fault
Grade 1250         strict    0     65 readers, none follows the pixel net
Release 1.3        strict    0     66 readers, none follows the pixel net
=================  ========  ====  =====================================================

The broken inputs still fail on all four layouts (``pixel_clamp.tcl`` on a
clamp moved to VDD_PIX, ``split_clamp.tcl`` on a clamp that follows the pixel
net), and so do malformed settings (no defect named, a wrong net, a bad rule
name, a missing netlist).

The cause sits in synthesis, which folds a clamp into gates that read the
pixel net through an inverter. With ``KEEP_CLAMP_NETS = 1`` synthesis keeps
the clamp enable and the 63 clamped nets, so each clamp stays one AND gate of
its pixel net and the enable. The releases do not take the setting, and
without it the netlists of releases 1.0 and 1.1 came out byte-identical.

=================================  =============  ==============
Synthesis of the release 1.1 RTL   Setting off    Setting on
=================================  =============  ==============
AND clamps of all pixel readers    58 of 66       63 of 63
Cells, macros included             48,124         47,507
Worst slack, ideal clocks          -121.2 ps      -141.4 ps
=================================  =============  ==============

The enable net then drives 64 pins without a buffer, so the estimate misses
by 85 ps on the ``pwr_iso_en`` paths. A trial layout of the release 1.1 RTL
with release 1.3's settings and the setting (not kept) routed with no
violation at +29.1 ps of setup in the flow's final report (release 1.3:
+31.7 ps) and +115.4 ps from ``pwr_iso_en``, passed the strict rule with 63
AND clamps, and its placed netlist was proved equal to the RTL. Its repair
took SLVT to 15.91% against release 1.3's 11.35%. ``check-clamp-cells``
holds a netlist with the setting to AND clamps and fails on a copy with one
clamp read through an inverter.

The hand-off copied the RTL power intent, whose PD_PIX is ``-elements
{u_pixel}``, beside a flat netlist without that instance. The hand-off now
writes the power intent from the supply connections of the routed database,
and ``handoff-check`` compares it with the supply netlist. The views of
release 1.1 and both grades were written again with the new recipe, with the
layouts held fixed (make's ``-o``), in about 2 minutes each.

==============  ==================  ==============  ======================================
Hand-off        PD_PIX, VDD_PIX     PD_TOP, VDD     Copied RTL power intent
==============  ==================  ==============  ======================================
Release 1.1     179,164             30,059          fails: ``u_pixel`` missing, 179,164
                                                    instances off their domain's power
Grade 1250      180,373             30,009          fails the same way
Release 1.3     178,486             30,170          fails the same way
==============  ==================  ==============  ======================================

A copy with one always-on register (``u_registers.axi_bvalid``) moved into
PD_PIX fails with exactly that instance. No power-aware tool on this machine
binds the file, so the own check is the only evidence that it binds.

The spare, chain and domain checks read ``USED_SPARES``, the spares that a
metal-only fix uses, which is empty for every release. On the copy of the
metal-only trial, which wired ``spare_0_buf_1`` and ``spare_20_buf_1``, the
three checks passed with that list and failed without it (the spare check
with 6 faults, among them "spare_0_buf_1 is wired to hold7713/Y but is not
listed in USED_SPARES").

A rebuild of the four released layouts from a fresh clone of commit 2fed5b3,
after the strict rule, the synthesis setting and the scan groups of the
constraints had landed, took 6 minutes (``make signoff-layouts``). Each routed
DEF equalled the clean build of release 1.3 (commit dc73204) byte for byte,
and each GDS layer by layer (44 layers, 0 differ).

Not run: sign-off of any layout with the synthesis setting, and an estimate
of the inverter's current in releases 1.0 and 1.1.
