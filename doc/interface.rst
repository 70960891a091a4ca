=========================
Binned demosaic interface
=========================

1 Ports
=======

The block takes a binned Bayer stream of one 12-bit pixel a cycle on ``clk``,
returns one 36-bit RGB pixel a cycle, and is configured over AXI4-Lite on
``axi_clk``. All ports are listed below.

===================  ===  =====  ========  ===============================  ===============================================
Name                 Dir  Width  Clock     Reset value or behaviour         Description
===================  ===  =====  ========  ===============================  ===============================================
``clk``              in   1                                                 Core clock, 889 ps, 800 ps in the 1250 grade
``axi_clk``          in   1                                                 Register clock, ``clk`` divided by 2, in phase
``rst_n``            in   1      async     Active low                       Core reset (always-on clk logic and pixel
                                                                            domain)
``axi_rst_n``        in   1      async     Active low                       Register bank and committed set reset
``pix_in_valid``     in   1      clk       Ignored in pixel reset           Pixel on ``pix_in_data``
``pix_in_sof``       in   1      clk       Ignored in pixel reset           First pixel of a frame
``pix_in_eol``       in   1      clk       Ignored in pixel reset           Last pixel of a line
``pix_in_data``      in   12     clk                                        Binned pixel, unsigned
``pix_out_valid``    out  1      clk       0 in reset and isolation         RGB pixel on ``pix_out_data``
``pix_out_sof``      out  1      clk       0 in reset and isolation         Output pixel (0, 0)
``pix_out_eol``      out  1      clk       0 in reset and isolation         Last pixel of an output line
``pix_out_data``     out  36     clk       0 whenever ``pix_out_valid``     R in 35:24, G in 23:12, B in 11:0
                                           is 0
``axi_awvalid``      in   1      axi_clk                                    Write address valid
``axi_awready``      out  1      axi_clk   0 in bank reset                  Write address ready
``axi_awaddr``       in   12     axi_clk                                    Write byte address
``axi_wvalid``       in   1      axi_clk                                    Write data valid
``axi_wready``       out  1      axi_clk   0 in bank reset                  Write data ready
``axi_wdata``        in   32     axi_clk                                    Write data
``axi_wstrb``        in   4      axi_clk                                    Byte strobes
``axi_bvalid``       out  1      axi_clk   0 in bank reset                  Write response valid
``axi_bready``       in   1      axi_clk                                    Write response ready
``axi_bresp``        out  2      axi_clk   Always 00                        OKAY
``axi_arvalid``      in   1      axi_clk                                    Read address valid
``axi_arready``      out  1      axi_clk   0 in bank reset                  Read address ready
``axi_araddr``       in   12     axi_clk                                    Read byte address
``axi_rvalid``       out  1      axi_clk   0 in bank reset                  Read data valid
``axi_rready``       in   1      axi_clk                                    Read data ready
``axi_rdata``        out  32     axi_clk   Defined only with RVALID         Read data
``axi_rresp``        out  2      axi_clk   Always 00                        OKAY
``pwr_iso_en``       in   1      clk                                        Isolation enable, closes the clamps at once
``pwr_pix_rst_n``    in   1      clk       Active low, synchronous          Pixel domain reset
``pwr_pix_busy``     out  1      clk       0 in core reset, pixel reset     A frame is in the pipe
                                           and isolation
``scan_en``          in   1      shift     Held 0 outside scan shift        Scan shift enable, clock gate test enable
``scan_in``          in   21     shift                                      Chains 0..16 pixel, 17..19 register bank,
                                                                            20 always-on clk logic
``scan_out``         out  21     shift     Chains 0..16 read 0 while the    Chain outputs
                                           clamps are closed
===================  ===  =====  ========  ===============================  ===============================================

The minimum length of each reset and the effect of a reset of one domain alone
are given in the *Binned demosaic specification*, sections 5.2 and 5.3. No
port accepts a transfer while the logic behind it is in reset. The scan chains
and the timing of the shift mode are given in the same document, sections 4.3
and 8.

2 Pixel stream
==============

2.1 Input
---------

