r06 Seventeenth pixel scan chain and clock-tree stitching
=========================================================

The scan chains, the hold repair behind them, the timing of ``scan_en`` and
the placement of the logic band were reworked on the frozen RTL of r05, and
the layout was rebuilt from synthesis (``make final``, 8 threads). The whole
sign-off of the result is the second part of this record.

Chain length
------------

The placed-design check gained a chain length limit of 500 flops. Run with
the r05 allotment of 16 pixel chains on the r05 placed database, it reported
the miss that asks for the port change after RTL freeze::

    Floorplan: die 347.9 x 231.9 um, utilization 54.31%, chains 508 508 508 509 508 508 508 509 ...
    Floorplan check FAILED:
      scan: chain 0 holds 508 flops, over 500
      ...
      scan: chain 15 holds 509 flops, over 500

``scan_in`` and ``scan_out`` were widened from 20 to 21 bits, the pixel
domain passes 17 chains through 17 clamps, and the chains were renumbered
(0 to 16 pixel, 17 to 19 register bank, 20 always-on clk). The pixel chains
now hold 478 or 479 flops. The same check on a copy whose chains 0 and 1
are joined fails with ``scan: chain 0 holds 956 flops, over 500``
(``make check-floorplan-fault``).

Hold repair
-----------

In the r05 layout 5,004 hold buffers stood in 2,153 chains of buffers.
Their loads were 1,135 scan inputs, 905 data inputs, 28 macro pins and a few
logic pins. Every one of the 1,119 scan-input endpoints with a hold buffer
took its scan input from a neighbour on another clock leaf, and none from a
neighbour on the same leaf. Stitching by location had put 3,137 of the
9,329 chain neighbours on different leaves.

After the tree, the chains are now reordered by clock gate, then by leaf,
then by location (``flow/scan_order.tcl``), keeping each chain's flops and
its last flop. Leaf changes along the chains fell from 2,412 to 525 at the
tree, and 505 of 9,343 neighbours remain on different leaves in the final
layout. Hold repair then added 2,217 buffers, of which 80 serve scan inputs.
The 944 data inputs that still take hold buffers are short register paths
between leaves and clock gates, which this change does not address.

The flow's hold margin of 5 ps on top of the 8 ps uncertainty was tried at
2 ps on the same placement. That run added 3,280 hold buffers rather than
fewer, and ended at a flow hold slack of +6.7 ps against +6.9 ps, so the
margin stays at 5 ps, which also leaves room for the hold that a flat
top-level analysis loses against the block's own.

scan_en
-------

``scan_en`` is now free in the shift mode, with half the shift period from
the mean clock arrival as its budget, so its buffer tree to every SE pin and
every clock gate's test enable is timed at 10 ns. Its path through the clamp
enable to the pixel scan outputs is a false path, since the scan shift
testbench asserts that ``scan_out`` is strobed only a whole shift cycle
after ``scan_en`` changed. The crossing check then searched the shift mode
too, and its reset crossings were listed for it.

Clamps on the wrong rail
------------------------

The four-state isolation simulation of the routed netlist found 14 pixel
scan outputs unknown with the rail off. Repair after the tree had rebuilt
their clamps under new names (``remap7125`` and others), and the domain rule
for added cells had put them on VDD_PIX behind their pixel drivers. An added
cell with drivers in both domains that drives always-on logic now stays
always-on. The domain check now fails an always-on buffer that reads a cell
on VDD_PIX, and on that layout it reported 28 faults::

    Domain check: output353 is on VDD and reads remap7125 on VDD_PIX
    ...
    Domain check: remap7109 carries always-on logic but is on VDD_PIX
    Domain check FAILED: 28 faults

On the rebuilt layout every clamp is on VDD, the domain check passes, and
the isolation simulation of the routed netlist passes with 0 unknown
outputs and 352 pixels equal to the model.

Placement trial
---------------

The rebuilt netlist placed differently from r05: global placement packs the
pixel logic to its 62% density target east of the row's centre, with the
window under the third and fourth pairs. A trial at a density of 40% spread
the band over the full width, as the plan drew it. Both were taken to the
final report with 6 threads for the trial and 8 for the flow.

==============================  ============  ============
Figure                          Density 0.62  Density 0.40
==============================  ============  ============
Placement wire length (HPWL)    287 mm        462 mm
Setup slack at SS (flow)        +22.8 ps      +29.3 ps
Hold slack at FF (flow)         +6.9 ps       +6.6 ps
Hold buffers                    2,217         5,394
Power (flow estimate)           231 mW        261 mW
==============================  ============  ============

The packed placement is kept, and the specification's logic band section
now describes it.

Sign-off
--------

The whole sign-off command was run on the rebuilt layout at commit e714ec6,
with ``--record`` and 8 cores, and ended in SIGNOFF PASS in 42 minutes, with
28 checks passed. The mutant check caught 27 of 30 and 19 of 20 with the
testbench of that commit. The figures before (r05) and after are below, in
ps unless marked.

==================================  ====================  ====================
Figure                              r05                   r06
==================================  ====================  ====================
Hold buffers in the final netlist   5,004                 2,217
Hold slack func SS / TT / FF        +17.3 / +11.2 / +5.7  +21.6 / +11.2 / +6.9
Hold slack iso SS / TT / FF         +17.3 / +11.2 / +5.7  +21.6 / +11.2 / +6.9
Hold slack shift SS / TT / FF       +17.3 / +11.2 / +5.7  +21.6 / +11.2 / +6.9
Setup slack func SS                 +51.7                 +29.0
Setup slack iso SS                  +51.7                 +29.0
Setup slack shift SS (reset bound)  +875.3                +872.3
Cell area                           8,668 um2             8,165 um2
Placed cells, utilization           57,404, 55.3%         53,459, 54.6%
Wire length                         521 mm                360 mm
Power on the workload at TT (est.)  54.4 mW               49.2 mW
Drop VDD / VDD_PIX / VSS (est.)     0.36 / 0.87 / 0.94%   0.29 / 1.15 / 1.07%
Clock skew, port skew, slew at TT   35.6, 23.5, 33.4      32.5, 16.5, 28.8
==================================  ====================  ====================

The hold slack is the same in every mode because the worst hold path is a
register path that no mode's case analysis removes. The setup slack at SS
fell by 23 ps with the packed placement, on a horizontal resampler path whose
capture register is clocked 56 ps earlier than its launch register. The power and
drop figures rest on the typical-only macro view with 1.5 mW a macro, and are
estimates.

Not run in this record: the project's own checks on this database ran as
separate targets (``check-domains``, ``scan-sim-final``, ``xprop-sim-final``,
``clock-figures``), not as one ``make signoff``, which is the next run.
