r04 Clock tree, routing and GDS
===============================

The flow was taken through the clock tree, timing repair at the tree and at
global route, detailed routing, hold repair on the extracted design, fill and
GDS (``make gds views``), on the RTL of commit 164593e and the grid of commit
0659b5d.

Decisions
---------

* The macro clock pins are taken off the tree before it is built and hung on
  the register tree afterwards through buffers at the channel mouth and at the
  pin, because the tree builder otherwise clocks the macros well ahead of the
  registers.
* axi_clk needed 8 delay buffers at its root to arrive with clk. Without them
  about 600 configuration bits into the shadow missed hold by 248 ps.
* The M8 and M9 mesh pitch went from 10.8 to 5.4 um, because at 10.8 um the
  drop estimate of VDD_PIX was 3.24%.
* The mesh is fed through M7 straps instead of stacked vias from M5, whose M6
  and M7 landing pads broke the deck's M6.W.2 and V7.M7.EN.1 rules.
* The M6 routing reserve over the macro row was set to zero, which cleared 21
  to 30 overflowing global-route cells there.

Result
------

The setup and hold slacks per stage (ps, worst of func and iso; shift has
more than 830 ps of setup slack) are listed below.

==============================  ===========  ==========  ==========  =========
Stage                           Setup SS     Hold SS     Setup FF    Hold FF
==============================  ===========  ==========  ==========  =========
Placed, ideal clocks            -1,543       +13         -1,006      -2.9
After tree and repair           +16          +11         +159        +4.8
Final, flow extraction          +46          +17.5       +222        +5.9
==============================  ===========  ==========  ==========  =========

Global route ended with 0 overflow and detailed route with 0 violations. The
placed block has 57,404 cells and 55.3% utilization. Hold repair added about
4,800 buffers, mostly on scan inputs and short register-to-register paths.
The flow's own drop estimate at the typical corner, with 1.5 mW a macro added,
was 0.59% on VDD, 1.18% on VDD_PIX and 1.18% on VSS (an estimate, since the
macro view is typical-only and has no power model).