A pixel is taken in every cycle in which ``pix_in_valid`` is high.
``pix_in_sof`` and ``pix_in_eol`` are sampled only with ``pix_in_valid``. A
legal stream follows the rules below, where W and H are the committed
GEOMETRY.WIDTH and GEOMETRY.HEIGHT.

=======================  ==========================================================
Item                     Rule
=======================  ==========================================================
Width W                  Even, 16 to 4096
Height H                 11 to 4096
Line                     ``pix_in_valid`` high for exactly W consecutive cycles,
                         ``pix_in_eol`` on the last pixel
Frame start              ``pix_in_sof`` on the first pixel of row 0 only
Line period L            First pixel to the next first pixel, constant within a
                         frame, W+16 <= L <= 65535
Vertical blanking        Next ``pix_in_sof`` at least 7L after the first pixel
                         of row H-1 (six blank line periods)
=======================  ==========================================================

Releases 1.0 to 1.3 accept W = 4096 but process such a frame wrongly: their
line buffer controller issues only 8 reads a row at that width, so the output
is not the one that section 2.4 gives. Every width up to 4094 is processed
correctly. Releases 1.4 and 1.5 and the five-tap releases (section 6)
process W = 4096 correctly.

A frame start is accepted when ENABLE is 1 and the committed geometry is legal.
The check reads the committed geometry in the clk cycle after the edge that
samples ``pix_in_sof``. While ENABLE is 0 the ``pix_in_sof`` flag is ignored
and the pixel is taken as an ordinary pixel. Outside a frame and in the flush
it is then ignored without an error, so a frame in its flush still completes.
While rows are still due it is checked against the line rules of the open
frame, and can drop that frame with LINE_LENGTH or LINE_PERIOD.

2.2 Stream errors
-----------------

A stream that breaks a rule sets a sticky bit in STATUS, as listed below. One
frame can set several bits.

===  ===============  ======================================================  ==============================================
Bit  Name             Condition                                               Action
===  ===============  ======================================================  ==============================================
0    ``SOF_EARLY``    ``pix_in_sof`` with ENABLE 1 while a frame is open      The open frame is dropped at once. The new
                      (rows still due) or in its flush                        frame is accepted if its geometry is legal.
1    ``LINE_LENGTH``  ``pix_in_valid`` falls before ``pix_in_eol``,           The frame is dropped, and the block waits for
                      ``pix_in_eol`` at a count other than W, or more than    the next ``pix_in_sof``.
                      W pixels
2    ``LINE_PERIOD``  A line starts at a time other than L after the          The frame is dropped. An overdue line is found
                      previous line start, L < W+16, no row 1 within 65535    L cycles after the previous line start at the
                      cycles of row 0, or a line is overdue (no first pixel   latest, so a sensor that stops ends the frame
                      exactly L cycles after the previous line start)         then.
3    ``STRAY``        ``pix_in_valid`` without ``pix_in_sof`` while no        The pixel is ignored.
                      frame is open for input
4    ``CONFIG``       ``pix_in_sof`` with ENABLE 1 while the committed        The frame is not accepted.
                      geometry is illegal (W odd, W < 16, W > 4096,
                      H < 11 or H > 4096)
===  ===============  ======================================================  ==============================================

A pixel raises at most one of SOF_EARLY, LINE_LENGTH and LINE_PERIOD for one
frame. A ``pix_in_sof`` with ENABLE 1 is checked only as a frame start, never
against the line rules of the open frame, and a line that starts at a time
other than L raises LINE_PERIOD alone, even with ``pix_in_eol``. A frame is in
its flush until the last column of its last flush line has left the line
buffer (*Binned demosaic specification*, section 3.5).

L is measured between the first pixels of rows 0 and 1. No frame is open for
input while the block is idle, after row H-1, after a frame has been dropped
and after a frame start that was ignored or not accepted. Note that a sensor
that keeps streaming while ENABLE is 0 therefore sets STRAY, and so does the
rest of a dropped frame. A frame start during an open frame with illegal
committed geometry sets SOF_EARLY and CONFIG, and drops the open frame without
accepting the new one.

2.3 Dropped frames
------------------

