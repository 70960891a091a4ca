r02 First placement
===================

The first flow run took the synthesized netlist of r01 through floorplan,
scan swap and stitching, and detailed placement (``make place``), with ideal
clocks and no timing repair. The die is 347.1 by 231.4 um, and utilization
after placement is 54.2%.

Result
------

The placed timing at SS in the func mode is given below.

=================================  =========
Figure                             Value
=================================  =========
Setup WNS                          -528 ps
Setup TNS                          -18,164 ps
Hold WNS                           +14 ps
Trial global route overflow        0
=================================  =========

Cause
-----

The worst paths started at one address register and one slot decode in the
line buffer controller and ended at the pins of all ten macros::

    memory_address          -> u_memory[*].u_macro/addr_in    -528 ps
    unit_reset -> decode    -> memory_enable[0], [1]          -436 ps

One register drove ten macros spread over 270 um, with their pins about
140 um up each channel. The read path from the macros to the channel
registers met with +512 ps, and the datapath missed by at most 40 ps.

Fix
---

Each macro got its own address, enable and write-data registers at the mouth
of its channel, loaded from a central issue stage a cycle earlier (r03).
