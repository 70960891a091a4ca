r11 Grade 1250, packed placement
================================

Run r10 showed the placer's routability mode spreading the grade's band over
the die. Global routing of the packed placement overflows nowhere, so the
grade places without the mode (``GPL_ROUTABILITY_DRIVEN = 0`` in
``flow/grade_1250.mk``). The idea was judged at global route and then on
the routed layout, with the sign-off command's timing and clock groups
(``--only timing,clocks``).

At global route the packed placement needed 458 mm of wire against 713 mm,
used 7% of the routing resources and overflowed nowhere::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
    M4       1202018   141178     11.75%    0 / 0 / 0
    Total    9195484   640148      6.96%    0 / 0 / 0

=========================  ==============  ==============
Figure                     r10, spread     r11, packed
=========================  ==============  ==============
Placed wire (HPWL)         582 mm          339 mm
Setup, func SS             +22.5 ps        +29.2 ps
Setup, iso SS              +22.5 ps        +33.6 ps
Hold, FF                   +7.0 ps         +3.3 ps
Placed cells               56,642          54,990
SLVT share                 21.39%          18.71%
Hold buffers               2,946           2,510
=========================  ==============  ==============

The worst setup path moved from the adder trees to ``pwr_iso_en`` through
the clamp enable to the output registers (+29.2 ps to
``pix_out_data[24]``), and the worst adder path rose to +33.6 ps. Hold at FF
fell to +3.3 ps on the AXI inputs (``axi_araddr[9]`` to
``read_address[7]``), whose capture register is clocked 21 ps after the
reference register of the input budget. The sign-off timing of this layout
is the data of the design review of the grade (section 6).

The first whole run of this setting then failed two things that the
timing groups do not judge. The isolation simulation of the routed netlist
found an always-on net unknown during isolation (``net7080``): repair on
the global routes had split the AND3 clamp of the output registers' enable
into ``remap7246`` (an AND2 of the reset and the pixel valid flag, always-on)
ahead of ``remap7247`` (the AND with the clamp enable), and the domain check
took the new gate for a clamp (design review G10). The run's die was
348.3 x 232.2 um, not the releases' outline (G11). Run r12 fixes both.