No further output pixels of a dropped frame are started. Pixels already in the
pipe may still appear, each correct for its position and at its time, so the
last output line of a dropped frame can end without ``pix_out_eol``. Once a
new frame is accepted at E, none of them appears after the second clk edge
after E. Releases 1.0 to 1.4 and 2.0 instead let them appear, computed with
the new frame's configuration (defect K3 of the *Binned demosaic design
review*, section 9). The same holds for the last pixels of a frame that is
not dropped when the next ``pix_in_sof`` comes with less vertical blanking
than section 2.1 requires but after the flush, which is accepted without an
error: the pixels still in the pipe at E, at most 17, do not appear.
``pwr_pix_busy`` falls at the 66th clk edge after X (section 3.5), or after E
for a SOF_EARLY that accepts no new frame, unless a new frame was accepted.
The next accepted frame starts afresh.

2.4 Output timing
-----------------

Let t_in(c, y) be the cycle in which input pixel (c, y) is on the port. Rows
y > H-1 are virtual flush lines at t_in(0, H-1) + (y-H+1)L + c. Output pixel
(c, r) of a frame that is not dropped is on ``pix_out`` exactly at::

    t_out(c, r) = t_in(c, r + 5) + D

where D is the latency constant of the *Binned demosaic specification*,
section 3.3. Each frame has H output rows of W consecutive pixels, L cycles
apart. ``pix_out_sof`` is high with pixel (0, 0) and ``pix_out_eol`` with
pixel (W-1, r) of every row. There is no end-of-frame flag. ``pix_out_valid``
is low in every other cycle, and ``pix_out_data`` is 0 whenever
``pix_out_valid`` is 0. The pixel values follow the *Binned demosaic
specification*, section 2, with the configuration that the frame took at its
start.

3 Register bank
===============

3.1 Transfers
-------------

The bank is an AXI4-Lite slave on ``axi_clk`` with a 12-bit byte address and
32-bit data, without PROT. It follows the rules below.

- AWREADY and WREADY are registered and are raised together for one cycle,
  after AWVALID and WVALID have both been seen high while no write response is
  outstanding. The write takes effect at the handshake edge. BVALID rises in
  the cycle after the handshake and is held until BREADY.
- ARREADY is registered and is raised for one cycle after ARVALID has been
  seen high while no read data is outstanding. RVALID rises in the cycle after
  the handshake and is held until RREADY. RDATA is the register value at the
  handshake edge, before any write at that edge.
- A response counts as outstanding at the edge at which it is taken, so
  AWREADY and WREADY (ARREADY) rise at the earliest at the next axi_clk edge.
- BRESP and RRESP are always OKAY.
- Address bits 1:0 are ignored.
- WSTRB is honoured per byte. A byte whose strobe is low keeps its value.
- Unmapped addresses read 0, and writes to them are ignored. Reserved bits
  read 0. Read-only fields ignore writes.
- From the fall of ``axi_rst_n`` until the bank leaves reset, every READY and
  VALID output is low, and a write whose handshake would fall in that time is
  not made. The outputs follow the fall after a propagation delay, not at an
  axi_clk edge. In releases 1.0 to 1.4 and 2.0 they follow the bank's own
  reset, which takes effect at the third axi_clk edge after the fall, so
  BVALID and RVALID can stay high at two edges and a READY can rise at them
  (defect K4).

3.2 Register map
----------------

The registers are listed below. The configuration registers are those at
0x00C to 0x2FF. INFO and FRAMES are read-only and are not part of the
configuration. Release 1.0 (VERSION 0x0001) has no FRAMES register, and 0x01C
reads 0 there. The 1250 grade of release 1.2 and release 1.3 are layouts of
the release 1.1 RTL and read VERSION 0x0002 like release 1.1. Release 1.4
reads VERSION 0x0003 (INFO 0x00030A04), and release 1.5 reads VERSION 0x0004
(INFO 0x00040A04). They are the four-tap releases that process rows of 4,096
pixels correctly, and release 1.5 alone has the mends of sections 2.3 and
3.1.

