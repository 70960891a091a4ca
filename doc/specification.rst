=============================
Binned demosaic specification
=============================

1 Design
========

1.1 Function
------------

``binned_demosaic`` converts the half-resolution Bayer stream of a Quad-Bayer
sensor in 2x2 binned mode into RGB. In binned mode each colour plane sits off
the ideal Bayer grid by a sub-pixel offset of its own. The block resamples every
plane back onto the grid with steered polyphase filters on same-colour samples,
then demosaics the result with gradient-weighted green and colour-difference red
and blue. It takes one 12-bit pixel and returns one 36-bit RGB pixel in every
cycle of a 1.125 GHz clock, with no backpressure. The ISP holds one block in
each of its two camera pipes.

The block is one flat level in ASAP7. The pixel datapath and its line buffer are
on the switched supply VDD_PIX. The register bank, the output stage, the
isolation clamps and the reset logic are on the always-on supply VDD, so the
configuration survives a power-down and the pipe restarts without a software
reload. The ports, registers and stream rules are specified in the *Binned
demosaic interface*.

1.2 Units
---------

The block contains the units below. Instance names are fixed, because the power
intent, the floorplan scripts and the scan scripts find cells by them.

=====================================  ==========================  =======  =======  ==========================================
Instance                               Module                      Domain   Clock    Function
=====================================  ==========================  =======  =======  ==========================================
``u_pixel``                            ``pixel_domain``            VDD_PIX  clk      Wrapper of every switched unit
``u_pixel.u_line_buffer``              ``line_buffer_controller``  VDD_PIX  clk      Input, line memories, column stream
``u_pixel.u_line_buffer.u_memory[i]``  ``line_memory``             VDD_PIX  clk      Wrapper of one ``fakeram7_2048x39``
``u_pixel.u_vertical``                 ``vertical_resampler``      VDD_PIX  clk      Five resampled rows for every column
``u_pixel.u_horizontal``               ``horizontal_resampler``    VDD_PIX  clk      Horizontal pass and 5x5 neighbourhood
``u_pixel.u_demosaic``                 ``edge_demosaic``           VDD_PIX  clk      Green, then red and blue
``u_pixel.u_shadow``                   ``configuration_shadow``    VDD_PIX  clk      Frame-start copy of the configuration
``u_pixel.u_gate_*``                   ``clock_gate``              VDD_PIX  clk      One clock gate for each pixel unit
``u_registers``                        ``register_bank``           VDD      axi_clk  AXI4-Lite slave, registers, committed set,
                                                                                     frame counters
``u_output``                           ``output_stage``            VDD      clk      Clamps, output registers, isolation logic
``u_reset_core``, ``u_reset_axi``      ``reset_synchronizer``      VDD      both     Reset entry for clk and axi_clk
=====================================  ==========================  =======  =======  ==========================================

Each line memory wraps its macro as instance ``u_macro``, and each clock gate
wraps ``ICGx1_ASAP7_75t_L`` as instance ``u_cell``. The gates are
``u_gate_line_buffer``, ``u_gate_vertical``, ``u_gate_horizontal``,
``u_gate_demosaic`` and ``u_gate_shadow``. Every unit has the ports ``clock``
and ``reset`` (active high, synchronous, from the reset tree).

1.3 Sizing parameter
--------------------

``TAPS`` is the number of resampler taps in each direction. The specification
accepts 3 to 5, and the block is built with TAPS = 4. The table below shows what
follows from each value. Throughput does not depend on it.

=====  ===================  ==============================  ==========  ======
TAPS   Vertical window      Vertical support (m)            Vertical    Macros
                                                            kernels a
                                                            plane
=====  ===================  ==============================  ==========  ======
3      9 rows, r-4..r+4     -1..1, centred                  1           8
4      11 rows, r-5..r+5    -1..2 (down) or -2..1 (up)      2           10
5      13 rows, r-6..r+6    -2..2, centred                  1           12
=====  ===================  ==============================  ==========  ======

The window holds 2*TAPS+3 rows, which are the live row and the 2*TAPS+2 stored
rows. At TAPS = 4 only rows r-4..r+4 are used. The rest of this document
describes the built size.

1.4 RTL freeze
--------------

The RTL is frozen at commit 164593e, after the testbench reached 100% of
lines and 99.7% of branches. A later RTL change needs a reason from a report,
a review or a failing test, and is recorded in the run records.

One exception has been recorded since the freeze. The scan ports were widened
from 20 to 21 bits for a seventeenth pixel scan chain, because the placed-design
check reported the 16 pixel chains at 508 and 509 flops against the limit of
500 (section 8). The change and its reason are given in run record r06,
*Seventeenth pixel scan chain and clock-tree stitching*.

Release 1.1 changes ``register_bank`` by a patch that the build applies to a
copy of the frozen RTL, which stays unchanged (section 1.5). The reason is a
new function, the FRAMES register, and the change, its layout ECO and its
sign-off are given in run record r08, *Frame counters as a functional ECO*.

1.5 Releases
------------

Release 1.0 (design version 0x0001) is the layout built from the frozen RTL.
Release 1.1 (design version 0x0002) adds the frame counters of section 3.7,
read in the FRAMES register, and nothing else. It is made as a functional ECO
on the routed database of release 1.0. The RTL change is a patch to
``register_bank`` alone, and the layout keeps every cell, wire and pin of 1.0
outside the new counters, the changed read path and the scan stitching of the
new flops. Release 1.0 has no FRAMES register, and the address reads 0 there.
Release 1.2 adds a 1.25 GHz grade of the release 1.1 RTL, laid out afresh in
the same outline (section 10), beside the 1.125 GHz layout of release 1.1.
Release 1.3 lays the release 1.1 RTL out afresh at 1.125 GHz in the same
outline, with spare cells and a rebuilt clock tree (section 11). Release 1.4
(design version 0x0003) corrects its reads of 4,096-pixel rows by a change of
metal and vias alone on its routed layout (section 13). Releases 1.5 and 2.1
(design version 0x0004) mend two defects of the four-tap and five-tap RTL
and are laid out afresh (section 14). They are the 1.125 GHz layouts of
record. This document describes release 1.1 and, in sections 10 to 14, the
grade, release 1.3, the five-tap derivative and releases 1.4, 1.5 and 2.1.

2 Algorithm
===========

The algorithm below is the bit-exact definition that the RTL and the reference
model both follow. Every intermediate value is an exact integer, and the
datapath is sized so that none overflows.

2.1 Notation
------------

The operators and functions below are used throughout.

================  ==============================================================
Symbol            Meaning
================  ==============================================================
``clamp(v)``      ``min(max(v, 0), 4095)``
``clamp16(v)``    ``min(max(v, 0), 16)``
``a >>> n``       Arithmetic shift of a signed value, which rounds toward minus
                  infinity
``a >> n``        Shift of a value that is never negative
``abs(v)``        Absolute value
``v[0]``          Bit 0 of the two's complement value, also for negative ``v``
================  ==============================================================

Pixels are 12-bit unsigned. The frame has width W (even, 16 to 4096) and
height H (11 to 4096), both taken from the committed configuration. The raw
binned frame is P(x, y) with column x = 0..W-1 and row y = 0..H-1.

2.2 Extended frame and colour planes
------------------------------------

Positions outside the frame are mirrored about the first and last row or
column, without repeating the edge sample::

    mu_N(i) = -i            if i < 0
            = 2(N-1) - i    if i > N-1
            = i             otherwise

    PE(x, y) = P(mu_W(x), mu_H(y))

Mirroring keeps the parity of a position, so a mirrored sample has the colour
of the site it stands in for. The plane of a position (x, y), extended
positions included, is::

    xo = x[0] ^ CFA_X
    yo = y[0] ^ CFA_Y
    p  = 2*yo + xo

The planes are p = 0 for R, 1 for Gr (green on red rows), 2 for Gb (green on
blue rows) and 3 for B.

2.3 Vertical resampler
----------------------

For output row r, column x and neighbourhood row k = -2..2 the vertical
resampler works on the same-colour samples of column x around row t = r + k::

    t    = r + k
    p    = plane(x, t)
    S(m) = PE(x, t + 2m)

The support of the programmed kernel is TAPS consecutive same-colour samples
starting at ``m_lo``. At odd TAPS the support is centred on the target
(``m_lo = -(TAPS-1)/2``) and each plane has one kernel. At even TAPS no centred
support exists. A support that leaned outward at k = -2 or k = 2 would need a
row beyond the window, and so another line memory, which the latency does not
allow. Each support therefore leans toward row r:

- k < 0 takes the down support, ``m_lo = -1`` (m = -1..2), kernel s = 1.
- k > 0 takes the up support, ``m_lo = -2`` (m = -2..1), kernel s = 0.
- k = 0 takes the down support when ``FV[p] >= 0`` and the up support otherwise.

Each plane thus has two vertical kernels ``KV[p][s][i]`` (s = 0 up, s = 1
down, i = 0..TAPS-1), each coefficient signed 10-bit. The offset ``FV[p]`` is
signed 8-bit, in units of 1/256 of the same-colour pitch. The vertical output
blends the programmed kernel with a linear step at the same phase::

    prog    = (sum_i KV[p][s][i] * S(m_lo + i) + 128) >>> 8
    f       = FV[p]
    a       = abs(f)                               (0..128)
    n       = +1 if f >= 0, else -1
    lin     = S(0) + ((a * (S(n) - S(0)) + 128) >>> 8)
    galong  = abs(PE(x, t+2) - PE(x, t-2))
    gacross = abs(PE(x+2, t) - PE(x-2, t))
    w       = clamp16(8 + ((gacross - galong) >>> SV))
    V(x, r, k) = clamp(lin + ((w * (prog - lin) + 8) >>> 4))

SV is STEER.V_SHIFT (0..15). The weight moves toward the linear step where the
gradient along the filter axis is the larger one, so that an edge crossing the
axis is interpolated linearly and does not ring. The along-axis gradient
``GV(x, t) = galong`` (12-bit unsigned) is passed on to the horizontal
resampler. Output row r uses raw rows r-4..r+4.

2.4 Horizontal resampler
------------------------

The horizontal resampler filters the vertical results along the row. V is
computed at every extended column from PE, so the column stream of section 3
simply carries mirrored columns and no further edge rule is needed::

    p    = plane(x, r + k)
    T(m) = V(x + 2m, r, k)
    m_lo = -1 (m = -1..2) if FH[p] >= 0, else -2 (m = -2..1)

    prog    = (sum_i KH[p][i] * T(m_lo + i) + 128) >>> 8
    f       = FH[p]
    a       = abs(f)
    n       = +1 if f >= 0, else -1
    lin     = T(0) + ((a * (T(n) - T(0)) + 128) >>> 8)
    galong  = abs(V(x+2, r, k) - V(x-2, r, k))
    gacross = GV(x, r + k)
    w       = clamp16(8 + ((gacross - galong) >>> SH))
    H(x, r, k) = clamp(lin + ((w * (prog - lin) + 8) >>> 4))

SH is STEER.H_SHIFT. Each plane has one horizontal kernel ``KH[p][i]``, which
is applied to whichever support the sign of ``FH[p]`` selects. Note that the
reset kernel (256 at i = 1) is the identity only for ``FH[p] >= 0``.

With all offsets 0 and the reset kernels, V and H equal PE and the block
performs the demosaic alone.

2.5 Neighbourhood
-----------------

The demosaic of output pixel (c, r) works on the resampled 5x5 neighbourhood::

    Z(dx, dy)  = H(c + dx, r, dy)          dx, dy = -2..2
    C          = Z(0, 0)
    p          = plane(c, r)
    Gh(dx, dy) = (Z(dx-1, dy) + Z(dx+1, dy) + Z(dx, dy-1) + Z(dx, dy+1) + 2) >> 2

``Gh`` is the green estimate at a non-green neighbour site.

2.6 Green at red and blue sites
-------------------------------

At p = 0 or p = 3 green is the weighted mean of four directional estimates,
each corrected by the second difference of the centre colour::

    dv = 2C - Z(0,-2) - Z(0,2)
    dh = 2C - Z(-2,0) - Z(2,0)
    EN = 4 Z(0,-1) + dv        ES = 4 Z(0,1) + dv
    EW = 4 Z(-1,0) + dh        EE = 4 Z(1,0) + dh

    DN = abs(Z(0,-1) - Z(0,1)) + abs(C - Z(0,-2))
    DS = abs(Z(0,-1) - Z(0,1)) + abs(C - Z(0,2))
    DW = abs(Z(-1,0) - Z(1,0)) + abs(C - Z(-2,0))
    DE = abs(Z(-1,0) - Z(1,0)) + abs(C - Z(2,0))

    q_d   = min(D_d >> 4, 63)
    w_d   = RW[q_d]
    Es    = EN + ES + EW + EE
    del_d = 4 E_d - Es
    num   = sum_d w_d * del_d
    den   = sum_d w_d                          (64..4096)

The weighted sum is normalised by one reciprocal from a 128-entry table, in a
correction form that keeps flat areas exact (all ``del_d = 0`` gives
``G = (Es + 8) >> 4``)::

    e    = floor(log2(den))                    (6..12)
    idx  = ((den << (12 - e)) >> 5) & 127
    corr = ((num >>> e) * RN[idx] + 32768) >>> 16
    G    = clamp((Es + corr + 8) >>> 4)

The two tables are constants of the RTL::

    RW[q] = floor(1024 / (q + 1))                      q = 0..63
    RN[i] = (floor(2^24 / (128 + i)) + 1) >> 1         i = 0..127, RN[0] = 65536

2.7 Red and blue
----------------

Red and blue follow by colour difference against green::

    p = 0 (R):   R = C
                 B = clamp(G + ((sum_d (Z(d) - Gh(d)) + 2) >>> 2))
    p = 3 (B):   B = C
                 R = clamp(G + ((sum_d (Z(d) - Gh(d)) + 2) >>> 2))
                 d = (-1,-1), (1,-1), (-1,1), (1,1)

    p = 1 (Gr):  G = C
                 R = clamp(C + ((Z(-1,0) - Gh(-1,0) + Z(1,0) - Gh(1,0) + 1) >>> 1))
                 B = clamp(C + ((Z(0,-1) - Gh(0,-1) + Z(0,1) - Gh(0,1) + 1) >>> 1))
    p = 2 (Gb):  G = C
                 R = clamp(C + ((Z(0,-1) - Gh(0,-1) + Z(0,1) - Gh(0,1) + 1) >>> 1))
                 B = clamp(C + ((Z(-1,0) - Gh(-1,0) + Z(1,0) - Gh(1,0) + 1) >>> 1))