==============================  =================  ======  ===========  ==========================================
Address                         Name               Access  Reset        Description
==============================  =================  ======  ===========  ==========================================
0x000                           CONTROL            RW      0x00000000   Pipe enable
0x004                           COMMIT             W, R    0x00000000   Commit the configuration, PENDING
0x008                           STATUS             W1C, R  0x00000000   Stream errors, busy, isolation
0x00C                           GEOMETRY           RW      0x08700F00   Frame width and height
0x010                           CFA                RW      0x00000000   Bayer phase
0x014                           STEER              RW      0x00000404   Steering shifts
0x018                           INFO               R       0x00020A04   Build parameters (1.4: 0x00030A04,
                                                                        1.5: 0x00040A04)
0x01C                           FRAMES             R       0x00000000   Accepted and dropped frame counts
0x020 + 4p                      OFFSET_p           RW      0x00000000   Plane offsets, p = 0 R, 1 Gr, 2 Gb, 3 B
0x100 + 0x20*(2p+s) + 4i        VKERNEL_p_s_i      RW      See 3.3      Vertical coefficient, s = 0 up, 1 down,
                                                                        i = 0..TAPS-1
0x200 + 0x20*p + 4i             HKERNEL_p_i        RW      See 3.3      Horizontal coefficient, i = 0..TAPS-1
==============================  =================  ======  ===========  ==========================================

At TAPS = 4 the vertical coefficients occupy 0x100 to 0x1EC and the horizontal
coefficients 0x200 to 0x26C, each block of 0x20 holding four words followed by
four unmapped ones.

3.3 Fields
----------

The fields of each register are given below. Bits not listed are reserved.

==========  =======  =============  ======  =======  =================================================
Register    Bits     Field          Access  Reset    Meaning
==========  =======  =============  ======  =======  =================================================
CONTROL     0        ENABLE         RW      0        Pipe enable, sampled at every ``pix_in_sof``
                                                     without commit
COMMIT      0        COMMIT         W       0        Writing 1 copies every configuration register
                                                     into the committed set and sets PENDING
COMMIT      0        PENDING        R       0        The committed set has not yet been taken by an
                                                     accepted frame start
STATUS      0        SOF_EARLY      W1C     0        Sticky, section 2.2
STATUS      1        LINE_LENGTH    W1C     0        Sticky, section 2.2
STATUS      2        LINE_PERIOD    W1C     0        Sticky, section 2.2
STATUS      3        STRAY          W1C     0        Sticky, section 2.2
STATUS      4        CONFIG         W1C     0        Sticky, section 2.2
STATUS      8        BUSY           R       0        ``pwr_pix_busy``
STATUS      9        ISOLATED       R       1        The clamps are closed, one clk cycle late
GEOMETRY    12:0     WIDTH          RW      3840     Frame width W
GEOMETRY    28:16    HEIGHT         RW      2160     Frame height H
CFA         0        CFA_X          RW      0        Column phase of the colour filter array
CFA         1        CFA_Y          RW      0        Row phase of the colour filter array
STEER       3:0      V_SHIFT        RW      4        Steering shift SV of the vertical resampler
STEER       11:8     H_SHIFT        RW      4        Steering shift SH of the horizontal resampler
INFO        3:0      TAPS           R       4        Resampler taps in each direction
INFO        11:8     LINE_MEMORIES  R       10       Line buffer macros
INFO        31:16    VERSION        R       0x0002   Design version, 0x0003 in release 1.4,
                                                     0x0004 in release 1.5
FRAMES      15:0     ACCEPTED       R       0        Frame starts accepted, section 3.5
FRAMES      31:16    DROPPED        R       0        Accepted frames dropped by a stream error,
                                                     section 3.5
OFFSET_p    7:0      VERTICAL       RW      0        FV[p], signed, 1/256 of the same-colour pitch
OFFSET_p    15:8     HORIZONTAL     RW      0        FH[p], signed, 1/256 of the same-colour pitch
VKERNEL     9:0      COEFFICIENT    RW      256, 0   KV[p][s][i], signed, read back without sign
                                                     extension
HKERNEL     9:0      COEFFICIENT    RW      256, 0   KH[p][i], signed, read back without sign
                                                     extension
==========  =======  =============  ======  =======  =================================================

The kernel coefficients reset to 256 (0x100) at VKERNEL_p_0_2, VKERNEL_p_1_1
and HKERNEL_p_1, and to 0 elsewhere, which makes every kernel the identity.
BUSY and ISOLATED follow the pixel side and are not reset by ``axi_rst_n``.
ISOLATED reads 1 from ``rst_n`` until the isolation sequence has ended.

3.4 Configuration and commit
----------------------------

A write to a configuration register has no effect on the pipe until COMMIT is
written and a frame start is then accepted. A COMMIT write with WDATA[0] = 1
and WSTRB[0] = 1 copies all configuration registers into the committed set and
sets PENDING. The next accepted frame start loads the committed set into the
pipe and clears PENDING, so software polls PENDING to learn that a frame has
taken its configuration. A COMMIT while PENDING is set replaces the committed
set, and the next accepted frame takes the latest one. The committed set keeps
its contents through ``rst_n`` and a power-down, and is reset to the register
defaults by ``axi_rst_n``.

3.5 Frame counters
------------------

ACCEPTED counts the frame starts that were accepted, and DROPPED the accepted
frames that were then dropped by SOF_EARLY, LINE_LENGTH or LINE_PERIOD
(section 2.2). Both count modulo 65536 and are reset to 0 by ``axi_rst_n``
alone. They keep their values through ``rst_n``, a pixel-domain reset and a
power-down, as the configuration does. One read returns both from the same
edge.

Each event reaches the bank as a pulse that is high at two consecutive clk
edges, and is taken at the one of them that is an axi_clk edge, where it also
clears PENDING or sets its STATUS bit. The count moves at the next axi_clk
edge. The edges are listed below, where E is the clk edge that samples a
``pix_in_sof`` with ``pix_in_valid`` and ENABLE high, accepted or not, and X the
clk edge that samples the pixel, or the missing pixel, that raises a line
error.

================================  ============  ===================  ==============================
Event                             Count         Pulse high at        Count moves at
================================  ============  ===================  ==============================
Frame start accepted              ACCEPTED +1   E+1, E+2             The axi_clk edge after F
SOF_EARLY                         DROPPED +1    E+2, E+3             The axi_clk edge after G
LINE_LENGTH, LINE_PERIOD          DROPPED +1    X+2, X+3             The axi_clk edge after G
================================  ============  ===================  ==============================

STRAY and CONFIG set only their STATUS bits. Their pulses are high at X+2 and
X+3, X being the edge that samples the stray pixel, and at E+2 and E+3.

F and G are the axi_clk edges among the two at which the pulse is high. A read
whose handshake falls at the edge at which a count moves returns the count
before it moved. The one pixel that drops two frames is an accepted
``pix_in_sof`` with ``pix_in_eol`` during an open frame: the open frame ends
with SOF_EARLY and the new one, which never opens, with LINE_LENGTH, and
DROPPED moves by 2 in total.

The counts are exact while no two events of one kind fall in consecutive clk
cycles. Only a stream that breaks the frame rules does that, with frame starts
in consecutive cycles, or with a LINE_LENGTH error followed in the next cycle
by a frame start that carries ``pix_in_eol``. The pulses then overlap, and a
run of k such events is high at k+1 consecutive clk edges. It counts
(k+2)/2, rounded down, if the first of those edges is an axi_clk edge, and
(k+1)/2, rounded down, otherwise.