The output word is ``{R, G, B}``, with R in bits 35:24, G in 23:12 and B in
11:0.

3 Pipeline
==========

3.1 Column stream
-----------------

Data flows through the units as a column stream. For output row r the line
buffer controller emits the extended columns x = -8..W+7, one a cycle and
without gaps, W+16 columns in all. Each column carries 2*TAPS+3 = 11 raw rows,
slot n holding PE(x, r-5+n). Row mirroring is done by the choice of macro, and
column mirroring by the order of reads (extended column x reads raw column
mu_W(x)). At TAPS = 4 slots 0 and 10 are not used and may be driven 0.

Let t_in(c, y) be the cycle in which input pixel (c, y) is on the port. Rows
y > H-1 are flush lines at the virtual times t_in(0, H-1) + (y-H+1)L + c.
Extended column x of output row r is emitted at::

    t_in(0, r+5) + x + 8 + S

where S is the controller's constant START_OFFSET. S may be negative, because
at TAPS = 4 every row that output row r uses is already stored when row r+5
starts, and the controller predicts that start from the measured line period L.
Flush lines use the same timer.

Every stage carries its data with the sideband ``*_valid``, ``*_first`` and
``*_last`` (first and last column of the stage's range), ``*_column_odd``
(x[0] ^ CFA_X), ``row_odd`` (r[0] ^ CFA_Y), ``row_first`` (r = 0) and
``row_last`` (r = H-1). Datapath flops have no reset, while valid and control
flops are reset.

3.2 Stage contracts
-------------------

Each stage consumes a column range and emits a smaller one, as the table below
shows. Its latency is a localparam of its file.

==========================  =============  ================  =======  =================================
Stage                       Output         Columns emitted   Latency  Counted from
==========================  =============  ================  =======  =================================
``line_buffer_controller``  ``column_*``   x = -8..W+7       S        Formula of section 3.1
``vertical_resampler``      ``sample_*``   x = -6..W+5       LV       Raw column x+2 entering
``horizontal_resampler``    ``window_*``   c = 0..W-1        LH       V column c+6 entering
``edge_demosaic``           ``pixel_*``    c = 0..W-1        LD       Its neighbourhood entering
``output_stage``            ``pix_out_*``  c = 0..W-1        LO       The demosaic output
==========================  =============  ================  =======  =================================

The vertical resampler needs raw columns x-2..x+2 for V(x), because of its
across-axis gradient. The horizontal resampler computes H for x = -2..W+1 from
V at x-4..x+4 and keeps a 5-column window, from which it emits the 5x5
neighbourhood of every output column. ``sample_data`` slot n holds V at
k = n-2, ``sample_gradient`` slot n holds GV(x, r+n-2), and ``window_data``
index (dy+2)*5 + (dx+2) holds Z(dx, dy). Each stage flags ``*_first`` and
``*_last`` on the ends of its range. The demosaic flags ``pixel_sof`` at
(0, 0), ``pixel_eol`` at c = W-1 and ``pixel_eof`` at (W-1, H-1).

3.3 Latency
-----------

Output pixel (c, r) leaves at t_in(c, r+TAPS+1) + D, which is TAPS+1 line
periods plus a constant D after input pixel (c, r) arrived. The exact rule at
the ports is given in the *Binned demosaic interface*, section 2.4. From the
column stream and the stage contracts::

    D = 16 + S + LV + LH + LD + LO

D must be the same for every pixel of every frame and at most 36 cycles (the
specification's limit). The testbench measures it and reports it as
``FIGURE latency_extra_cycles``. The other documents refer to the value given
here.

The latency constant is **D = 31 cycles**.

It is the sum below, with the stage latencies of the RTL. The first row is the
reach of the column stream: the extended stream starts 8 columns ahead, the
vertical window needs 2 more, the horizontal window 4 and the neighbourhood 2.

==========================================================================  ======
Stage                                                                       Cycles
==========================================================================  ======
Column reach (stream start, vertical window, horizontal window, window)     16
Start offset S of the line buffer controller                                -3
Vertical resampler (LV)                                                     5
Horizontal resampler (LH)                                                   5
Demosaic (LD)                                                               7
Seam crossing, clamp and output register (LO)                               1
Total                                                                       31
==========================================================================  ======

The total leaves 5 cycles below the limit. The line buffer reads the stored
rows ahead of the live row, which is why S is negative. The read issue, the
macro read, the capture at the channel and the transport to the window take 4
cycles inside that lead.

3.4 Line buffer
---------------

The line buffer has 2*TAPS+2 = 10 macros ``fakeram7_2048x39``, one binned row
each. Word j holds pixels 2j (bits 11:0) and 2j+1 (bits 23:12), and bits 38:24
are written 0 and never read, so a macro holds a row of up to 4096 pixels. The
macro registers its read data, which is valid after the edge that sampled
``ce_in = 1`` with ``we_in = 0``.

Row y of a frame is kept in macro y mod 10, so the map from rows to macros
rotates by one at every line. Each macro has its own address, enable and
write-data registers at the mouth of its channel, loaded from a central issue
stage one cycle earlier, so that no register drives pins of more than one
macro. Read slots and write slots alternate relative to the start of each
line. In a read slot every macro is read at the same word, in the order that
the extended column stream needs (words are read again at the frame's left
and right edges). In a write slot the incoming pair is written into macro
(row mod 10). The reads for output row r start 5 - S cycles before row r+5
arrives, so W/2 + 8 reads fit the read slots of the shortest line period,
W + 16 cycles. The read-data registers at the macro outputs load only in read
slots, because the kit model drives unknown data in a cycle with ``ce_in``
low.

After the last input row the controller runs TAPS+1 = 5 flush lines at the
measured line period, reading the macros without writing, so the last rows
leave with the same latency as the others.

The kit's simulation model of the macro ORs a write into the old word. The
project's simulations therefore use a write-replacing model with the same
module name, ports and timing.

3.5 Frame control
-----------------

The controller accepts a ``pix_in_sof`` when ENABLE is 1 and the committed
geometry is legal in the clk cycle after that edge. ENABLE is sampled directly at every
``pix_in_sof``, without a commit, so a reset of the register bank alone stops
the pipe after the current frame. A frame start while ENABLE is 0 is ignored,
and the frame in progress, flush included, still completes.

An accepted frame start raises ``frame_start`` for one cycle, which loads the
shadow and sets busy. ``frame_active`` stays high until the last column of the
last flush line is emitted, or until the frame is dropped. Busy is cleared when
``pixel_eof`` leaves the demosaic, or 64 cycles after ``frame_active`` falls
without an eof, which is longer than any pixel stays in the pipe.

The controller expects the first pixel of each line exactly L cycles after the
previous line start, with L measured between rows 0 and 1. A line that has not
started by then, or a row 1 that has not started within 65535 cycles of row 0,
is overdue. The frame then ends with LINE_PERIOD, no further output of it is
started, and busy falls after the drain. A sensor that stops in mid-frame
therefore releases ``pwr_pix_busy`` within one line period and the drain. The
other stream errors and their handling are given in the *Binned demosaic
interface*, section 2.2.

Each error and the frame start leave ``u_pixel`` as a pulse two clk cycles
long, so exactly one axi_clk edge samples it. The sticky STATUS bits, PENDING
and the frame counters (section 3.7) all take these pulses.

3.6 Configuration
-----------------

Software writes the configuration registers and then writes COMMIT, which
copies them into the committed set. The committed set is a group of always-on
axi_clk flops in ``u_registers``, reset by ``axi_rst_n`` to the register
defaults. The shadow ``u_shadow`` copies the committed set at every accepted
frame start and is the only source of configuration for the datapath. It needs
no reset, and it also loads during the pixel reset, so it holds the committed
set rather than unknown values before the first frame. Because the shadow
loads from the committed set alone, a frame after a pixel reset or a power-up
runs with the last committed configuration and never with registers that were
written but not committed. Frame acceptance
uses the committed geometry in the clk cycle after the edge that samples
``pix_in_sof``, and the shadow's
outputs are valid from the cycle after ``frame_start``.

The committed set and the shadow share the layout of the bus
``configuration[579:0]`` (CONFIG_BITS = 100 + 120*TAPS) given below.

==================  ===================  ==========================================
Bits                Field                Packing
==================  ===================  ==========================================
12:0                WIDTH
25:13               HEIGHT
26                  CFA_X
27                  CFA_Y
31:28               V_SHIFT
35:32               H_SHIFT
67:36               Vertical offsets     FV[p] at p*8 +: 8
99:68               Horizontal offsets   FH[p] at p*8 +: 8
100 +: 80*TAPS      Vertical kernels     KV[p][s][i] at ((p*2+s)*TAPS+i)*10 +: 10
420 +: 40*TAPS      Horizontal kernels   KH[p][i] at (p*TAPS+i)*10 +: 10
==================  ===================  ==========================================

3.7 Frame counters
------------------

The FRAMES register holds two 16-bit counters in ``u_registers``, on axi_clk
and reset by ``axi_rst_n`` alone. At every axi_clk edge the bank registers the
frame-start event and the number of the events SOF_EARLY, LINE_LENGTH and
LINE_PERIOD that are high, and at the next edge ACCEPTED adds the first and
DROPPED the second. The events come from clk flops through the clamps one clk
cycle before the edge, with the isolation enable among them, so they end at a
flop as the STATUS bits do, and the 16-bit sums get a whole axi_clk cycle.

The counters read the event signals that already cross the seam for STATUS and
PENDING, behind the same clamp enable, so the pixel domain, the seam and the
clamps of release 1.0 stay as they are. Each drop raises exactly one of the
three errors, by the priority given in the *Binned demosaic interface*,
section 2.2, so the sum counts frames. The stretch of every event to two clk
cycles belongs to ``u_pixel`` and is kept, which is why two events of one kind
in consecutive clk cycles can count once. The counting rules at the ports are
given in the *Binned demosaic interface*, section 3.5.

4 Clocks and modes
==================

4.1 Clocks
----------

The block has the two clocks below. Both are created on their ports and timed
together, because the chip's clock controller divides ``axi_clk`` from ``clk``
and keeps the two in phase. Every axi_clk edge is therefore also a clk edge.

=========  ======================  ==================================  ==========
Clock      Functional period       Logic                               Scan shift
=========  ======================  ==================================  ==========
clk        889 ps (1.125 GHz)      Pixel pipe, output stage,           10 ns
                                   isolation, core resets
axi_clk    1778 ps (562.5 MHz)     Register bank and committed set     10 ns
=========  ======================  ==================================  ==========

The clock uncertainty is 27 ps for setup and 8 ps for hold. Setup is met at the
slow corner (SS, 0.63 V, 100 C) with on-chip variation, and hold at the slow
and fast corners.

4.2 Port budgets
----------------

Each port is constrained against the clock that launches or captures it, as
listed below. The AXI4-Lite ports are timed against ``axi_clk``.

==============================  ========  ============  =============
Ports                           Clock     Input delay   Output delay
==============================  ========  ============  =============
``pix_in_*``                    clk       355 ps
``pix_out_*``                   clk                     400 ps
``axi_*``                       axi_clk   980 ps        980 ps
``pwr_iso_en``                  clk       445 ps
``pwr_pix_rst_n``               clk       445 ps
``pwr_pix_busy``                clk                     400 ps
``rst_n``, ``axi_rst_n``        none      asynchronous
``scan_in``, ``scan_out``       by chain  445 ps        400 ps
``scan_en``, ``scan_in`` and    both      50%           50%
``scan_out`` in shift
==============================  ========  ============  =============

In func and iso each scan port is timed against the clock of its chain
(section 8). In shift every port gets half of the 10 ns period, counted from
the mean clock arrival.

4.3 Modes
---------

Three modes are signed off, with the case analysis below.

=======  ============================================  =============================
Mode     Case analysis                                 Meaning
=======  ============================================  =============================
func     ``scan_en = 0``, ``pwr_iso_en`` free with     Pixel domain on
         its 445 ps input delay
iso      ``scan_en = 0``, ``pwr_iso_en = 1``           Pixel domain off and isolated
shift    ``pwr_iso_en = 0``, ``scan_en`` free with     Scan shift
         its 50% input delay, both clocks at 10 ns
=======  ============================================  =============================

``pwr_iso_en`` is left free in func so that its path to the clamps,
``iso_hold`` and the output registers is timed. In the same way ``scan_en`` is
left free in shift, so that its nets to the SE pin of every scan flop and to
the test enable of every clock gate are timed at the shift period together
with the shift paths.

In shift the path from ``scan_en`` through the clamp enable to ``scan_out``
is a false path. ``scan_out`` is strobed only after ``scan_en`` has been
steady for a whole shift cycle, and an assertion in the scan shift testbench
checks that condition.

4.4 Crossings
-------------

Paths between clk and axi_clk are timed as synchronous paths. The committed
set reaches the shadow in one clk period. The pixel-domain events to the
register bank are two clk cycles long, and ``pwr_pix_busy`` and the clamp state
are read by the bank as levels. ``rst_n`` and ``axi_rst_n`` are asynchronous
and enter only through the reset synchronizers. ``pwr_iso_en`` and
``pwr_pix_rst_n`` are synchronous to clk.

5 Resets
========

5.1 Structure
-------------

Each asynchronous reset enters a ``reset_synchronizer``. It contains two
synchronizing flops, asserted asynchronously and released by the clock,
followed by two plain flops on the same clock. Every synchronous reset of the
domain is driven from the second plain flop. The plain flops make the assertion
synchronous as well as the release, so every flop of the domain takes the
reset at the same edge. An asynchronously asserted reset that drove
synchronous-reset flops directly could be taken by some flops and not by
others in its first cycle (a commit flop missing the edge while the kernel
flops clear).

``u_reset_core`` serves clk and drives the always-on clk logic and the pixel
reset root. ``u_reset_axi`` serves axi_clk and drives the register bank and the
committed set. In releases 1.5 and 2.1 the register bank also reads the
state of the second synchronizing flop, which ``axi_rst_n`` clears at once.
While it is low, AWREADY, WREADY, ARREADY, BVALID and RVALID are held low and
no write is made, so the ports are quiet from the assertion although the
bank's flops take the reset two edges later (section 14.2). ``pwr_pix_rst_n`` is synchronous and is registered on entry by
an always-on flop.

The pixel reset root is an always-on clk flop, asserted by the core reset, by
``pwr_pix_rst_n`` low or by the isolation sequencer (section 6.3). It drives one
register stage inside ``u_pixel`` on the ungated clock, which drives the units,
so the pixel reset tree is two flops deep. Every pixel flop resets
synchronously, so the pixel clock gates are enabled while the pixel reset is
asserted and for the depth of the tree after it.

5.2 Minimum lengths
-------------------

Each reset must be held low for at least the length below.

=================  ========  ==================  ==============================================
Reset              Clock     Minimum             Clears
=================  ========  ==================  ==============================================
``rst_n``          clk       8 clk cycles        Always-on clk logic, and the pixel domain
                                                 through the root
``axi_rst_n``      axi_clk   4 axi_clk cycles    Register bank, committed set, AXI handshake
``pwr_pix_rst_n``  clk       4 clk cycles        Pixel domain
=================  ========  ==================  ==============================================

A synchronous flop needs one edge with its reset asserted. The synchronizing
flops assert at once and release two edges late, and every later flop delays
both edges alike, so a reset is stretched on its way in and never shortened.
Held for 8 cycles, ``rst_n`` keeps the always-on clk logic in reset for at
least 10 edges, starting at the third edge after the assertion, and the pixel
units for as many, starting at the fifth. The pixel clock gates open on the
root, one edge before the units' reset arrives, so every pixel flop sees
gated edges during its reset. ``axi_rst_n`` holds the register bank, the
committed set and the AXI handshake flops for at least 6 axi_clk edges, more
than the one cycle that any of them needs. ``pwr_pix_rst_n`` passes its entry
flop, the root and the tree stage with its length unchanged.

5.3 Reset of one domain alone
-----------------------------

A reset of one domain leaves the others running, with the outcome below.

===================  ===========================================  ==========================================
Reset alone          Effect                                       After the release
===================  ===========================================  ==========================================
``rst_n``            Output stage, ``iso_hold`` (set to 1) and    The sequencer resets the pixel domain
                     the pixel domain are reset, and the pixel    again and opens the clamps (section 6.3).
                     outputs are clamped. The register bank,      The next accepted frame start loads the
                     ENABLE, the committed set and STATUS keep    shadow from the committed set.
                     their contents.
``axi_rst_n``        The register bank and the committed set      ENABLE reads 0, so the next frame start
                     return to their defaults, and STATUS and     is ignored. The pipe finishes the frame in
                     PENDING clear. No AXI transfer is accepted,  flight, flush included, with its shadow.
                     and events in this time are lost.
``pwr_pix_rst_n``    The pixel domain is reset. A frame in        The next accepted frame start loads the
                     flight stops, the output falls to zero       shadow from the committed set. The rest of
                     without an eol and busy falls. The           the interrupted frame arrives as stray
                     register bank and ``iso_hold`` keep their    pixels.
                     state.
===================  ===========================================  ==========================================

6 Power and isolation
=====================

6.1 Domains
-----------

The power intent places ``u_pixel`` in domain PD_PIX on VDD_PIX, which is
switched off-die, and everything else in the always-on domain on VDD, with a
common VSS. The pixel domain is a region with its own grid. The always-on
domain is a full-height strip at the east edge with its own grid.

6.2 Clamps
----------

Every signal from ``u_pixel`` into always-on logic passes a clamp in
``u_output``. That covers the pixel outputs, the six event pulses, busy and the
pixel scan chain outputs, 17 in the releases and 20 in the derivative
(section 12.1). A clamp is a plain AND gate with the inverse of the clamp
enable::

    clamp_enable = pwr_iso_en | (iso_hold & ~scan_en)

The clamps hold every pixel-domain output at zero, valid included, while the
enable is high. The pixel outputs and busy pass the output registers after
their clamps and are zero from the next clk edge, while the scan outputs leave
through their clamps and a buffer and are zero in the cycle in which the
enable rises. The ``scan_en`` term keeps ``iso_hold`` from closing the clamps
on the pixel scan outputs while they shift. Configuration, ENABLE, the pixel
reset and the scan inputs flow into ``u_pixel`` without clamps. STATUS.ISOLATED
reads the clamp enable.

In the layout no output of an always-on cell that reads a net driven from
VDD_PIX may follow that net while ``pwr_iso_en`` is high, by the cell's
function with the nets that ``pwr_iso_en`` holds at their values. An
always-on cell that reads a pixel net any other way has a floating input
while VDD_PIX is off and draws short-circuit current. Releases 1.0 and 1.1
hold one such cell, which the integration notes list as their known defect.
A new layout keeps each clamp as one AND gate of its pixel net and the
clamp enable in synthesis.

6.3 Isolation hold and sequencer
--------------------------------

``iso_hold`` is an always-on clk flop whose reset value is 1. It is set in
every cycle in which ``pwr_iso_en`` is 1. When ``pwr_iso_en`` is 0 and
``iso_hold`` is 1, the sequencer asserts the pixel reset itself for 8 cycles.
It clears ``iso_hold`` once every pixel reset source (core reset,
``pwr_pix_rst_n`` and the sequencer) has been released for the tree depth plus
two, 4 cycles. If ``pwr_iso_en`` rises again first, the sequence starts anew at
the next release.

The clamps therefore open only after the whole domain has been reset with
isolation low, whatever the order of isolation release and external reset,
including a reset held across the release and no external reset at all. The
same sequence runs after ``rst_n``, because ``iso_hold`` resets to 1.

6.4 Busy
--------

``pwr_pix_busy`` is high from an accepted ``pix_in_sof`` until the last pixel
of that frame has left ``u_output``, or until a dropped frame has drained. The
power controller raises ``pwr_iso_en`` only while it is low, so an idle camera
never cuts off the last TAPS+1 rows of a frame. It is a pixel-domain signal
behind a clamp and reads 0 while the domain is isolated. Its port timing is
given in the *Binned demosaic interface*, section 4.

6.5 Power-down and power-up
---------------------------

To power the pixel domain down, the power controller waits until
``pwr_pix_busy`` is low and no frame start is due (camera idle or ENABLE 0),
raises ``pwr_iso_en`` and then drops VDD_PIX. A frame start counts as due from
the clk edge that samples it through the third clk edge after it. The clamps
close in the cycle in which ``pwr_iso_en`` rises, and ``iso_hold`` is set.

To power up, it restores VDD_PIX, waits for the rail, and lowers
``pwr_iso_en``. The sequencer resets the domain and opens the clamps as in
section 6.3. The next accepted frame start loads the shadow from the committed
set, so no software reload is needed. ``pwr_pix_rst_n`` is not required, and
every use of it is covered by the orders below.

=====================================================  ===============================================
Order                                                  Outcome
=====================================================  ===============================================
No external reset                                      The sequencer resets the domain for 8 cycles,
                                                       and the clamps open at the 13th clk edge that
                                                       samples ``pwr_iso_en`` low.
``pwr_pix_rst_n`` pulsed during isolation              The domain is reset if powered. The sequencer
                                                       resets it again after the release.
``pwr_pix_rst_n`` held across the release              The clamps open at the 6th clk edge that samples
                                                       ``pwr_pix_rst_n`` high, or at the 13th that
                                                       samples ``pwr_iso_en`` low if that is later.
``pwr_pix_rst_n`` pulsed before the clamps open        The clamps open at the 6th clk edge that samples
                                                       it high again, or at the 13th that samples
                                                       ``pwr_iso_en`` low if that is later.
``pwr_pix_rst_n`` pulsed after the clamps open         A pixel reset alone (section 5.3). The clamps
                                                       stay open.
``rst_n`` during isolation or the sequence             ``iso_hold`` is 1, and the sequence runs after
                                                       the core reset is released.
``pwr_iso_en`` raised again during the sequence        The clamps stay closed, and the sequence runs
                                                       again at the next release.
``pwr_iso_en`` raised while a frame is in flight       Not allowed. The output is cut to zero at once,
                                                       and the pipe is reset at the release.
=====================================================  ===============================================

Status events and the frame-start event raised while the clamps are closed do
not reach the register bank.

6.6 Clock gates
---------------

Each pixel unit has its own clock gate (``clock_gate`` around
``ICGx1_ASAP7_75t_L``, test enable from ``scan_en``), so an idle pipe stops its
clock. A gate is enabled while a frame, its flush or its drain runs, while the
pixel reset is asserted and for the tree depth after it. The reset tree, the
input register and the frame detector run on the ungated clock. The line buffer
controller's data-only registers use the gated clock.

7 Floorplan and clocking
========================

7.1 Outline
-----------

The die is a 3:2 rectangle with its long side east-west, sized for 54%
starting utilization (section 9.1). The pixel datapath flows from west to east.
Signal routing uses M1 to M7, and M8 and M9 carry power only.

7.2 Macro row
-------------

The ten macros stand upright in one row along the north edge of the core,
flush with it, in five facing pairs. The west macro of each pair is mirrored
(MY), so the pin edges of a pair face a shared 12 um channel, and pairs stand
back to back. The row spans about 271 um from the west end of the core. The
read pins (``rd_out[23:0]``) lie in the lowest 41 um of each pin edge, next to
the logic band. The channels carry the read, write and address buses and take
only buffers (soft blockage). Each read bus is registered at its channel's
mouth.

7.3 Logic band
--------------

The pixel logic fills a band about 54 um high below the macros and the pocket
of about 43 by 167 um east of the macro row, beside the seam. The data flows
from west to east. The input data register sits at the west end under the
first pair, next to the pixel input pins, and each read bus is registered at
its channel's mouth. The write packer and the window sit under the boundary of
the third and fourth pairs (x of about 155 to 215 um), the vertical resampler
fills the band from there to the seam, and the horizontal resampler follows
it to the east. The demosaic stands in the lower half of the pocket, and the
configuration shadow at the seam, across from the register bank. The
registers that drive the address, enable and write pins of the eastern
macros, and the frame-control registers of the line buffer, stand at the top
of the pocket, level with those pins.

The plan put the window under the third pair and spread the band over the
full width. Global placement instead packs the pixel logic to its density
target of 62% in the east part of the band. A trial that spread the logic
over the full band at a density of 40% placed the window under the second pair
and gained 6 ps of setup slack, but its placement wire length was 61% longer
(462 against 287 mm), and the clock tree's wider spread between leaves cost
5,394 hold buffers against 2,217 and 13% more power in the flow's estimate
(run record r06). The packed placement is therefore kept. The read buses of
the two western pairs run up to about 150 um east to the window, and the
pixel input's frame-control bits cross the band to the pocket, both within
their budgets. The read buses converge on the window where the coefficient
multiplexers of the multipliers also sit, which is the first place to expect
congestion.

7.4 Always-on strip
-------------------

The always-on domain is the east 30 um of the die, full height. The clamps are
placed along its west side and the output registers near the east pins, with
the register bank, the committed set, the reset synchronizers and the
isolation logic in the rest of the strip. Every output path crosses the seam
into the strip through the clamps, while about 600 configuration bits cross it
westward.

7.5 Pins
--------

The ports are placed by interface on the edges below.

===================  ===================================================  =============================
Interface            Ports                                                Edge
===================  ===================================================  =============================
Pixel input          ``pix_in_*``                                         West, level with the band
Pixel output         ``pix_out_*``                                        East, level with the band
AXI4-Lite            ``axi_*``                                            South, inside the strip
Power control        ``pwr_iso_en``, ``pwr_pix_rst_n``, ``pwr_pix_busy``  South, inside the strip
Clocks and resets    ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``       South, inside the strip
Scan                 ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``   North, inside the strip
===================  ===================================================  =============================

7.6 Power grid and bumps
------------------------

The package places a bump array at 50 um pitch over the block. One bump column
is centred on the always-on strip and carries VDD only. The other columns
follow westward every 50 um, in rows centred on the die, and alternate VDD_PIX
and VSS as a checkerboard. Each rail is fed only from its own bumps.

Each domain has its own grid. Rails are on M1 and M2, straps on M5 and M6 and
the top mesh on M8 and M9. The macros' M4 supply pins join M5 straps over them
and connect to VDD_PIX. VSS straps on M8 cross the seam, so that the ground is
one net in metal, while the VDD_PIX and VDD straps stop at the seam. The
checkerboard gives each rail of the pixel region half the bump density, so the
grid is checked by static analysis with the bump sources from the first placed
run onwards.

7.7 Clock tree
--------------

Both clock pins are in the south of the always-on strip. The tree must respect
the points below.

- Clock and repair buffers inserted in the pixel region join PD_PIX and
  VDD_PIX. Always-on buffers must not be placed inside the region.
- The pixel clock gates are placed inside the pixel region.
- The macro clock pins sit at the top of each pin edge, about 160 um above the
  band, while the macros' address and data pins need 50 ps of hold. The macro
  clocks must be balanced against the band's launching flops, or the hold
  fixed on the channel buses.
- The registers on port paths must be clocked within 30 ps of the mean, though
  the input pins are at the west edge, the output pins at the east edge and the
  clock pins in the south of the strip.
- The clk and axi_clk trees are balanced against each other, because the
  committed set, the events and the busy level cross between them as
  synchronous paths.
- ``scan_en`` drives the test enable of the clock gates and gets a buffer tree
  of its own, which is timed in shift (section 4.3).
- The scan chains are stitched again once the tree is built, in clock-tree
  order (section 8).

8 Scan
======

Scan flops replace plain ones after the floorplan. The chains are stitched by
location after the first global placement, and stitched again after the clock
tree in clock-tree order. The second stitching keeps each chain's flops and its
last flop, and orders them by clock gate, then by leaf buffer, then by
location, so that a flop's scan input mostly comes from a flop on the same
clock leaf. That keeps the skew between leaves, and with it hold repair, off
the shift paths.

Chains stay within one domain and one clock, and no chain holds more than 500
flops. The placed-design check holds every chain to that limit. The chains are
allotted as below.

===========  ========  ===========  ===============================================  ============
Chains       Domain    Clock        Logic                                            Flops each
===========  ========  ===========  ===============================================  ============
0..16        VDD_PIX   clk (gated)  Pixel domain                                     about 480
17..19       VDD       axi_clk      Register bank, committed set, frame counters     about 430
20           VDD       clk          Output stage, isolation logic, pixel reset root  about 50
===========  ========  ===========  ===============================================  ============

``scan_en`` selects the scan input of every scan flop, opens every clock gate
through its test enable and keeps ``iso_hold`` from closing the clamps
(section 6.2). ``pwr_iso_en`` must be low while shifting.

In the RTL each ``scan_in[i]`` is wired straight to ``scan_out[i]``, and the
17 pixel chains pass through ``u_pixel`` and their clamps. The layout stitches
the chains in between. The ASAP7 scan flop has only an inverted output and no
asynchronous reset, so the logic uses synchronous resets and only the reset
synchronizers' flops stay off the chains. The scan ports stand in the RTL so
that the RTL, the netlist and the abstract agree.

9 Sizes and margins
===================

9.1 Area and outline
--------------------

The ten macros cover 10 x 20.33 um x 166.6 um = 33,870 um2. The logic is
estimated at 6,500 um2 for about 54,000 cells (section 9.5), about 0.12 um2 a
cell. At 54% utilization the core takes (33,870 + 6,500) / 0.54 = 74,760 um2,
which at 3:2 is about 335 by 223 um. With the core margin the die is about 340
by 227 um. The outline is recomputed from the first synthesized area by the
same rule.

The macro row spans ten macro widths (203 um), five 12 um channels (60 um) and
the joints between pairs, about 271 um in all. The logic band takes the core
height less the macro height and its keep-out, about 54 um. The always-on
strip of 30 um by 227 um (6,810 um2) holds the register bank and the output
stage, about 4,100 cells and under 1,000 um2 even at flop-heavy cell sizes, so
the strip width is set by its pins and the seam crossing rather than by its
area.

The south edge carries 113 ports inside the 30 um strip (106 AXI4-Lite, 3 power
control, 4 clock and reset), a pitch of about 0.27 um, which is more than five
tracks of the vertical pin layer (48 nm pitch). The north edge carries the 43
scan ports in the same width.

9.2 Bumps
---------

The bump grid follows from the die. The always-on column is centred 15 um from
the east edge. Six more columns fit westward at 50 um, and four rows fit in the
227 um height, centred on the die. That gives 4 VDD bumps over the strip and 24
bumps over the pixel region, 12 VDD_PIX and 12 VSS. The counts are recomputed
with the die.

9.3 Timing budgets
------------------

The clock period of 889 ps less 27 ps of uncertainty leaves 862 ps for a clk
path. Cells and wires are derated by 5%, and the macro by 10%, because its
model is typical only. The budgets below follow.

=======================================================  ====================================================
Path                                                     Budget
=======================================================  ====================================================
Macro clock to read data to the channel register         240 ps in the macro (218 ps typical plus 10%,
                                                         estimate), the rest of 862 ps for about 80 um of
                                                         wire and the register setup
Multiplier                                               Two pipeline stages, coefficient selected a cycle
                                                         ahead
Committed set to the shadow                              One clk period across about 300 um
``pwr_iso_en`` to the clamps, ``iso_hold`` and the       862 - 445 = 417 ps
output registers
``pwr_pix_rst_n`` to its entry flop                      862 - 445 = 417 ps
``pix_in_*`` to the input register                       862 - 355 = 507 ps
Output register to ``pix_out_*``                         862 - 400 = 462 ps
AXI inputs to the first register, and the last           1778 - 27 - 980 = 771 ps
register to the AXI outputs
=======================================================  ====================================================

9.4 Power and IR drop
---------------------

Peak power is a 4K120 stream of noise-like texture that toggles every tap. The
macros have no power model, so each is counted at 1.5 mW at full rate, 15 mW
for the ten (estimate, resting on the typical-only macro model). The kit's
Liberty view of the macro carries a placeholder clock energy of 1.345 pJ an
edge, about 3 mW at 1.125 GHz, and sign-off adds ``macro_mw`` to whatever the
view gives. The build therefore makes a run-time copy of the view with its
power groups removed and its timing unchanged, which the flow and sign-off
read, and the 1.5 mW is counted through ``macro_mw`` alone.

The static IR drop may reach 3% at 1.25 times peak power. The drop is linear in
current, so the limit at the measured peak workload is 3% / 1.25 = 2.4%, and
the grid aims at 1.8%. The drop figures of the macro row rest on the 1.5 mW
estimate.

A 3840 x 2160 stream at 120 frames/s carries 995 Mpixel/s, a pixel in 88.5%
of the cycles at 1.125 GHz. The workload of releases 1.5 and 2.1 plays a
peak frame with a pixel in 94.17% of its cycles, and sign-off takes power
and drop over that frame alone (section 14.4). The drop of record at the
peak is therefore that of releases 1.5 and 2.1, 1.33% and 1.69% on the worst
rail, VDD_PIX in both (run r27). The figures of
the earlier releases were taken over their whole workload, whose frames
carry a pixel in about two thirds of the cycles, so they are not figures at
the peak.

9.5 Cells
---------

The cell count at TAPS = 4 is estimated at 54,000, split as below.

=======================  ======
Unit                     Cells
=======================  ======
Vertical resampler       19,000
Horizontal resampler     17,000
Demosaic                 9,000
Line buffer controller   3,000
Shadow and control       2,000
Register bank            3,500
Output stage             600
=======================  ======

Each resampled sample takes TAPS kernel products, one for the linear step and
one for the blend, and each column needs five vertical and five horizontal
samples, 60 multipliers at TAPS = 4. The demosaic adds five, for the four
weights and the reciprocal. The planned size in the limits file is 100,000
cells, twice the estimate, because synthesis settings alone move the count by
half, and sign-off accepts up to 1.5 times that in the synthesized netlist.
TAPS is held against the first synthesized count. SLVT cells are kept to at
most 28% of the total, with LVT as the main flavour.

The register bank holds the 580 configuration bits twice (registers and
committed set) besides its interface, about 1,200 flops, and therefore takes
three scan chains of at most 500 flops.

9.6 Stream rate
---------------

The column stream of a row is W+16 columns long, one a cycle, so the line
period must be at least W+16 cycles. A frame takes (H-1)L for its rows and at
least 7L from the first pixel of the last row to the next frame start, so the
frame period is at least (H+6)L. For 3840 x 2160 at 120 frames/s the clock
gives 1.125e9 / 120 = 9,375,000 cycles a frame, which allows L up to
9,375,000 / 2166 = 4,328 cycles against a minimum of 3,856. The latency is then
5 x 4,328 + D cycles, about 19.3 us.

The testbench reports the throughput as ``FIGURE pixels_per_cycle``, the
smallest over the workload's output lines of a line's pixels divided by the
cycles from its first to its last pixel, both counted
(``t_last - t_first + 1``). It must be 1.

10 Speed grade 1250
===================

Release 1.2 adds a faster grade of the release 1.1 function: the same RTL,
laid out afresh for a 1.25 GHz core clock, in the same outline. The sections
before this one describe the releases at 1.125 GHz and hold for the grade
except where this section says otherwise. The grade reads INFO.VERSION
0x0002, like release 1.1, because its RTL is that of release 1.1.

10.1 Clocks
-----------

The clocks of the grade are listed below.

=========  ======================  =================  ==========
Clock      Functional period       Relation           Scan shift
=========  ======================  =================  ==========
clk        800 ps (1.25 GHz)                          10 ns
axi_clk    1600 ps (625 MHz)       clk divided by 2,  10 ns
                                   in phase
=========  ======================  =================  ==========

Setup is met at SS (0.63 V, 100 C) with 5% on-chip variation on cells and
wires (10% on the macro), hold at SS, TT and FF. The uncertainty stays 27 ps
for setup and 8 ps for hold. The mode constraints are the releases' files;
the core period comes from ``CORE_PERIOD_PS`` (``constraints/period.sdc``),
the register clock is twice it, and the bound on the asynchronous reset ports
is one core period, 800 ps, in every mode.

10.2 Port budgets
-----------------

The neighbours of the block and the AXI fabric do not change with its grade,
so the port budgets stay the same in absolute terms: pixel input 355 ps,
pixel output 400 ps, AXI4-Lite 980 ps in and out, ``pwr_iso_en`` and
``pwr_pix_rst_n`` 445 ps in, ``pwr_pix_busy`` 400 ps out, the scan ports of
func and iso 445 and 400 ps (section 4.2). The share left inside the block
shrinks by the 89 ps of the period on clk and by 178 ps on axi_clk, as the
table below gives, nominally.

=======================================================  ==============  ==============  ===============
Path                                                     Release, 889    Grade, 800      Grade, slack
                                                                                         (r13, SS)
=======================================================  ==============  ==============  ===============
clk path (period less 27 ps)                             862 ps          773 ps          +32.5 ps
``pix_in_*`` to the input register                       507 ps          418 ps          +111.1 ps
Output register to ``pix_out_*``                         462 ps          373 ps          +226.0 ps
``pwr_iso_en`` to the clamps and the output registers    417 ps          328 ps          +54.6 ps
``pwr_iso_en`` to the frame counters' event flops        417 ps          328 ps          +77.8 ps
(axi_clk)
``pwr_pix_rst_n`` to its entry flop                      417 ps          328 ps          +133.0 ps
``scan_in`` to the first chain flop (func, iso)          417 ps          328 ps          +60.8 ps
Last chain flop to ``scan_out`` (func, iso)              462 ps          373 ps          +103.2 ps
AXI inputs to the first register, last register to the   771 ps          593 ps          +416.2 ps
AXI outputs (axi_clk less 27 ps, less 980 ps)
Committed set to the shadow (axi_clk to clk)             862 ps          773 ps          +115.0 ps
Macro clock to read data to the channel register, less   622 ps          533 ps          +477.0 ps [1]_ 
the macro's 240 ps (estimate)
=======================================================  ==============  ==============  ===============

The nominal shares overstate what a port path can use. Sign-off counts an
input delay from the late clock arrival at the reference register of its
clock, which is the register clocked nearest the mean, and captures at the
early arrival of the capturing register, without reconvergence credit,
because the two paths meet only at the clock port. That takes 30 to 60 ps
from each port path at SS, and the same holds for the crossings between clk
and axi_clk, which enter on separate ports. Every such path is therefore
judged by its sign-off slack, which the last column gives for the grade's
layout.

.. [1] At SS sign-off reports each channel register's worst path, which
   comes from ``read_returned``, so the macro read path was timed at SS on
   the routed layout with its own extraction, through the macros' read
   outputs (``u_memory[2]`` to ``g_channel[2].newest[22]``: 239.8 ps in the
   macro, 30.6 ps to the register). Sign-off gives +482.5 ps at TT.

10.3 Where the period goes
--------------------------

Sign-off of the release 1.0 layout at 889 ps (run r07) had 10 setup
endpoints under 30 ps of slack, 321 under 60 ps and 672 under 90 ps, out of
19,263. Held at 800 ps unchanged, every endpoint under 89 ps would fail.
Two kinds of path limit the grade:

- The adder trees of the resamplers and the demosaic, chains of 15 to 22
  full adders and majority gates behind a pipeline register, about 600 to
  640 ps of logic after 60 to 110 ps of clock to output at SS. The worst of
  the grade (r13) runs from ``u_vertical.g_row[1].stage3_programmed[2]``
  to ``stage4_excess[16]``: 68 ps of clock to output, 630 ps in 21 cells,
  and 18 ps lost to the skew between two leaves of the vertical resampler's
  gate, for +32.5 ps.
- The port paths from ``pwr_iso_en`` through the clamp enable to the output
  registers, the status and pending flags and the frame counters' event
  flops. Their 445 ps of input delay stays outside the block, so they lose
  the whole 89 ps from an inside share of 417 ps, and the reference rule of
  section 10.2 takes about 50 ps more. Release 1.1's worst path was of this
  kind (+20.4 ps at 889 ps), and it was the worst of the grade's packed
  layout until repair was given a margin (runs r11 and r12).

They are won in this order:

1. Synthesis for 800 ps. It maps the adder trees for the shorter period:
   its own estimate (ideal clocks, wires by fan-out) moved from -140 ps at
   889 ps to -121 ps at 800 ps, for 49,268 cells against release 1.1's
   48,114 (sign-off's count).
2. Repair by slack after the tree, with SLVT spent only on paths that miss
   and 20 ps of setup margin on the flow's own timing, which read the
   isolation-enable paths 11 ps better than sign-off (run r12).
3. A placement that keeps the data flow short (section 10.5).
4. The clock tree of the releases, whose skew bound of 40 ps holds the
   launch-capture skew on the adder paths under 20 ps.

Only if the worst paths still missed after placement with all of that would
the RTL change: a re-pipelining of the limiting path inside the 36-cycle
latency bound, as a patch for the grade with the locked testbench passing on
it. Every layout of the grade met 800 ps at sign-off or came within 1 ps
of it, so no RTL change is made.

10.4 Vt budget
--------------

At most 28% of cells are SLVT, as in the releases. The plan was for the
flops and clock buffers to stay LVT, the first flavour, with SLVT spent by
slack only. The grade's layout does not hold to that. Sign-off's power
instances of its clean build (run r14) hold 348 SLVT clock buffers of 501,
the root buffer among them, and 1,301 SLVT flops of 9,482, and its worst
hold path at FF runs between two SLVT flops in ``u_registers.axi_rdata``.
The tree builder chose the SLVT buffers: given no list of cells it takes
the fastest flavour it is offered, and a run of the tree alone on the
grade's placement gave 290 SLVT buffers of 555. The flops were swapped by
repair, which treats them as data-path cells: 236 were SLVT after
placement, 644 after the repair behind the tree and 1,301 after the repair
on the global routes. Release 1.1 has 402 clock buffers, all LVT, and 648
SLVT flops. The mixed-Vt tree is a known weakness of the grade (design review,
G13): SLVT and LVT buffers do not scale alike between the corners, so the
tree balanced at SS is not balanced in the same way at FF. Release 1.0 used 10.1% SLVT. The
grade's first layout used 21.4%, its packed placement 18.7%, and the 20 ps
repair margin raised that to 24.7% (r13), which keeps 3.3 points under the
limit for a later ECO. Release 1.3 names its tree's cells (section 11.2).

10.5 Floorplan and placement
----------------------------

The outline, pins and layers, the macro row, the power grid and its bumps,
the always-on strip and the pixel region are those of the releases
(section 7), so the grade hands off the same abstract. The floorplan would
size the core from the grade's synthesized area, 2% larger, so the grade
takes the releases' 839 core rows instead. The placement differs in one
setting: the placer's routability mode is off. In the first layout of the
grade it inflated the logic of the band and spread it over the die, to a
placed half-perimeter wire length of 582 mm against 338 mm in release 1.0,
while global routing of the packed placement overflows nowhere and uses 7%
of the routing resources. With the mode off (run record r11) the grade
placed with 339 mm and gained against the spread placement 11 ps of setup
on the adder paths, 1,652 fewer cells, 2.7 points of SLVT (18.7% against
21.4%) and 436 fewer hold buffers.

10.6 Clock tree and hold
------------------------

The tree is the releases': skew within 40 ps and sink slew within 75 ps at
SS, the macro clock pins moved to the register tree after the tree is built,
the pixel clock gates inside the region, and chains stitched again in
clock-tree order. A shorter period does not change the hold windows, but the
faster SLVT cells in the data paths shorten the short paths too, so the plan
expects hold buffers of the order of the release's (2,217), not fewer, and
keeps the 5 ps hold margin of the flow. Sign-off reads hold a little below
the flow's margin where a capture register is clocked after the reference
register of an input budget: the grade's worst hold is +5.2 ps at FF (r13).
The isolation clamps (section 6.2) are kept out of every repair of the grade,
because repair on the global routes once rebuilt a clamp behind an
always-on gate that read the pixel domain directly (design review, G10).

10.7 Power and drop
-------------------

Power at TT on the workload scales with the clock. The release's 49.3 mW
holds 15.1 mW for the ten macros in sign-off's figure (10 x 1.5 mW through
``macro_mw``, and the rest of the view), so its logic takes 34.2 mW, which
becomes about 34.2 x 1.11 = 38 mW at 800 ps. Sign-off counts the locked
1.5 mW a macro; at 1.25 GHz the rule of section 9.4, 1.5 mW at full rate,
scaled with the clock, gives 1.5 x 1.25 / 1.125 = 1.67 mW, 16.7 mW for the
ten. The grade's own drop run (``make g1250-ir``) counts 1.67 mW a macro, and
its figure is the one of record for the drop, next to sign-off's. The release
dropped 1.15% at the peak in sign-off; the grade was expected near 1.3%,
against the limit of 2.4% at the peak workload. The grade's layout (run
r13) dropped 1.45% in sign-off and 1.87% on VDD_PIX in its own run, more
than the estimate, which scaled the release's sign-off figure with power
alone. The spread layout of run r10 dropped 1.27% in the same run at more
power, so the packed band's current density accounts for the rest. Both
figures rest on the
typical-only macro model and are estimates.

10.8 Throughput and latency
---------------------------

One pixel a cycle is 1.25 Gpixel/s. The latency beyond TAPS+1 line periods
stays 31 cycles (the same RTL), 24.8 ns at 800 ps. For 3840 x 2160 at 120
frames/s the clock gives 10,416,667 cycles a frame, which allows line periods
up to 10,416,667 / 2166 = 4,809 cycles against the minimum of 3,856
(section 9.6).

10.9 Open findings of the release 1.0 review
--------------------------------------------

The open findings of the release 1.0 review bear on the grade as the table
below gives.

================================  ==================================================
Finding                           In the grade
================================  ==================================================
Macro clock pins 48 to 128 ps     The macro clock script is the releases'. In the
ahead of their launching          grade's layout the macro clock pins lead their
registers, against a 40 ps aim    launching registers by 26 to 78 ps at SS and 7 to
                                  55 ps at FF (r13). The read paths keep 482 ps at
                                  TT, and the inputs' hold at FF is +12.0 ps on the
                                  typical-only view's 50 ps.
2,217 hold buffers, 944 of them   Counted again in the grade's record. A tree that
on data inputs between leaves     removes them would change the releases' shared
and gates; 5.9 mW of clock        clock scripts; the grade keeps them and says how
power                             many it took.
Skew between a clock gate's       The grade's worst path loses 18 ps between two
leaves and its neighbours' on     leaves of one gate, inside the tree's 40 ps bound.
the worst path (55.6 ps)
Empty west half of the band       Kept packed: a spread band cost wire, hold buffers
                                  and power for 6 ps in release 1.0, and the
                                  grade's first layout, spread by the placer's
                                  routability mode, lost 11 ps on the adder paths
                                  against the packed one (section 10.5).
================================  ==================================================

11 Release 1.3
==============

Release 1.3 is the release 1.1 RTL laid out afresh at 1.125 GHz, in the
outline, pins, layers, macro row, power grid and bumps of releases 1.0 and
1.1, with the same constraint files. It adds spare cells for metal-only fixes
and rebuilds the clock tree at the causes that the release 1.1 layout showed.
It reads INFO.VERSION 0x0002 like release 1.1, because its RTL is that of
release 1.1. Its settings are ``flow/grade_1125.mk`` and it builds in its own
folder (``make g1125-TARGET``). The sections before section 10 hold for it
except where this section says otherwise.

11.1 Spare cells
----------------

A metal-only fix after tape-out can only rewire cells that are already on the
die. The block therefore carries clusters of spare cells, placed after global
placement and fixed, in both domains. The kinds follow the cells that small
fixes take and the cells that the release 1.1 ECO added. Of its 452 gates,
about two thirds were AO and OA gates (OA332 108, AO32 57, AO332 43),
followed by 55 inverters and the two-input AND, OR, NAND and NOR gates, and
it added 35 flops. A cluster holds the cells in the table below, all LVT.

========================================  =====  ========================================
Cell                                      Count  Use
========================================  =====  ========================================
INVx1                                     4      Inversion, polarity
NAND2x1, NOR2x1                           2 + 2  Any small gate
AND2x2, OR2x2                             2 + 2  Enables, masks
AND4x1                                    1      Wide decode
AOI21x1, OAI21x1, AO21x1, OA211x2         4      Select and gating terms
AO22x1, AO221x1                           2      Two-way multiplexers
AO32x1 (2), AO332x1, OA332x1 (2)          5      The complex terms the ECO used most
XOR2x2, XNOR2x2                           2      Parity, compare, counter bits
BUFx4                                     1      Drive, hold repair of the fix
SDFHx1                                    2      Spare flops
TIELOx1, TIEHIx1                          5 + 2  Ties of the cluster's own inputs
========================================  =====  ========================================

That gives 36 cells a cluster. The clusters are placed by a greedy cover of
the registers after global placement, at 45 um, so that every register of
the block has a cluster of its own domain within 50 um (Manhattan distance
to the cluster's centre) after legalization. The cover takes 19 clusters in
the pixel region and 2 in the always-on strip: 756 cells, 1.4% of the placed
cells. The register bank fills the south of the strip (y 3 to 67 um), and
one strip cluster is the nearest to every bank register, so a fix of the
bank can draw on 36 cells, among them 2 flops, 5 AO and OA gates of the
larger kinds and 4 inverters. A second pass that covered the strip's
registers within 25 um placed five strip clusters, but the changed
placement led repair into a global resizing to 16.9% SLVT, so it was not
kept (design review, P2). A cluster takes a free stretch of rows near its site, off the macros
and out of the macro channels, which take only buffers. Pixel clusters join
PD_PIX and VDD_PIX, strip clusters stay on VDD.

Every spare input is tied to a tie cell of its own cluster, so of its own
domain, with at most 16 pins a tie cell, and the ties are chosen so that
every spare output rests at 0. Spare outputs drive nothing. The spare cells
and their tie nets are fixed (FIRM) and dont_touch, so repair, legalization
and the clock tree leave them alone. The spare flops have D, SI, SE and CLK
tied low. They draw no clock power and sit on no scan chain. A fix that
uses one connects its CLK to the nearest leaf net of the clock and clock
gate that the logic needs, which is metal only. It either leaves SE and SI
tied, so that the flop is not scanned and its faults are not tested (the
fix's notes must say so), or takes it into the chain whose link passes
nearest by moving one SI connection, which adds one flop to a chain of at
most 479.

The checks treat the spare cells as follows.

==========================  ================================================================
Check                       Treatment
==========================  ================================================================
Spare cells (own)           Count 1 to 2% of the placed cells, every kind in both domains,
                            a cluster of its own domain within 50 um of every register,
                            every input on a tie of its own domain, supply by region,
                            no load on any output, every spare fixed or dont_touch
                            (``make g1125-check-spares``)
Domain check (own)          A spare reads only ties of its own domain, so it passes as
                            any other cell of its region
Scan chains (own)           Spare flops are counted apart and must sit on no chain
Spares that a fix uses      The fix lists them in ``USED_SPARES``. The three own checks
                            above take a listed spare as an ordinary cell of its domain
                            (a listed flop must be on a chain unless its scan input stays
                            tied), and fail on a listed spare that is still idle and on
                            an unlisted one that is wired into the design
Clock figures (own)         Flops whose clock is tied low are counted apart
Isolation simulation        Spare outputs load nothing, so the pixel domain's spares
                            change no always-on net
Equivalence and sign-off    The spares are unobservable logic with constant outputs
                            and need no entry
==========================  ================================================================

11.2 Clock plan
---------------

The release 1.1 layout gives the starting point. Its clk registers arrive
369 to 388 ps after the clock port at SS (mean 379 ps), its repair added
2,217 hold buffers, and its clock network draws 5.91 mW at TT on the
workload. Measured on that layout, the causes are these.

- The tree builder's own tree ended at a mean of about 334 ps. The macro
  clock pairs were then hung on the tree, four of them on the root net,
  whose BUFx6f then drove four long feeds and their BUFx12f inputs. That
  made every register 52 ps later, after the target of the macro pins had
  been taken from the earlier mean, so the macro pins led their registers
  by 48 to 128 ps instead of the aimed 40 ps.
- The target of the macro pins was the mean of the midpoints between early
  and late arrival, while the pins and the clock figures take the late
  arrival, 5% later.
- 1,068 hold buffers sat on axi_clk to clk paths (the committed set into the
  shadow). The two trees share no cell, so the 5% derates apply over both
  full latencies, and clk arrived 29 ps after axi_clk at SS once the macro
  pairs had slowed it.
- 626 sat on clk paths between different clock gates or between gated and
  ungated registers, whose common path ends above the gates.
- Repair kept slack in hand at ends that met its margin. On the global
  routes of the first layout of this release it put 766 of 1,044 hold
  buffers onto such ends.

The plan of release 1.3 is the following.

- The tree is built of LVT buffers only (BUFx4 to BUFx24), with a BUFx8
  root beside the clock pin. Without a list the tree builder took the
  fastest flavour it was offered: the 1.25 GHz grade's tree (run r14) holds
  348 SLVT buffers of 501, the root among them.
- The leaves aim at a slew of 54 ps at SS (the builder's 33 ps scaled by
  1.0 / 0.6), which gives fewer leaves and levels. Register clock pins stay
  within 75 ps at SS and 60 ps at TT.
- The clock gates may be copied down to their clusters, with LVT gates in
  use; the tree builder makes copies where they shorten the tree.
- Each macro clock pair hangs on its tree net through a BUFx4f tap beside
  the net's driver, so that no long feed loads a trunk, and aims 20 ps
  ahead of the mean late arrival of the clk registers, measured again in
  every round of the choice.
- axi_clk is delayed at its root until it arrives 25 ps after clk at FF
  (about 47 ps at SS), which takes the hold windows of the configuration
  paths into the shadow.
- Hold is repaired only at ends that miss the margin, mostly on the routed
  design, where the extracted wires leave no end padded for nothing. Before
  routing, repair mends only misses beyond 15 ps. The routed design is
  repaired in two rounds aiming at 8 ps, with the port budgets counted from
  sign-off's reference registers (constraints read again on the extracted
  wires). While it repairs, the macro clock pins carry 10 ps and the
  registers within two logic cells of a data or control input 6 ps more
  hold uncertainty, because sign-off read those ends 9 and 4 ps below the
  flow (its fast corner takes minimum RC, the macro's view is typical
  only, and its reference register for the input budgets differs).
  ``pwr_iso_en`` is left out, because its paths to the output registers
  limit setup.

The tree's root stands beside the clock pins in the south of the strip.
The trunk runs west along the band, level with the data flow, and the
clock gates stand in their units, where their registers are: the line
buffer's under the macro row near x = 190 um, the vertical resampler's
near x = 210 um, the horizontal resampler's near x = 270 um, and the
demosaic's and the shadow's in the pocket and at the seam. The leaves
follow their registers. The tree is held to a skew of 40 ps, the clk
registers' mean arrival to 330 ps and the register clock pins' slew to
75 ps at SS, which the builder aims at 54 ps. The macro clock pins must
stand within 40 ps of their launching registers. The plan removes the
hold windows of the configuration paths into the shadow and most of those
that repair padded for nothing, and expects about 800 hold buffers in all.
The plan's figures and the targets are in section 11.3.

11.3 Targets
------------

The targets of the release are given below, with the release 1.1 figure and
what the plan expects. Where the sign-off command measures a figure it is a
goal of ``signoff/binned_demosaic_1125.toml``, and the rest are the
project's own checks (``plan.mk``, ``spares.mk``), each seen to fail on a
broken input.

=========================================  ===================  =================  ===================
Target                                     Limit                Release 1.1 (r09)  Plan expects
=========================================  ===================  =================  ===================
Setup slack at SS, sign-off                at least +20 ps      +20.4 ps           +35 ps
Hold slack, sign-off                       at least +5 ps       +6.9 ps            +5 ps
Clock network power, TT, workload          at most 5.91 mW      5.91 mW            5.3 mW
Power at TT on the workload                at most 49.27 mW     49.27 mW           48.5 mW
Hold buffers of the routed netlist         at most 1,200        2,217              800
Mean clk register arrival, SS              at most 330 ps       379 ps             316 ps
Spread of the clk registers, SS            within 40 ps         18.8 ps            35 ps
Macro clock pin less the mean of its       within +-40 ps       -55 to -127 ps     -40 to +25 ps
launching registers, SS
SLVT share of cells                        at most 12%          10.09%             11.5%
Clock buffers, inverters and gates         all LVT              all LVT            all LVT
Spare cells                                1 to 2%, both        none               1.4%, 19 + 2
                                           domains, 50 um                          clusters, 44 um
=========================================  ===================  =================  ===================

The clock power of release 1.1 splits as below (sign-off's power instances
at TT on the workload, wire and pin capacitance from its TT extraction).

==============================================  =========
Part                                            mW
==============================================  =========
Internal power of 439 clock buffers             2.20
Register clock pins, switching                  2.12
Clock wires, switching                          1.11
Buffer inputs, switching                        0.33
Macro clock pins, switching                     0.14
Clock gates, internal and clock pins            0.01
Total (sign-off's clock network)                5.91
==============================================  =========

The register clock pins and the wires stay. Fewer, larger leaves and no
macro feeds on the trunks cut the buffers' internal power and their input
load, and the spare flops take no clock. The plan therefore expects about
5.3 mW, and the release's goal is tightened to 5.5 mW. A first layout of
the release read 5.23 mW of clock network and 48.92 mW in all in sign-off
(run r15). All power figures rest on the typical-only macro model and are
estimates.


12 Five-tap derivative
======================

The derivative is the release 1.1 function built with TAPS = 5 and twelve
``fakeram7_2048x39`` line-buffer macros, which the specification accepts (3 to
5 taps, 8 to 12 macros). Clocks, uncertainty, port budgets, modes, ports and
their edges, the two supplies, the always-on strip, the routing layers, the
Vt limit and the throughput of one pixel a cycle are those of the block. Its
RTL is the release 1.1 RTL with the derivative's patches applied to a copy, so
the RTL at TAPS = 4 builds exactly as before. This section gives what changes
with TAPS; the rest of this document holds for the derivative unchanged.

12.1 Function at five taps
--------------------------

The algorithm of section 2 holds with TAPS = 5. The table below lists what
follows from it.

============================  ==============================  ==============================
Item                          TAPS = 4 (releases)             TAPS = 5 (derivative)
============================  ==============================  ==============================
Vertical window               11 rows, r-5..r+5, 9 used       13 rows, r-6..r+6, all used
Vertical support (m)          -1..2 or -2..1, leaning         -2..2, centred
Vertical kernels a plane      2, ``KV[p][s][i]``              1, ``KV[p][i]``
Horizontal support (m)        by the sign of ``FH[p]``        -2..2, centred
Raw rows of output row r      r-4..r+4                        r-6..r+6
Line-buffer macros            10                              12
Minimum height H              11                              13
Vertical blanking             6 line periods                  7 line periods
Flush lines                   5                               6
Latency                       5 line periods + D              6 line periods + D
INFO                          0x00020A04                      0x00020C05
Configuration bits            580                             500
============================  ==============================  ==============================

At five taps both resamplers use the centred support for every row and every
offset, so the programmed terms of section 2.3 and 2.4 become::

    prog_V = (sum_i KV[p][i] * S(i - 2) + 128) >>> 8      i = 0..4
    prog_H = (sum_i KH[p][i] * T(i - 2) + 128) >>> 8      i = 0..4

The linear step, the gradients, the steering weight and the clamp are those of
section 2. Output row r uses raw rows r-6..r+6: the programmed kernel of
neighbourhood row k = 2 reads row r+6, which is the live row, and that of k =
-2 reads row r-6, the oldest stored row. Both are mirrored at the first and
last rows of the frame as section 2.2 states. The reset kernels (256 at i = 2,
0 elsewhere) are the identity for either sign of the offsets.

Five taps bring about 9,300 pixel-domain flops, which 17 chains of at most 500
cannot hold. The derivative therefore has 20 pixel chains of about 465 flops,
and ``scan_in`` and ``scan_out`` are 24 bits wide: chains 0 to 19 in the pixel
domain, 20 to 22 in the register bank on axi_clk and 23 on the always-on clk
flops. The constraints, pin placement, stitching and chain checks take the
groups from the width of ``scan_in``, so the releases keep their 21 chains.

12.2 Registers
--------------

The register map keeps its addresses. Each plane has one vertical kernel, so
the vertical coefficients take the first four blocks of 0x20 and the blocks
at 0x180 to 0x1FC are unmapped, as the table below shows. Each block of 0x20
holds five words followed by three unmapped ones.

==============================  =================  ======  ===========  ==========================================
Address                         Name               Access  Reset        Description
==============================  =================  ======  ===========  ==========================================
0x018                           INFO               R       0x00020C05   TAPS = 5, LINE_MEMORIES = 12,
                                                                        VERSION = 0x0002
0x100 + 0x20*p + 4i             VKERNEL_p_i        RW      See below    Vertical coefficient KV[p][i], i = 0..4
0x200 + 0x20*p + 4i             HKERNEL_p_i        RW      See below    Horizontal coefficient KH[p][i], i = 0..4
==============================  =================  ======  ===========  ==========================================

The coefficients reset to 256 (0x100) at VKERNEL_p_2 and HKERNEL_p_2 and to 0
elsewhere. A read of an unmapped address returns 0 and a write to it has no
effect, as in the releases. The committed set and the shadow hold
CONFIG_BITS = 100 + 80*TAPS = 500 bits: the fields of section 3.6 at 0 to 99,
the vertical kernels at 100 +: 200 with KV[p][i] at (p*5+i)*10 +: 10, and the
horizontal kernels at 300 +: 200 with KH[p][i] at (p*5+i)*10 +: 10.

12.3 Stream rules and latency
-----------------------------

A frame needs H of at least 13 rows, and a frame start with H < 13 sets CONFIG
and is not accepted. The next ``pix_in_sof`` must come at least 8L after the
first pixel of row H-1 (seven blank line periods). After the last input row
the controller runs six flush lines at the measured line period.

Output pixel (c, r) leaves at t_in(c, r+6) + D, six line periods plus the
constant D after input pixel (c, r) arrived. D must be the same for every
pixel of every frame, from the first frame after a reset or a power-up on,
and at most 36 cycles.

For 3840 x 2160 at 120 frames/s a frame takes at least (H+7)L, so the
1.125 GHz clock allows L up to 9,375,000 / 2,167 = 4,326 cycles against a
minimum of 3,856, and the latency is then 6 x 4,326 + 34 = 25,990 cycles,
about 23.1 us. The twelve macros are counted at 1.5 mW each, 18 mW in all
(estimate, resting on the typical-only macro model), and the drop limit of
section 9.4 holds unchanged.

12.4 Column stream and line buffer
----------------------------------

At five taps each column of the stream carries 13 slots, slot n holding
PE(x, r-6+n), and output row r is aligned on input row r+6. Slots 1 to 11
hold rows that are stored when row r+6 starts, and the controller reads them
from the macros as section 3.4 describes. Slots 0 and 12 feed one tap each
(m = -2 of k = -2 and m = 2 of k = 2) and leave three cycles after the others.
Extended column x leaves the controller at::

    t_in(0, r+6) + x + 8 + S          slots 1 to 11
    t_in(0, r+6) + x + 11 + S         slots 0 and 12

with the start offset S = 0. The vertical resampler registers slots 1 to 11
as before, takes slots 0 and 12 two cycles later, and adds their product to
the programmed sum in its stage 4. The sum is rounded only there, which gives
the same result, so LV stays 5 cycles. Slots 0 and 12 are defined for
x = -5..W+4 only. Outside that range V at k = -2 and k = 2 reaches only the
window corners Z(-2, -2), Z(2, -2), Z(-2, 2) and Z(2, 2), which the demosaic
does not read.

Slot 12 holds the live row r+6 while r+6 <= H-1, and slot 0 holds it at r = 0,
where row -6 mirrors to row 6. The live row is taken from the input register
through a delay of 8 cycles for x = 0..W-1 and through shorter taps of the
same delay for x = -4..-1. Raw column 5, which x = -5 needs, is taken from
``pix_in_data`` in the cycle it arrives. This column sets the lower bound of S,
because at S = -1 it would be needed a cycle before it reaches the port.

Row y is kept in macro y mod 12. Row r-6 of slot 0 is therefore in macro
(r+6) mod 12, which the live row overwrites during the same line. As in the
releases, each pair is written in the first write slot it can reach, and at
S = 0 that is one cycle after the ascending read of the same word. Every word
of row r-6 is thus read before it is overwritten. This order holds only for
S <= 0, and together with the lower bound it fixes S = 0. The repeated reads
of words W/2-2 to W/2-5 at the right border come after those words have been
overwritten. Columns W..W+4 of slots 0 and 12 therefore repeat the slot's own
columns W-2..W-6, which a short delay of the slot's output holds.

The latency constant of the derivative is **D = 34 cycles**, measured by the
testbench as ``FIGURE latency_extra_cycles``. It is the sum below, with the
stage latencies of the RTL.

==========================================================================  ======
Stage                                                                       Cycles
==========================================================================  ======
Column reach (stream start, vertical window, horizontal window, window)     16
Start offset S of the line buffer controller                                0
Vertical resampler (LV)                                                     5
Horizontal resampler (LH)                                                   5
Demosaic (LD)                                                               7
Seam crossing, clamp and output register (LO)                               1
Total                                                                       34
==========================================================================  ======

The total leaves 2 cycles below the limit of 36.

The table below gives the macro operations of output row r at the shortest
line period L = W+16, counted from t0 = t_in(0, r+6). A macro cycle is the
cycle in which the macro's enable register is high, and the macro acts at the
edge that ends it.

==============================  ============================================================
Macro cycle                     Operation
==============================  ============================================================
t0-4, t0-2 .. t0+4              Read of words 4, 3, 2, 1 and 0 in every macro (left border)
t0+2j+5, j = 0..W/2-1           Write of pair j of row r+6 into macro (r+6) mod 12
t0+2w+4, w = 1..W/2-1           Read of word w in every macro
t0+W+4, t0+W+6 .. t0+W+10       Read of words W/2-2, W/2-3, W/2-4 and W/2-5 (right border)
t0+W+12                         First read of output row r+1
==============================  ============================================================

Reads take the even cycles from t0-4 to t0+W+10 and writes the odd cycles
from t0+5 to t0+W+3. At L = W+16 the reads of successive rows follow each
other without a gap. Slots 1 to 11 of row r leave from t0 to t0+W+15, so the
next row starts in the following cycle.

The first output row makes its first read at t_in(0, 6) - 4, in the line of
input row 5. Rows 0 to 5 are then stored in macros 0 to 5, and row 6 is live
in macro 6. Rows above 0 are read from their mirror rows 1 to 6, so at r = 0
slots 1 to 5 read macros 5 to 1, slot 6 reads macro 0, slots 7 to 11 read
macros 1 to 5, and slots 0 and 12 take row 6 from the input.

The six flush lines of section 12.3 carry output rows H-6 to H-1 with the same
reads and no writes. Macro (r+6) mod 12 then keeps row r-6, and slot 12 reads
the mirror row 2(H-1)-(r+6) from macro (2(H-1)-(r+6)) mod 12. The last column
of row H-1 leaves the controller at t_in(0, H-1) + 6L + W + 15, and
``frame_active`` falls at the end of that cycle.

12.5 Outline and floorplan
--------------------------

The outline follows the rule of section 9.1 from the first synthesized
netlist of the derivative, which has 50,218 cells, 10,499 of them registers.
Its cells cover 7,474 um2, and 8,239 um2 once each plain flop is counted as
the scan flop that replaces it. The twelve macros cover 12 x 20.33 um x
166.6 um = 40,644 um2, and about 15,350 taps add 448 um2. At 54% the core
therefore takes (8,239 + 40,644 + 448) / 0.54 = 91,355 um2, which at 3:2 with
the 2.7 um core margin gives a die of 376.9 by 251.3 um. Snapped to 911 rows
and whole sites, the core is 371.6 by 246.0 um and the die 377.1 by 251.4 um,
at 53.9% starting utilization.

The macro row holds twelve macro widths (244.0 um), six 12 um channels and
five 2 um joints, 326.0 um in all from the west end of the core. Release 1.3
keeps at least 20 um between the east end of the row and the always-on strip,
which would widen the die to 378.7 um and lower the utilization to 53.5%.
With twelve macros the area leaves 18.4 um there, so the derivative lowers
that floor to 15 um (``MACRO_POCKET``) and its outline follows the 54% rule.
The floorplan is then as the table below gives, with x and y in um.

======================  ===============  ==============  ==================================================
Area                    x                y               Content
======================  ===============  ==============  ==================================================
Macro row               2.7 to 328.7     82.0 to 248.6   Twelve macros in six facing pairs, flush with
                                                         the north edge, west macro of each pair MY
Channels                12 um each       82.0 to 248.6   Read, write and address buses, buffers only
Pocket                  328.7 to 346.0   82.0 to 248.6   Buffers only
Logic band              2.7 to 346.0     2.7 to 82.0     Pixel logic, 79.3 um high
Seam                    346.0 to 347.1   full height     No cells, rows cut
Always-on strip         347.1 to 377.1   full height     Register bank, output stage, clamps, synchronizers
======================  ===============  ==============  ==================================================

The band is 79.3 um high against 60 um in release 1.3, and the pocket 17.3 um
wide against 43 um. The address, enable and write pins of each macro lie in
the top 26 um of its pin edge, about 140 um above the band. Left open, the
pocket draws the registers of the six eastern macros to its top, level with
those pins and about 330 um of wire from the line buffer's issue registers,
so the pocket takes only buffers, like the channels (``POCKET_KEEPOUT``).
The address, enable and write registers of every macro then stand at its
channel mouth, with their wires to the pins up the channel. The read
registers of the outer pairs stand 18 to 40 um from their channels toward the
window, where the read path still keeps +344.7 ps (design review, T6).

Global placement packs the pixel logic to its density of 62% in the band
from about x = 140 um to the seam. The window of the line buffer lies under
the boundary of the third and fourth pairs (x of about 169 um), the middle
of the row, so the read buses of the outer pairs run up to about 140 um to
it. The vertical resampler follows east of it, the horizontal resampler
fills the band up to the seam, the demosaic stands below them in the south of
the band and the configuration shadow at the seam.

The pins stand on the edges of section 7.5. The pixel pins lie level with
the band, between y = 5.7 and 79.1 um in the LEF of the layout of record.
The scan ports are ``scan_in[23:0]`` and ``scan_out[23:0]``, so the north edge
carries 49 ports in the strip, at a pitch of about 0.57 um or 11 tracks of
M5.

The power grid is that of section 7.6. The bump array follows from the die as
section 9.2 describes. The always-on column stands 15 um from the east edge,
seven columns follow westward at 50 um, and four rows fit in the height. That
gives 32 bumps, 4 VDD over the strip and 14 VDD_PIX and 14 VSS over the pixel
region. On the layout of record the flow's drop run at the peak workload gives
1.13% on VDD, 1.50% on VDD_PIX and 1.61% on VSS (run r21), and sign-off on
the workload 0.56%, 1.27% and 1.26% (run r22), all within the aim of 1.8%.
These are estimates on the typical-only macro model.

12.6 Clock plan, spare cells and targets
----------------------------------------

The clock plan of section 11.2 is kept unchanged. The tree is built of LVT
buffers with a BUFx8 root beside the clock pins, the clock gates may be
copied down and the leaves aim at 54 ps at SS. Each of the twelve macro
clock pins hangs on its tree net through a BUFx4f tap and aims 20 ps ahead of
its registers, and axi_clk aims 25 ps after clk at FF. The layout of record
delivers it 32.2 ps after clk at FF (hand-off clock report). Hold is repaired
only at ends that miss the margin, beyond 15 ps before routing and in two
rounds aiming at 8 ps on the routed design, with 10 ps more at the macro clock
pins and 6 ps more at the input registers.

Unlike release 1.3, repair keeps every cell's threshold voltage and meets
timing by size, buffers and logic alone (``REPAIR_KEEP_VT``). With the
release's repair the first routed layout of the derivative held 21.9% SLVT,
and with the threshold voltages kept it held 6.7% (run r19).

Synthesis maps the derivative's logic for 720 ps, while the flow and sign-off
time it at 889 ps (``SYNTH_PERIOD_PS``). Mapped for 889 ps, the placed design
missed by up to 115 ps on the ripple adders of the demosaic and the
horizontal resampler, with 31 register paths beyond 5% of the period; mapped
for 720 ps, no register path missed by more than 44 ps but one behind a
string of repair inverters, for 53,299 cells (run r21). The layout of record
then holds 3.93% SLVT and 782 hold buffers. Its outline stays that of the
first synthesized netlist, as 911 core rows.

The spare cells are those of section 11.1, 36 cells a cluster, placed by the
same cover at 45 um after global placement. The taller band takes 24
clusters in the layout of record, 22 in the pixel region and 2 in the strip,
which is 864 cells, 1.45% of the 59,473 placed cells or 1.47% of the 58,609
cells other than spares (run r21).

A metal-only trial on a copy of the layout of record wired one spare BUFx4
of each domain into a net of its own domain (``spare_0_buf_1`` in the pixel
region, ``spare_22_buf_1`` in the strip) with no router violation, and the
copy passed sign-off's frozen check with the base layers kept (``make
t5-spare-trial``). On that copy the spare, chain and domain checks pass with
the trial's list and fail without it (``make t5-spare-trial-checks``).

Synthesis keeps each clamp of the output stage as one AND gate of its pixel
net and the clamp enable (``KEEP_CLAMP_NETS``), which keeps 67 nets:
``u_output.clamp_open``, the inverse of the clamp enable, and the outputs of
the 66 clamps (36 data bits, valid, sof, eol, busy, 6 events and 20 pixel
scan outputs). The layout of record holds the 66 clamps as 64 AND2x2 and 2
AND2x4 cells on VDD. The layout keeps the always-on cells that read the
pixel domain out of every repair, as in release 1.3, and the domain check
holds every layout of the derivative to the strict clamp rule of section
6.2.

The derivative has 24 scan chains: 20 pixel chains of 465 or 466 flops, three
axi_clk chains of 378 and one always-on clk chain of 52. The spare flops are
on no chain.

Sign-off puts the derivative's power at 56.16 mW on the workload at TT, 7.38
mW above release 1.3 (run r21 against run r17). The table below splits both
by part as sign-off reports them. The figures rest on the macro's
typical-only view and are estimates.

=========================  =============  ==============  ==========
Part                       Release 1.3    Derivative      Change
=========================  =============  ==============  ==========
Macros                     15.13 mW       18.12 mW        +2.99 mW
Registers                  16.28 mW       19.31 mW        +3.03 mW
Logic                      12.14 mW       12.49 mW        +0.35 mW
Clock network              5.23 mW        6.24 mW         +1.01 mW
Total                      48.78 mW       56.16 mW        +7.38 mW
=========================  =============  ==============  ==========

The two added macros take 1.5 mW each. The registers grow from 9,520 to
10,543 (11%), and their power by 19%. The rest comes from the 720 ps mapping
and the repair that follows it, which leave 1,293 flops at drive 2 to 4
against 241 after placement and 281 in release 1.3. In the flow's own
estimate these larger flops cost about 4% of the register power, roughly 0.8
mW at sign-off. The repair's power recovery on the routed design resized
about 9,400 cells and took setup below its 30 ps margin, so it was taken
back, and the layout of record keeps the larger flops. The clock network
grows with the tree, which has 368 buffers and 11 clock gates against 297 and
6 in release 1.3, for the 11% more registers and the two added macro clock
pins. Logic grows by 3%.

The targets are those of release 1.3 (section 11.3) with power and the clock
network held to the layout of record, as the table below gives.

=========================================  ======================  ====================================
Target                                     Limit                   Where it is checked
=========================================  ======================  ====================================
Setup slack at SS, sign-off                at least +20 ps         Goal of the sign-off configuration
Hold slack, sign-off                       at least +5 ps          Goal of the sign-off configuration
Hold buffers of the routed netlist         at most 1,200           ``make t5-check-clock-plan``
Mean clk register arrival, SS              at most 330 ps          ``make t5-check-clock-plan``
Spread of the clk registers, SS            within 40 ps            ``make t5-check-clock-plan``
Macro clock pin less the mean of its       within +-40 ps          ``make t5-check-clock-plan``
launching registers, SS
SLVT share of cells                        at most 12%             ``make t5-check-clock-plan``
Clock buffers, inverters and gates         all LVT                 ``make t5-check-clock-plan``
Spare cells                                1 to 2%, both           ``make t5-check-spares``
                                           domains, 50 um
Scan chains                                at most 500 flops,      ``make t5-check-floorplan``
                                           one domain and clock
Power on the workload, TT                  at most 56.163 mW       Goal of the sign-off configuration
Clock network power on the workload, TT    at most 6.238 mW        Goal of the sign-off configuration
Static drop at the peak workload           at most 2.4%            Sign-off limit
=========================================  ======================  ====================================

12.7 RTL freeze
---------------

The derivative's RTL is frozen at commit c7381af, the last change of
``t5/rtl.patch``. At that RTL the testbench passes every run at five taps with
100% of lines and 99.69% of branches, catches 27 of 30 mutants and 19 of 20 in
control logic (the four survivors are argued in the *Binned demosaic design
review*, section 8), and the first full pass of the layout ended in SIGNOFF
PASS (run r19). The layout of record maps the same RTL for 720 ps and passed
sign-off again (run r21). A later change to ``t5/rtl.patch`` needs a reason from a
report, a review or a failing test, and is recorded in the run records. The
derivative's outline is 377.1 by 251.4 um, 94,782 um2 of die, from its first
synthesized netlist.

12.8 Macro write data and clock gates
-------------------------------------

Two behaviours of the derivative show at no output port. The write-data pins
of a line memory change only at a rising edge of clk after which that macro
writes (``ce_in`` and ``we_in`` high), or at the edge at which the line
buffer's reset takes effect during a write, after which the macro is idle
(``ce_in`` and ``we_in`` low). They hold through every read.

With ``scan_en`` low, a pixel clock gate whose enable is low at a rising edge
of clk passes no edge to its unit.

13 Release 1.4
==============

Release 1.4 corrects defect K2 of releases 1.0 to 1.3 (*Binned demosaic design
review*, section 9) on the routed layout of release 1.3, by a change of metal
and vias alone. It keeps the cells, placement, ports, pins, outline, clock
tree and upper metal of release 1.3. Release 1.5 (section 14) replaces it as
the 1.125 GHz four-tap layout. Its settings are ``flow/grade_1125_eco.mk`` and
its stage ``metal_eco.mk``, which stay in the tree outside the build and CI
and run at commit 8b6caa2 (``make r14-TARGET``), from release 1.3's routed
database as ``make`` rebuilds it. The sections before section 12 hold for it except where
this section says otherwise.

13.1 Defect and RTL change
--------------------------

The line buffer controller counts the macro reads of each row against
``read_total``, which it loads at every clk edge from the frame width W in the
shadow. Releases 1.0 to 1.3 load ``{1'b0, W[11:1]} + 8``. At W = 4,096 only
bit 12 is set, so a row gets 8 reads instead of 2,056, and the output of the
frame is wrong. Every legal width below 4,096 has bit 12 at 0 and is not
affected. Release 1.4 loads ``W[12:1] + 8``. The change is ``r14/rtl.patch``,
applied after the patches of release 1.1 (``eco/``), so the locked RTL and the
release 1.1 patches stay as they are. The model's output at W = 4,096 follows
the algorithm of section 2 and needs no patch (run r25).

13.2 Version
------------

Release 1.4 reads INFO.VERSION 0x0003, and INFO reads 0x00030A04, so a
driver can tell it from the releases before it. The versions of every
release are given in section 14.3.

13.3 Gate-level change
----------------------

The change is made on release 1.3's routed netlist, whose names are used
below, and is listed in ``flow/grade_1125_eco.edits``. Two spares are used,
one in each domain, each in the cluster nearest to the register that it
feeds. The distances are between cell centres, in um, against the 50 um reach
of a cluster (section 11.1).

================================  ==========  ====  ===============================  ===========================================  ========
Spare                             Cluster     Pin   Net                              Cell at the other end                        Distance
================================  ==========  ====  ===============================  ===========================================  ========
``spare_11_xnor2_1`` (XNOR2x2)    11, PD_PIX  A     ``u_pixel._13966_``              ``u_pixel._54857_`` (AND3x1), driver         23.8
                                              B     ``u_pixel._00013_``              shadow ``configuration_out[12]``, QN         20.6
                                              Y     ``eco_read_total_11`` (new)      ``u_pixel.u_line_buffer.read_total[11]``, D  31.8
``spare_20_ao21_1`` (AO21x1)      20, strip   A1    ``net6838``                      ``rebuffer6948`` (INVx1), driver             36.0
                                              A2    ``_2198_``                       ``_5626_`` (INVxp33), driver                 25.0
                                              B     ``_3640_``                       ``_7094_`` (AO32x1), driver                  36.9
                                              Y     ``eco_info_version_0`` (new)     ``u_registers.axi_rdata[16]``, D             38.5
================================  ==========  ====  ===============================  ===========================================  ========

Each spare input leaves its tie net (``spare_11_low_4``, ``spare_11_high_1``,
``spare_20_low_0`` for A1 and A2, ``spare_20_low_1``). The D pins of
``read_total[11]`` and ``axi_rdata[16]`` leave their nets. ``_13966_`` also
feeds ``u_pixel._54858_`` and ``u_pixel._54899_``, so only the D pin moves
and those loads keep the old value. ``_3640_`` keeps its driver and feeds
the AO21 alone. No chain, clock net or other pin changes.

The register ``read_total[11]`` is bit 11 of the sum. In the sum
``{0, W[11:1]} + 8`` and in ``W[12:1] + 8`` the operands agree in bits 0 to
10, so bits 0 to 10 of the two sums are equal, and so are the carries into
bit 11, which is the AND of W[11:4] (c11). Bit 11 is c11 in the old sum and
W[12] XOR c11 in the new. Net ``_13966_`` carries c11 (the AND3 of W[11],
W[10] and a term that is the AND of W[9:4]), and the shadow flop of W[12] drives
``_00013_`` with its complement from QN, so the XNOR gives W[12] XOR c11.
This holds for each of the 8,192 values of the 13-bit register, odd and
out-of-range widths included, since no term depends on legality. The 12-bit
register wraps in both designs alike.

``axi_rdata[16]`` loads ``read_value[16]`` when ``read_ready`` is high and
holds otherwise. Its old data input ``_3640_`` is the AO32 of ``read_ready``
with ``read_value[16]`` and of its inverse with the register's own output.
``net6838`` is ``read_ready`` (the flop's QN through three inverters), and
``_2198_`` is the decode of word 6 (INFO) from ``read_address[9:0]``, which
also feeds the other INFO terms of the read data. The new data input is
``_3640_ OR (read_ready AND INFO)``, which equals the old one except when
INFO is read, where it loads 1. Bit 16 of every other word is unchanged, and
the other bits of INFO keep their values, so INFO reads 0x00030A04.

13.4 Masks
----------

Every changed layer is a mask. The metal-only trial (``make
g1125-spare-trial``) wired two spare buffers and let the router route the six
touched nets anew. It changed Metal1 to Metal5 and Via1 to Via4, nine masks.
A first form of this change built the same way changed Metal4 to Metal7 and
Via3 to Via6 besides the lower layers, and 15 nets (run r25). The router
alone cannot hold masks: a net whose pins change is routed anew on every
layer that it used, up to Metal7 for ``u_pixel._00013_``, and the router moves
the wires of other nets to make way, a scan enable net and a clock net among
them, even where they are marked dont_touch.

The change is therefore made in three steps (``metal_eco.mk``).

1. In a scratch copy of release 1.3's database, the edits are applied and
   every wire within 15 um of a new route becomes an obstruction of its own
   shape, so the router can neither use nor move it. Each spare input that
   joins a net is routed to the nearest pin of that net, and each new net is
   routed whole, on Metal2 and Metal3 with their landings
   (``flow/metal_eco_route.tcl``).
2. The wiring of each touched net is written: release 1.3's wires, less the
   via that reached a pin leaving the net, plus the new routes
   (``flow/metal_eco_splice.py``). A cut removes the lowest via on the pin
   (Via1 on a Metal1 pin, Via2 on the Metal2 pin of a flop's D) and leaves
   the rest of that branch as wire that ends open, connected to its driver.
3. Release 1.3's database takes the edits again and that wiring, the
   router's checker counts the violations of the whole layout, and the
   flow's final steps extract and stream it (``flow/metal_eco_apply.tcl``).

The change touches Via1, Metal2, Via2 and Metal3, four masks, and places via
landings on Metal1 within the pins, which leave the merged Metal1 of the GDS
as it was (run r25). Metal4 to Metal9 and Via3 to Via8 are held, and the
sign-off configuration lists those twelve layers as frozen. Metal1 stays off
that list, because its check compares the routed shapes, landings included. The cut branches
leave 30 open wire ends, which the router's own checker marks and which no
rule of the kit or of sign-off's routing check forbids. They load their
drivers as before the change.

13.5 Timing, scan and test
--------------------------

The change adds three paths and lengthens two, each through one pin of a
spare. The table gives the worst slack through each pin in func mode, from
the flow's own timing of the changed layout on its extracted wires without
derates (``make r14-metal-eco-paths``, run r25). Every one stays far from the
targets, because the XNOR's inputs come from the shadow and the AO21 runs on
axi_clk.

==============================================================  ==========  ==========
Path, through                                                   SS setup    FF hold
==============================================================  ==========  ==========
Shadow W[12] to ``read_total[11]``, XNOR B (added)              +611.1 ps   +44.1 ps
Shadow W[11:4] to ``read_total[11]``, XNOR A (lengthened)       +328.8 ps   +60.3 ps
``read_ready`` to ``axi_rdata[16]``, AO21 A1 (added)            +1430.3 ps  +123.4 ps
``read_address`` to ``axi_rdata[16]``, AO21 A2 (added)          +1201.9 ps  +136.2 ps
Read data of bit 16 to ``axi_rdata[16]``, AO21 B (lengthened)   +1125.2 ps  +80.0 ps
==============================================================  ==========  ==========

No scan chain changes: both spares are combinational, and ``read_total[11]``
and ``axi_rdata[16]`` keep their scan inputs and places on their chains. The
new gates lie in the capture cones of those two flops, so their stuck-at
faults are observable in capture. The block has no pattern generation, so no
coverage figure is given. The XNOR sits in PD_PIX and reads only PD_PIX nets.
The AO21 sits in the strip and reads only always-on nets of the register
bank, so it needs no clamp, and the strict clamp rule holds.

13.6 Targets
------------

The targets of release 1.3 hold for release 1.4, with those of the change
below. The sign-off configuration is ``signoff/binned_demosaic_1125_eco.toml``.

=========================================  ======================  ====================================
Target                                     Limit                   Where
=========================================  ======================  ====================================
Setup slack at SS                          at least +20 ps         Goal of the sign-off configuration
Hold slack                                 at least +5 ps          Goal of the sign-off configuration
Clock network power, TT, workload          at most 5.5 mW          Goal of the sign-off configuration
Power at TT on the workload                at most 49.27 mW        Goal of the sign-off configuration
Static drop, each rail                     at most 2.4%            Sign-off limit
Cells added, removed, resized or moved     none                    Goals, sign-off's frozen figures
Nets rerouted                              at most 11              Goal, sign-off's frozen figure
Layers held                                Metal4 to Metal9,       Sign-off's frozen layers
                                           Via3 to Via8
Spares in use                              listed in               Spare, chain and domain checks,
                                           ``USED_SPARES``         each failing without the list
=========================================  ======================  ====================================


14 Releases 1.5 and 2.1
=======================

Releases 1.5 and 2.1 are the four-tap and five-tap 1.125 GHz layouts of
record. Each mends two defects of the RTL of the release before it (release
1.4 and release 2.0) and is laid out afresh with that release's settings, in
its own build folder: release 1.5 from ``flow/grade_r15.mk`` (``make
r15-TARGET``), which takes every setting of release 1.3, and release 2.1 from
``flow/grade_t21.mk`` (``make t21-TARGET``), which takes every setting of
release 2.0 but the copies of the clock gates (section 14.5). The RTL changes are ``r15/rtl.patch``, applied after the patches
of releases 1.1 and 1.4 (``eco/``, ``r14/``), and ``t21/rtl.patch``, applied
after those of the derivative (``t5/``). The sections before this one hold
for them except where this section says otherwise. Both are signed off with
their workload's power taken over a peak window (section 14.4).

Release 1.4's metal-only stage (``metal_eco.mk``, ``release14.mk`` and the
``flow/metal_eco_*`` scripts and settings) stays in the tree but is outside
the build and CI from release 1.5 on. It runs at commit 8b6caa2 (``make
r14-TARGET``).

14.1 Pixels of a dropped frame
------------------------------

The resamplers and the demosaic read their kernels, offsets and shifts from
the shadow, which loads the committed set at every accepted frame start. The
line buffer ends the column stream of a dropped frame at the drop, but the
columns already in the three stages take up to LV + LH + LD = 17 cycles to
leave. In releases 1.0 to 1.4 and 2.0 a frame start accepted in that time
loads the new set under them, so those pixels leave computed with the next
frame's configuration (defect K3, *Binned demosaic design review*, section
9).

In releases 1.5 and 2.1 a frame start accepted while ``busy_state`` is set
loads a counter with the latency constant D (31 cycles, 34 in release 2.1),
and ``pixel_valid`` leaves ``u_pixel`` low until it has run out. D bounds the
17 cycles in both builds, and the next frame's first pixel leaves TAPS+1
line periods after its start, at least 160 cycles, so no pixel that the
interface requires is held back. With the vertical blanking of the
*Binned demosaic interface*, section 2.1, ``busy_state`` is low at every
legal frame start, so legal streams are unaffected. A stream with less
blanking than that, whose next frame start comes after the flush of the
previous frame but before its last pixels have left, loses those pixels,
at most 17 (finding U1 of the review).

14.2 AXI outputs in reset
-------------------------

The register bank takes ``axi_rst_n`` synchronously from the second plain
flop behind its synchronizer, two axi_clk edges after the assertion (section
5.1). In releases 1.0 to 1.4 and 2.0 AWREADY, WREADY, ARREADY, BVALID and
RVALID are the bank's own flops, so BVALID and RVALID held by a master stay
high at the first two axi_clk edges after the fall, and a READY can rise
there and take a transfer that the reset then drops (defect K4).

In releases 1.5 and 2.1 ``reset_synchronizer`` also puts out the inverse of
its second synchronizing flop, which ``axi_rst_n`` clears at once. The bank
ANDs its five READY and VALID outputs and its write strobes with it, so the
outputs fall with the reset pin and no write is made in the two edges, while
every flop of the bank keeps its synchronous reset and takes it at one edge.
The new path runs from an axi_clk flop to the AXI output ports and the write
strobes, within the port budgets of section 4.2. Its assertion through the
flop's clear pin is asynchronous, like every asynchronous reset, and the
sign-off command's reset-crossing check passes it.

14.3 Version and clamps
-----------------------

Both releases read INFO.VERSION 0x0004, so INFO reads 0x00040A04 in release
1.5 and 0x00040C05 in release 2.1. The design versions are given below.

========================  =========  ====  ==========  ====================  ====================
Release                   VERSION    TAPS  INFO        Rows of 4,096 pixels  Defects K3 and K4
========================  =========  ====  ==========  ====================  ====================
1.0                       0x0001     4     0x00010A04  Wrong (K2)            Present
1.1, 1.2, 1.3             0x0002     4     0x00020A04  Wrong (K2)            Present
2.0 (derivative)          0x0002     5     0x00020C05  Correct               Present
1.4                       0x0003     4     0x00030A04  Correct               Present
1.5                       0x0004     4     0x00040A04  Correct               Mended
2.1                       0x0004     5     0x00040C05  Correct               Mended
========================  =========  ====  ==========  ====================  ====================

Synthesis of the mended five-tap RTL read one pixel net through an always-on
inverter ahead of a NOR clamp, though the clamp nets were kept, because a
kept net's reader may still invert it. Release 2.1 therefore writes its 66
clamps in ``isolation_clamp``, a module that synthesis keeps apart, so the
only gate that reads each pixel net is the AND clamp itself, and
``check-clamp-cells`` counts 66 AND clamps of 66 readers.

14.4 Peak workload, power and drop
----------------------------------

The workload of both releases plays, after its programming and power-up,
one frame of 256 x 100 pixels at L = 272 of a texture that toggles every
tap, with kernels that have no zero coefficient. It prints ``FIGURE
peak_first_ns`` and ``FIGURE peak_last_ns`` at the clk edges that sample the
frame's first and last input pixels, and sign-off takes power and static
drop over that window (``[power]`` of the sign-off configurations). A pixel
is on the input in 94.17% of the window's cycles, above the 88.5% of a
3840 x 2160 stream at 120 frames/s, so the window is the peak workload of
section 9.4.

The peak window has no earlier budget, so the power goals hold each layout
to its own figures on it. The layout that each release replaces was run
through the same window of the release's own workload (``make
r15-peak-reference`` and ``t21-peak-reference``, which run the release's
sign-off configuration on that layout's netlist, parasitics and GDS). For
release 1.5 that layout is release 1.3, whose cells and power release 1.4
keeps. The table gives both (run r27). The figures rest on the typical-only
macro model and are estimates.

==============================  ===========  ===========  ===========  ===========
Figure at TT, peak window       Release 1.3  Release 1.5  Release 2.0  Release 2.1
==============================  ===========  ===========  ===========  ===========
Power                           55.57 mW     56.04 mW     64.42 mW     66.60 mW
Clock network                   5.47 mW      5.64 mW      6.51 mW      6.21 mW
Registers, sequential power     18.73 mW     18.99 mW     22.56 mW     23.70 mW
Static drop, VDD                not run      0.39%        not run      0.82%
Static drop, VDD_PIX            not run      1.33%        not run      1.69%
Static drop, VSS                not run      1.25%        not run      1.59%
==============================  ===========  ===========  ===========  ===========

Release 1.5 takes 0.8% more than release 1.3, most of it in its clock
network, whose tree has 261 buffers against 230. Release 2.1 takes 3.4% more
than release 2.0, in its registers and logic, while its clock network, built
without gate copies, takes 0.29 mW less. Every rail stays within 2.4% from
its own bumps.

14.5 Targets
------------

The targets of release 1.3 (section 11.3) hold for release 1.5, and those of
the derivative (section 12.6) for release 2.1, with the power goals of
section 14.4 in place of those on the whole workload. The sign-off
configurations are ``signoff/binned_demosaic_r15.toml`` and
``signoff/binned_demosaic_t21.toml``.

=========================================  ==========================  ==========================
Target                                     Release 1.5                 Release 2.1
=========================================  ==========================  ==========================
Setup slack at SS (goal)                   at least +20 ps             at least +20 ps
Hold slack (goal)                          at least +5 ps              at least +5 ps
Power, TT, peak window (goal)              at most 56.04 mW            at most 66.60 mW
Clock network, TT, peak window (goal)      at most 5.64 mW             at most 6.22 mW
Static drop, each rail, peak window        at most 2.4%                at most 2.4%
Clock plan (``plan.mk``)                   section 11.3                section 12.6
Spare cells                                section 11.1                section 12.6
Clamps                                     strict domain rule          66 AND clamps
=========================================  ==========================  ==========================

Each layout misses part of its clock plan, and its sign-off runs the plan
check with those misses listed (``PLAN_MISSES``), so that any other miss
stops it (``check-clock-plan-misses``, whose broken lists must fail). The
repair behind the tree and the tree builder move these figures with small
changes of the netlist (section 11, run r15), and the trials below were made
on the mended RTL (run r27).

=========================  ====================  ======================  ======================
Layout                     Clock plan            SLVT, hold buffers      Setup, power (peak)
=========================  ====================  ======================  ======================
Release 1.5                spread 42.9 ps over   12.03% over 12%, 767    +44.0 ps, 56.04 mW
(release 1.3's repair)     40 ps, mean 318.2 ps
Repair keeping every Vt    spread 43.7 ps        4.28%, 702              +58.2 ps, 58.34 mW
Tree bound to 30 ps        mean 372.2 ps, two    13.83%, 929             not timed
                           macros over 40 ps
Release 2.1 (no gate       macros 4 and 5 lead   3.82%, 612              +44.0 ps, 66.60 mW
copies)                    by 51.8 and 54.0 ps
Release 2.1's RTL with     mean 361.6 ps, four   4.11%, 539              not signed off
copies, as release 2.0     macros 43 to 72 ps
=========================  ====================  ======================  ======================

Release 1.5 keeps release 1.3's repair: the repair that keeps every cell's
threshold voltage met the SLVT target but took power on the peak window 5%
over release 1.3's and hold to +4.96 ps, under its goal. Release 2.1 builds
its tree without copies of the clock gates, since with copies the builder put
11 copies of the demosaic gate at the bottom of the tree and every clk
register came late to match them. Its macros 4 and 5 aim at the mean of all
clk registers, as every macro does (section 11.2), while the registers that
launch into them come later than that mean.