An event is taken only where its pulse is high at an axi_clk edge at which the
clamps are open and the bank is out of reset, and is lost otherwise. The
clamps close for the bank in every clk cycle in which ``pwr_iso_en`` is high,
and from the fourth clk edge after ``rst_n`` is asserted. A pixel reset clears
the pulses from the fourth clk edge after ``pwr_pix_rst_n`` is first sampled
low. A frame accepted within three clk edges of such a point can therefore go
uncounted, in part depending on the phase of axi_clk. A frame that a reset or
a power-down cuts short raises no stream error, so DROPPED does not move for
it. The first event that the bank takes after ``axi_rst_n`` rises is one taken
at the fifth axi_clk edge after the release (the sixth if the release meets
the synchronizer's sampling window). A drop of a frame accepted before a bank
reset still counts, so DROPPED can run ahead of ACCEPTED.

4 Power control
===============

The power controller drives ``pwr_iso_en`` and ``pwr_pix_rst_n`` and watches
``pwr_pix_busy``. The rules at these ports are given below.

- ``pwr_pix_busy`` rises within 3 cycles of an accepted ``pix_in_sof``, is high
  in every cycle in which a pixel of the frame is on ``pix_out``, and falls
  within 3 cycles after the frame's last pixel was on ``pix_out``. It reads 0
  while the clamps are closed.
- ``pwr_iso_en`` may rise only while ``pwr_pix_busy`` is low and no frame start
  is due. A frame start counts as due from the clk edge that samples it
  through the third clk edge after it. ``pwr_iso_en`` closes the clamps in the
  same cycle, so ``pix_out_*`` and ``pwr_pix_busy`` are 0 from the next edge,
  and the ``scan_out`` bits of the pixel chains at once.
- When ``pwr_iso_en`` falls, the block resets the pixel domain itself and opens
  the clamps at the 13th clk edge that samples ``pwr_iso_en`` low, or at the
  6th edge that samples ``pwr_pix_rst_n`` high if that comes later.
  ISOLATED reads 0 one cycle after they open. No ``pwr_pix_rst_n`` pulse is
  needed.
- ``pwr_pix_rst_n`` may be asserted at any time, in any order with
  ``pwr_iso_en``.
- Status events and frame-start events that occur while the clamps are closed
  are lost. A frame whose ``pix_in_sof`` is sampled at the clk edge that first
  samples ``pwr_iso_en`` high is lost, with its events. A frame should start
  only after ISOLATED reads 0.

The sequences and the outcome of every order of isolation and reset are given
in the *Binned demosaic specification*, section 6.5.

5 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is as listed
below. E and F are defined in section 3.5.

==================================================  ================================================================
Case                                                Outcome
==================================================  ================================================================
AXI write and read to one address handshaking at    The read returns the old value. A write and a read that reach
the same edge                                       an idle bank in the same cycle handshake at the same edge.
AXI write and read to different addresses at the    Both take effect independently.
same edge
COMMIT handshake two or more clk cycles before E    The frame takes the new committed set, for its geometry check
                                                    as well as its processing.
COMMIT handshake one clk cycle before E or later    The set applies to the next accepted frame start. The committed
                                                    set changes one axi_clk cycle after the handshake, so a commit
                                                    this close to E misses the frame.
Frame-start clear of PENDING and a COMMIT           The frame start clears PENDING at the axi_clk edge F, the first
                                                    axi_clk edge at least one clk cycle after E. If a COMMIT
                                                    handshake falls at F or at the axi_clk edge before F, the clear
                                                    is ignored and PENDING stays set until the next accepted frame
                                                    start. These are exactly the commits that miss the frame, so
                                                    PENDING reads 0 after F only when the frame took the latest
                                                    commit.
Configuration write during a frame                  No effect on the frame, and none on later frames until COMMIT
                                                    and the next accepted frame start.
ENABLE written during a frame                       The frame and its flush complete. The new value decides the
                                                    next ``pix_in_sof``. A write at E or later applies to the next
                                                    frame start.
COMMIT while PENDING is set                         The committed set is replaced and PENDING stays set.
Partial write (WSTRB)                               Only the strobed bytes change. COMMIT, the STATUS clears and
                                                    ENABLE need WSTRB[0].
STATUS write-1-to-clear and a new event at the      The new event wins and the bit stays set.
same edge
STATUS read at the edge of a write-1-to-clear       The read returns the bits before the clear.
``pix_in_sof`` with ENABLE 0 during a frame         Taken as an ordinary pixel of the frame (section 2.1).
``pix_in_sof`` during a frame with illegal          SOF_EARLY and CONFIG are set, and the open frame is dropped.
committed geometry                                  DROPPED moves and ACCEPTED does not.
``pix_in_sof`` with illegal committed geometry      CONFIG is set. Neither count moves.
outside a frame
``pix_in_sof`` during a frame with legal geometry   The open frame is dropped and the new one accepted in one
(SOF_EARLY)                                         cycle. ACCEPTED moves at the axi_clk edge after F, and
                                                    DROPPED at that edge or at the next one.
Frame start during the drain of the previous        Accepted. ``pwr_pix_busy`` stays high, except that a frame start
frame                                               sampled at the edge at which it falls leaves it low for one cycle.
                                                    The previous frame's pixels still in the pipe do not appear
                                                    (section 2.3).
``axi_rst_n`` during an AXI transfer                The transfer is lost without a response and must be issued
                                                    again after the reset. READY and VALID are low from the
                                                    fall (section 3.1).
AXI request in the first cycle after ``axi_rst_n``  The bank leaves reset four axi_clk edges after the release
rises                                               (five if the release meets the synchronizer's sampling
                                                    window). The request waits for its READY and is then taken as
                                                    usual.
Pixels in the first cycles after ``pwr_pix_rst_n``  Pixels sampled before the pixel domain leaves reset, three clk
rises                                               edges after the release, are ignored without an error. Later
                                                    pixels of an interrupted frame set STRAY.
Pixel reset during a frame                          The frame stops, the output falls to 0 without an eol and
                                                    ``pwr_pix_busy`` falls. The register bank is unaffected. The
                                                    pixel domain takes the reset at the third clk edge after
                                                    ``pwr_pix_rst_n`` is first sampled low, and the frame takes
                                                    the pixels sampled before that edge. ``pix_out_*`` and
                                                    ``pwr_pix_busy`` are 0 from the fourth edge.
``pwr_iso_en`` and a pixel reset in any order       The clamps open only after the whole pixel domain has been
                                                    reset with isolation low, in every order.
``scan_en`` high while ``iso_hold`` is set          The hold no longer closes the clamps, so the pixel scan chains
                                                    shift out. ``pwr_iso_en`` still closes them.
==================================================  ================================================================

6 Five-tap derivative
=====================

The five-tap derivative (*Binned demosaic specification*, section 12) has the
ports, clocks, modes, register bank and power control of release 1.1. Only the
items below differ, and the rest of this document holds for it unchanged.

6.1 Scan ports
--------------

The derivative has more pixel flops than 17 chains of at most 500 hold, so
``scan_in`` and ``scan_out`` are 24 bits wide. Chains 0 to 19 take the pixel
domain, 20 to 22 the register bank on axi_clk and 23 the always-on clk flops.
Chains 0 to 19 read 0 while the clamps are closed, as chains 0 to 16 do in the
releases.

6.2 Stream rules and timing
---------------------------

The derivative accepts heights from 13 to 4096, and a frame start with a
committed height below 13 sets CONFIG. The next ``pix_in_sof`` must come at
least 8L after the first pixel of row H-1 (seven blank line periods). Output
pixel (c, r) of a frame that is not dropped is on ``pix_out`` exactly at::

    t_out(c, r) = t_in(c, r + 6) + D

where D = 34 cycles is the derivative's latency constant, the same for every
pixel of every frame (the limit is 36 cycles).

6.3 Register map
----------------

The registers that differ are listed below. Every other register has the
address, fields and reset of section 3.

==============================  =================  ======  ===========  ==========================================
Address                         Name               Access  Reset        Description
==============================  =================  ======  ===========  ==========================================
0x018                           INFO               R       0x00020C05   TAPS = 5, LINE_MEMORIES = 12,
                                                                        VERSION = 0x0002 (release 2.1:
                                                                        0x0004, INFO 0x00040C05)
0x100 + 0x20*p + 4i             VKERNEL_p_i        RW      256 or 0     Vertical coefficient KV[p][i], i = 0..4
0x180 to 0x1FC                  (unmapped)         R       0x00000000   Reads 0, writes are ignored
0x200 + 0x20*p + 4i             HKERNEL_p_i        RW      256 or 0     Horizontal coefficient KH[p][i], i = 0..4
==============================  =================  ======  ===========  ==========================================

Each block of 0x20 holds five coefficient words followed by three unmapped
ones. The coefficients reset to 256 (0x100) at VKERNEL_p_2 and HKERNEL_p_2 and
to 0 elsewhere, which makes every kernel the identity for either sign of the
offsets. The fields are those of VKERNEL and HKERNEL in section 3.3.
