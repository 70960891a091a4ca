==============================
Binned demosaic design review
==============================

1 Review of the plan
====================

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the timing, area and
power budgets. Each row below is a case that fails under the plan as first
written, with its severity, the change that followed and the test or run that
covers it. Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The rail returns, ``pwr_iso_en`` falls and ``pwr_pix_rst_n`` pulses.
       The hold flag cleared on the assertion, before the reset had crossed
       the two-stage tree, so ``u_output`` took unreset pixel outputs for two
       cycles (``pix_out_valid`` unknown, sticky status bits corrupted). A
       boot with ``pwr_iso_en`` already high never set the flag.
     - Serious
     - ``iso_hold`` resets to 1, is set by the level of ``pwr_iso_en``, and
       clears only after the domain has been reset with isolation low and
       every reset source has been released for 4 cycles. Completed by S2.
     - ``+test=power``, four-state netlist simulation
   * - R2
     - A flush pattern of 0011 leaves ``iso_hold`` at 1 in half the shift
       cycles, which closes the clamps on all 16 pixel scan outputs.
     - Serious
     - Clamp enable ``pwr_iso_en | (iso_hold & ~scan_en)``, a clamp being an
       AND with its inverse.
     - Scan shift simulation through every chain
   * - R3
     - ENABLE resets to 0, so the pixel clock gates stay closed during
       ``rst_n``, no pixel flop sees an edge, and ``pix_out_valid`` is
       unknown once the clamps open. A power cycle of a disabled pipe fails
       the same way.
     - Serious
     - The pixel clock gates open while the pixel reset is asserted and for
       the tree depth after it, and the reset tree runs on the ungated clock.
     - ``+test=resets`` (reset of a disabled pipe), four-state netlist
       simulation
   * - R4
     - ENABLE cleared in mid-line, by software or by ``axi_rst_n`` alone,
       froze the last demosaic stage with valid high, and the ungated output
       stage repeated that pixel in every cycle.
     - Serious
     - ENABLE acts only at ``pix_in_sof``, a disabled pipe finishes its frame
       and flush, and ``pix_out_data`` is 0 whenever ``pix_out_valid`` is 0.
       Completed by S5.
     - ``+test=disable``, ``+test=resets``
   * - R5
     - Power-down at camera idle cut off the last TAPS+1 rows. The flush
       lasts 5L + D after the last input row (about 20,600 cycles at
       4096-pixel lines), and the block had no way to tell the power
       controller.
     - Serious
     - Clamped output ``pwr_pix_busy``, high from an accepted frame start
       until the last pixel of the frame has left, and isolation rises only
       while it is low.
     - ``+test=power``
   * - R6
     - ``pwr_iso_en`` was held constant in every mode, so its 445 ps budget
       and the clamp enable tree were never timed.
     - Serious
     - func leaves ``pwr_iso_en`` free with its input delay, and iso holds it
       at 1.
     - Timing in func, which must report paths from ``pwr_iso_en``
   * - R7
     - The macro power was counted about three times over. The kit view
       carries 1.345 pJ a clock edge (about 3 mW at 1.125 GHz), and sign-off
       adds ``macro_mw`` to it, so the grid over the macro row would have been
       sized for about three times the required 1.5 mW.
     - Serious
     - The build makes a run-time copy of the view with its power groups
       removed and its timing unchanged, and 1.5 mW a macro is counted
       through ``macro_mw``.
     - Sign-off power report, 1.5 mW for each macro
   * - N1
     - The limit on synthesized cells was read as 75,000, 1.5 times a planned
       size of 50,000.
     - None
     - Not taken. The limits file sets the planned size to 100,000, twice the
       estimate, so sign-off accepts 150,000. The wording of the plan was
       corrected.
     - Sign-off cell count of the synthesized netlist
   * - M1
     - The blend needs a multiplier of its own, which the cell estimate left
       out.
     - Minor
     - Estimate raised to 54,000 cells.
     - Synthesized cell count
   * - M2
     - The vertical steering gradient reads two more columns, so the
       horizontal reach is 8 cycles.
     - Minor
     - The reach is part of the latency sum, which gives D = 31 cycles, 5 below
       the limit.
     - ``+test=workload`` (``latency_extra_cycles``), ``+test=patterns``
   * - M3
     - The kit macro model ORs a write into the old word and drives unknown
       read data while ``ce_in`` is low.
     - Minor
     - The project's simulations use a write-replacing model, the read
       registers load only in read slots, and output data is 0 while valid
       is low.
     - ``+test=random``, four-state netlist simulation
   * - M4
     - A configuration update of several words can straddle a frame start.
     - Minor
     - COMMIT arms the copy for the next frame start, and PENDING clears
       when it is taken. Completed by S4.
     - ``+test=config``
   * - M5
     - Two budget lines left out the 27 ps uncertainty.
     - Minor
     - AXI inputs have 771 ps and the pixel output 462 ps.
     - Timing in func, port budgets
   * - M6
     - ``pixels_per_cycle`` must count both end cycles of a line
       (``t_last - t_first + 1``), or a line with one bubble still reads 1.
     - Minor
     - Definition fixed in the specification.
     - ``+test=workload``
   * - M7
     - The checkerboard gives each pixel rail half the bump density. Not
       shown to fail.
     - Minor
     - No change. Static drop is analysed with the bump sources from the
       first placed run.
     - Sign-off static IR drop

2 Review of the revised plan
============================

The revised plan was reviewed in the same way, and the five cases below
failed. Each is resolved in the specification as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - S1
     - A sensor that stops in mid-frame holds ``pwr_pix_busy`` high
       indefinitely, so the rail can never drop.
     - Serious
     - A line that is overdue (no first pixel exactly L cycles after the
       previous line start, or no row 1 within 65535 cycles of row 0) ends
       the frame with LINE_PERIOD and stops its output, and busy falls after
       the drain.
     - ``+test=errors``, ``+test=power``
   * - S2
     - A pixel reset that ends while isolation is still asserted leaves the
       clamps closed indefinitely.
     - Serious
     - The always-on sequencer asserts the pixel reset itself for 8 cycles
       whenever isolation is released with ``iso_hold`` set, and clears
       ``iso_hold`` only after every pixel reset source has been released
       for 4 cycles. Every order works, including a reset held across the
       release and no external reset at all.
     - ``+test=power``, ``+test=resets``
   * - S3
     - An asynchronously asserted reset that drives synchronous-reset flops
       can be taken by some flops only, for example a commit flop missing
       the edge while the kernel flops clear.
     - Serious
     - Each reset synchronizer is followed by two plain flops on the same
       clock, and every synchronous reset is driven from the second, so the
       assertion is synchronous too. The minimum reset lengths include these
       cycles.
     - ``+test=resets``, four-state netlist simulation
   * - S4
     - The reload after a pixel reset copies register contents that were
       never committed.
     - Serious
     - A committed set of always-on flops is loaded by COMMIT, and the
       shadows load only from it, at every accepted frame start.
     - ``+test=config``, ``+test=power``
   * - S5
     - After a reset of the register bank alone the pipe keeps running,
       although ENABLE reads 0.
     - Minor
     - ENABLE is sampled directly at every ``pix_in_sof``, without commit,
       so a reset bank stops the pipe after the current frame.
     - ``+test=resets``, ``+test=disable``

3 Findings of the implementation
================================

The cases below were found while the block was built and checked. Each is
resolved as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - F1
     - A COMMIT handshake one clk cycle before the edge that samples
       ``pix_in_sof``. The committed set changes one axi_clk cycle after the
       handshake, so the frame cannot take the new set while its geometry
       check and its shadow stay consistent.
     - Minor
     - The rule is stated exactly: a commit applies to a frame only when its
       handshake is at least two clk cycles before that edge, and PENDING
       stays set otherwise.
     - ``+test=config``
   * - F2
     - A core reset in mid-line. ``pix_out_valid`` is reset at once, while
       the pixel domain still drives valid data for the depth of its reset
       tree, so ``pix_out_data`` held one non-zero word with valid low.
     - Minor
     - The output data register takes the same reset term as valid.
     - ``+test=resets``
   * - F3
     - One address and enable register drove all ten macros across 270 um,
       and the placed design missed setup by 528 ps.
     - Serious
     - Each macro has its own address, enable and write-data registers at
       its channel, loaded from an issue stage a cycle earlier.
     - Sign-off timing, every mode and corner
   * - F4
     - The sixteen pixel scan chains hold 508 or 509 flops each, over the
       plan's 500 flops a chain, because the 20 scan ports were fixed before
       the flop count was known.
     - Minor
     - A seventeenth pixel chain, with the scan ports widened to 21 bits
       (run record r06). The pixel chains now hold 478 or 479 flops.
     - Placed-design chain check, ``make scan-sim``
   * - F5
     - Hold repair after routing added about 4,800 buffers, mostly on scan
       inputs, because stitching by location put 3,137 of 9,329 chain
       neighbours on different clock leaves.
     - Minor
     - The chains are reordered after the tree by clock gate, leaf and
       location, which leaves 505 neighbours on different leaves and 2,217
       hold buffers (run record r06).
     - Placed-design chain check, ``make scan-sim-final``
   * - F6
     - Timing repair rebuilt 14 pixel scan-output clamps under new names,
       and the domain rule for added cells put them on VDD_PIX behind their
       pixel drivers, so those scan outputs went unknown with the rail off.
     - Serious
     - An added cell with drivers in both domains that drives always-on
       logic stays always-on. The domain check fails an always-on buffer
       that reads a cell on VDD_PIX.
     - ``make check-domains``, ``make xprop-sim-final``

4 Surviving mutants
===================

The mutant check of the sign-off command left six mutants alive in the
sign-off run of the frozen RTL. Each is named below by the change that the
check applied, as its mutant report gives it, with the test that now catches
it or the reason why no test at the ports can. A mutant in a module that has
several instances acts on the one instance named. With the two new cases the
check catches 27 of 30 mutants in all and 19 of 20 in control logic, against
26 and 18 before.

.. list-table::
   :header-rows: 1
   :widths: 5 35 40 20

   * - ID
     - Mutant
     - Test, or reason for none
     - Status
   * - U1
     - ``line_memory.v:42``, the write enable stuck at 1 in the load
       condition of ``macro_data`` of ``u_memory[9]``, so the write-data
       register also loads in every read slot.
     - The macro samples ``wd_in`` only in a cycle in which ``ce_in`` and
       ``we_in`` are both high, which follows exactly the cycles in which
       ``chip_enable & write_enable`` loads ``macro_data`` in the RTL.
       The extra loads therefore change the data pins only in cycles in which
       the macro does not write, so neither a later read nor the read of the
       same slot can change. ``we_in`` itself is not affected by this mutant.
     - Survives, invisible at the ports
   * - U2
     - ``pixel_domain.v:314``, ``frame_active`` stuck at 0 as the condition
       that holds ``busy_state``. An end of frame that leaves the demosaic
       while the next frame is already active then clears busy.
     - ``+test=power``, three frame starts in the drain of the previous
       frame, after its last flush column has left the line buffer and
       before its last pixel has left the demosaic (*Binned demosaic
       interface*, section 5). Busy falls during the new frame, whose pixels
       then leave with ``pwr_pix_busy`` low.
     - Caught
   * - U3
     - ``clock_gate.v:13``, SE of ``u_gate_vertical`` stuck at 1, so the
       vertical resampler runs on the free clock.
     - Its inputs come from the line buffer and the shadow, which load only
       while the gate is open, so they are held while it is closed. Its only
       register with feedback, the column count,
       stays at zero while ``column_valid`` is low, and all other registers
       are pipeline stages that refill from the held inputs. Every flag it
       passes on is qualified with valid, and no valid column reaches it
       before its pipeline has refilled. The effect is on power alone.
     - Survives, invisible at the ports
   * - U4
     - ``line_buffer_controller.v:368``, reset of ``tail_next`` lost.
     - At the first reset edge the flag takes the tail decode of the cycle
       before, and at the second edge zero, because the reset has cleared
       ``read_active``. The flag is not read while the reset is asserted,
       and every pixel reset lasts at least four cycles (*Binned demosaic
       specification*, section 5.2), so it is zero when the reset ends. A
       single-cycle reset, which the specification does not allow, would add
       one shift of the channel read registers before the next row. The
       first read of that row leaves them as in the RTL, and no column is
       taken from them earlier.
     - Survives, invisible at the ports
   * - U5
     - ``line_buffer_controller.v:181``, ``~restarted`` stuck at 0 in
       ``over_hit & ~restarted``, so pixel W of a line never counts as one
       too many and the line fails only at a late eol or when valid falls.
       The earlier long-line case puts eol on pixel W, which the eol check
       catches in the same cycle.
     - ``+test=errors``, a line that runs on without eol for a whole line
       period. STATUS must read LINE_LENGTH and STRAY, and busy must fall
       within the drain after pixel W.
     - Caught
   * - U6
     - ``line_buffer_controller.v:671``, ``start_delay[0]`` inverted as the
       load condition of ``source_memory`` in slot 4, so the slot loads in
       every cycle but the one after a read start.
     - The row select of slot 4 (raw row r-1) depends on ``out_row`` and
       ``out_memory`` alone, which change only at a read start. Read starts
       are a line period apart, at least W+16 cycles, and a reset or drop
       clears ``start_delay`` before a row's first column. The value loaded
       up to the first column is therefore the same as in the RTL. The check's
       proof of this ran out of time.
     - Survives, equivalent by the reasoning given

5 Review of release 1.1
=======================

The frame counters of release 1.1 were reviewed in the specification and the
interface before the RTL patch, by working the cases of the change through
them: an accept and a drop in one cycle, SOF_EARLY, a power-down in mid-frame,
each reset alone in mid-traffic with an access in the first cycle after it,
the wrap, and reads at the edge of an increment. Several findings were
ambiguities of release 1.0 text that the counts made visible. The table below
keeps the findings and the trial layout's one.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - A line ends with LINE_LENGTH and the next cycle carries an accepted
       frame start with ``pix_in_eol``. The two LINE_LENGTH pulses overlap
       and count once in one phase of axi_clk, although the frame starts are
       far apart, against the stated exactness rule.
     - High
     - The rule is stated on events of one kind in consecutive cycles, and
       both streams that reach it are named.
     - ``+test=frames``
   * - V2
     - One pixel looks like two errors for one frame (an early line start
       with ``pix_in_eol``, a ``pix_in_sof`` past pixel W). The documents
       claimed the errors exclude each other without giving the priority.
     - High
     - The priority of the controller is written into the interface: a
       ``pix_in_sof`` with ENABLE 1 is only a frame start, a mistimed line
       start raises LINE_PERIOD alone.
     - ``+test=frames``, ``+test=errors``
   * - V3
     - A ``pix_in_sof`` with ENABLE 0 in the gap between two rows of an open
       frame is a mistimed line start and drops the frame, while the release
       1.0 text said it is ignored and the frame completes.
     - High
     - The text now says that the flag is ignored and the pixel is an
       ordinary pixel of the open frame. The RTL is unchanged.
     - ``+test=frames``
   * - V4
     - A frame accepted within three clk edges of ``rst_n``, of ``pwr_iso_en``
       or of a pixel reset is lost to the counters, while the text said that
       a frame cut short stays counted as accepted.
     - High
     - The interface states when an event is taken and lost, and that a
       frame start counts as due for ``pwr_iso_en`` until
       ``pwr_pix_busy`` is high.
     - ``+test=frames`` (events inside the windows are lost, counts
       hold through a power-down). The boundary edges themselves are not
       tested.
   * - V5
     - A COMMIT two clk cycles before E read as missing the frame in one
       sentence and as taken in another.
     - High
     - Acceptance reads the committed geometry in the clk cycle after E,
       which the specification and the interface now both say.
     - ``+test=config``
   * - V6
     - E was defined for accepted frame starts only, so the edge of
       SOF_EARLY with illegal committed geometry was not given.
     - Medium
     - E covers every ``pix_in_sof`` with ``pix_in_valid`` and ENABLE high.
     - ``+test=frames``
   * - V7
     - The count of overlapping events was given as rounded up or down
       with the phase, and "consecutive pixels" could be cycles apart.
     - Medium
     - The count of a run is given for each phase, in clk cycles.
     - ``+test=frames``
   * - V8
     - The first event taken after ``axi_rst_n`` and the edges of the pixel
       reset were off by one between the text and the reset structure.
     - Medium
     - The edges are given from the reset synchronizer (fifth axi_clk edge
       after the release, fourth clk edge after ``pwr_pix_rst_n``).
     - ``+test=frames`` for ``axi_rst_n`` (an event taken at the fourth
       edge is lost, at the fifth it counts). The sixth-edge case and the
       pixel reset's edges are not tested.
   * - V9
     - The end of the flush, up to which ``pix_in_sof`` raises SOF_EARLY, was
       not given at clk precision.
     - Medium
     - The flush is defined by the last column of the last flush line
       leaving the line buffer. No constant is given, and no test
       depends on the boundary cycle.
     - Not tested at the boundary cycle
   * - V10
     - The specification said that no event occurs during a bank reset.
     - Low
     - Events during a bank reset are lost, as one rule in the interface.
     - ``+test=frames``
   * - V11
     - "DROPPED adds 2 if a frame was open" read as a total of 3.
     - Low
     - Reworded as a total of 2.
     - ``+test=frames``
   * - V12
     - The edge of a line error was named S, which is also the start
       offset of the column stream.
     - Low
     - Renamed X.
     - None needed
   * - V13
     - Counter rules were given in up to three places, in diverging words.
     - Low
     - The rules stand once, in the interface, section 3.5. The
       specification keeps the implementation.
     - None needed
   * - V14
     - The RTL freeze section did not mention the 1.1 patch.
     - Low
     - Added, with its run record.
     - None needed
   * - V15
     - The first layout of the change missed setup by 256 ps at SS: the
       16-bit sums sat behind the clamp enable, which ``pwr_iso_en`` drives
       with half the clk period as input delay.
     - High
     - The events are registered in the bank before they are counted, so
       the counts move one axi_clk edge after STATUS and PENDING.
     - ECO layout, sign-off slack

6 Review of the speed grade 1250
================================

The plan of the 1.25 GHz grade (specification, section 10) was reviewed
before its layout was settled, by working concrete paths through it at
800 ps against the sign-off timing of the grade's first two layouts (run
records r10 and r11): the adder trees, ``pwr_iso_en`` to the always-on
registers, the pixel and scan ports, the macro paths, the crossings between
clk and axi_clk, hold at FF and the drop. The review found no path that
fails. Its findings are in the table below, with three that the layouts
themselves showed (G10 to G12).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The worst setup path of the packed layout is ``pwr_iso_en`` through
       the clamp enable to the output registers (+29.2 ps in r11), not an
       adder tree. A port path keeps its 445 ps outside the block, so it
       loses the 89 ps from its inside share of 417 ps.
     - Medium
     - Section 10.3 names the isolation-enable paths as the grade's limit,
       with their budget as the sign-off counts it. The flow repairs with
       20 ps of setup margin in the grade (G12).
     - Sign-off slack, func at SS (r13)
   * - G2
     - Section 10.2 gave each port path the period less uncertainty and
       input delay. Sign-off counts the input delay from the late arrival
       of its reference register and captures at the early arrival, with no
       reconvergence credit, which takes 30 to 60 ps more, also on the
       crossings between clk and axi_clk, which enter on separate ports.
     - Medium
     - Section 10.2 states the rule and gives the usable budgets measured
       in the grade's layout.
     - Sign-off slack, ``make g1250-clock-figures``
   * - G3
     - The macro clock pins no longer lead their launching registers by 48
       to 128 ps, as section 10.9 assumed, and at FF the address input's
       hold was +6.9 ps in r11 against the typical-only view's 50 ps.
       The read path was described as keeping over 500 ps, while the
       reports show 469 ps at TT.
     - Medium
     - Section 10.9 gives the measured macro clock against its launching
       registers, and the read and hold margins of the grade's layout.
       The write-side hold margins rest on the typical-only view.
     - Sign-off hold at FF, macro rows of the clock figures
   * - G4
     - Hold at FF was +3.3 ps in r11 on the AXI inputs, under the flow's
       5 ps, because the capture register is clocked 21 ps after the
       reference register of the input budget.
     - Low
     - The specification gives the sign-off hold of the grade as measured.
       In the final layout (r13) the AXI inputs hold +6.7 ps or more, and
       the worst hold is +5.2 ps, between two read data registers of the
       bank.
     - Sign-off hold, every mode at FF
   * - G5
     - Section 10 cited run records that were not yet written.
     - Medium
     - Run records r10 to r14 and the grade's rows in the run table.
     - Record check of the grade
   * - G6
     - The worst adder path of r11 has 105.7 ps of clock to output and
       10.8 ps of net skew, not the 60 to 80 ps and "a few" ps of the plan.
     - Low
     - Reworded with the measured figures.
     - None needed
   * - G7
     - The AXI row of section 10.2 shrinks by 178 ps, not 89. The release's
       cell count and the wire-length measures were mixed up, and ten
       macros at 1.5 mW are 15.0 mW. The interface still gave only 889 ps,
       and the grade's INFO.VERSION was not stated.
     - Low
     - Corrected. Section 10.5 names the placed half-perimeter wire length.
       The interface gives both clocks, and the grade reads version 0x0002
       like release 1.1, since it is the same RTL.
     - None needed
   * - G8
     - The drop estimate of section 10.7 had no run behind it.
     - Low
     - The grade's own drop run at 1.67 mW a macro and sign-off's at
       1.5 mW are both recorded (r13).
     - ``make g1250-ir``, sign-off ir
   * - G9
     - ``scan_in[16]`` reaches its first flop with the layout's worst slew,
       249.5 of 320 ps, through a long route from the north pins into the
       pocket.
     - Low
     - None. It passes in func and shift, and its slack is +57.6 ps.
     - Sign-off electrical
   * - G10
     - The first full run of the packed layout failed the isolation
       simulation of the routed netlist: repair on the global routes split
       the clamp of the output registers' enable (an AND3 of the reset, a
       pixel valid flag and the clamp enable) into an always-on AND of the
       reset and the pixel signal ahead of the enable, whose input floats
       while VDD_PIX is off. The domain check passed it, because it takes a
       cell with drivers in both domains for a clamp.
     - High
     - The 64 always-on cells that read the pixel domain are dont_touch
       during every repair of the grade (``KEEP_CLAMPS``). The releases'
       layouts pass the same simulation and keep their flow.
     - ``xprop-sim-final`` of the grade
   * - G11
     - The grade's larger synthesized area gave a die of 348.3 x 232.2 um,
       not the releases' outline.
     - Medium
     - The grade takes the releases' 839 core rows
       (``FLOORPLAN_CORE_ROWS``), so outline, pins, macros, grid and bumps
       are the releases'.
     - Sign-off goals and placement (die area 80,687 um2)
   * - G12
     - With the clamps kept, sign-off read ``pwr_iso_en`` to
       ``pix_out_data[10]`` at -0.6 ps, while the flow's final timing had
       +10.4 ps (r12).
     - High
     - Repair aims 20 ps above zero in the grade (``SETUP_SLACK_MARGIN``).
     - Sign-off slack (r13)

The layout of the grade showed one more weakness when release 1.3 was
planned (G13).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G13
     - The grade's tree holds 348 SLVT clock buffers of 501, the root
       among them, though section 10.4 planned an LVT tree. The tree
       builder, given no list of cells, took the fastest flavour; repair
       swapped 1,301 flops to SLVT.
     - Medium
     - Kept in the grade, whose layout is signed off. Section 10.4 gives
       the measured counts, and release 1.3 names its tree's cells.
     - Clock flavour check (``check-clock-plan``), failing on the grade

7 Review of release 1.3
=======================

The spare cells, the clock plan and the targets of release 1.3
(specification, section 11) were reviewed by working concrete cases
through them against the release's layout: a metal-only fix of one gate
in the register bank and of one flop in the pixel domain from the nearest
spares, the pixel rail off with spares in both domains, scan shift with the
spare flops, hold at FF on the shortest register paths with the new tree,
and release 1.1's worst setup path with the new tree. The findings are in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Sign-off read +3.7 ps of hold at FF from ``pix_in_data[8]`` to
       ``u_line_buffer.in_data[8]``, against the release's goal of +5 ps,
       and earlier layouts of the release read the macro inputs at -1.4 ps.
       The flow's routed timing read +8 to +10 ps on both. Sign-off takes
       the macro's typical-only view and another reference register for
       the input budgets.
     - High
     - The repair of the routed design aims at 8 ps, gives the macro clock
       pins 10 ps and the registers within two logic cells of a data or
       control input 6 ps more hold uncertainty, and reads the constraints
       again on the extracted wires, so that the budgets count from
       sign-off's reference registers.
     - Sign-off goal ``hold_slack_ns`` (run r16)
   * - P2
     - The register bank lies in the south of the strip (y 3 to 67 um), and
       every bank register had the same nearest cluster. Its 36 cells would
       be all that a fix of the bank could use, while the release 1.1 ECO
       that set the cluster mix was itself a bank change.
     - Medium
     - Open. A second cover of the strip's registers within 25 um placed
       five strip clusters, but the changed placement led repair into a
       global resizing to 16.9% SLVT (limit 12%), so the single pass was
       kept and the bank's spare capacity is stated in the integration
       notes.
     - Spare check (``check-spares``), cluster count by domain
   * - P3
     - A fix that uses a spare breaks the project's own checks: the spare
       check finds a spare input off its tie and a loaded output, the chain
       check counts a spare flop taken into a chain twice, and the domain
       check rejects a strip spare used as a new clamp. The plan gave no
       procedure for a metal-only fix.
     - Medium
     - The integration notes give the procedure. The three checks read the
       fix's list of used spares (``USED_SPARES``), take a listed spare as
       an ordinary cell and hold every other spare idle.
     - The metal-only trial (run r16) with the frozen check, and the three
       checks on its layout with and without its list
       (``spare-trial-checks``)
   * - P4
     - The power figures of section 11.3 came from a first layout of the
       release, and equivalence, the gate-level bench, DRC, drop and the
       goals had not run on the layout of record.
     - Medium
     - A whole sign-off of the layout of record.
     - Sign-off (run r16)
   * - P5
     - A spare flop left off the chains leaves its D cone unobserved and its
       output uncontrolled in test, more than its own faults. Taking it
       into a chain moves the SI of the next flop too, and the scan flop's
       inverted output flips every bit shifted through after it. A spare
       flop on another leaf than its chain neighbours took the next flop's
       shift hold from +10.1 to +7.7 ps at FF in a trial.
     - Medium
     - Section 11.1 and the integration notes state the cost, and ask a fix
       to take a spare flop on its neighbours' leaf and to time the chain
       again.
     - Sign-off shift hold on the fix's layout
   * - P6
     - The macro clock pins land 38 ps ahead to 21 ps behind their
       launching registers at SS, against an aim of 20 ps ahead.
     - Low
     - Within the ±40 ps target; the spread is stated.
     - ``check-clock-plan``
   * - P7
     - The spare check ran on the placed database only.
     - Low
     - ``signoff-block`` runs it on the routed database too.
     - ``make g1125-signoff-block``
   * - P8
     - The pixel spares and the clock gate copy (``clone_*``) stand at the
       top of the hierarchy, while the power intent places ``u_pixel`` in
       PD_PIX, so a tool that assigns domains by hierarchy would take them
       for always-on cells.
     - Low
     - The integration notes state that the domain follows the region.
     - Domain check (by region)
   * - P9
     - Release 1.1's worst setup path, ``pwr_iso_en`` to the output
       registers (+20.4 ps), reads +73 ps on the flow's wires: the hold
       padding on its input fell from 85 to 49 ps.
     - Low
     - None. The adder paths limit setup again (+38 ps in sign-off).
     - Sign-off slack
   * - P10
     - In the layout tool the macro reads as no macro, so the reference
       register of the input budgets can be a macro clock pin when the
       constraints are read before the parasitics.
     - Low
     - The routed repair reads the constraints again on the extracted
       wires, where the reference is a register. The tool's behaviour is
       listed among the weaknesses.
     - Sign-off hold on the port paths

8 Review of the five-tap derivative
===================================

The plan of the five-tap derivative (specification, sections 12.1 to 12.6 as
drafted, and interface, section 6) was reviewed against its RTL
(``t5/rtl.patch`` applied after ``eco/rtl.patch``), its settings
(``flow/grade_t5.mk``), its sign-off configuration and its first routed
layout (``build/grade_t5``). Five cases were worked through: the slot
schedule of the twelve macros, the latency of the first frame after the pixel
rail returns, the read buses into the window at 889 ps, the pixel rail off
under the strict clamp rule, and the drop with twelve macros at 1.5 mW each.

The schedule was recorded in a simulation of the derivative's RTL with the
testbench (``+test=taps``, and two frames added for this review at W = 4096,
L = 4112 and H = 41 and 47), with a monitor on the enable, write and address
registers of every macro. Timing, register positions and the always-on cells
that read the pixel domain were read from the routed database with the layout
tool, at SS and FF on the flow's extraction. The isolation simulation of the
routed netlist was run again with the bench changed as T1 proposes. Other
figures are quoted from the files named in the table.

The table below gives what each case showed.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Case
     - Figures
     - Outcome
   * - Slot schedule
     - Each macro is read 2,056 times for each output row (W/2 + 8), on even
       cycles from t0-4 to t0+4106, and the live row's 2,048 pairs are
       written on odd cycles from t0+5 to t0+4099, as the table of section
       12.4 gives. The next row reads first at t0+4108. In frames of 13, 41
       and 47 rows the only reads of a needed row after the live row has
       overwritten it are the four right-border reads of slot 0 (t0+4100 to
       t0+4106, words 2046 to 2043) in rows 6 to H-7, which the slot's own
       delay replaces. Flush lines write nothing. The testbench compared
       65,868 and 360,448 pixels with the model without a mismatch.
     - Holds
   * - Latency after power-up
     - The testbench measures 6 line periods plus 34 cycles in the first
       frame after reset, after a power-down and up and after a core reset.
       The isolation simulation of the routed netlist compares no pixel at
       all (T1). With the bench changed it compares 416 pixels after the rail
       returns at 6L + 34 cycles, without a mismatch, for seeds 1 and 2.
     - Holds, once T1 is fixed
   * - Read buses at 889 ps
     - 12 x 24 = 288 read bits enter 576 channel registers, are cut to 12
       bits a macro and fan out to 13 slot selectors of 12 inputs each (156
       slot registers, against 10 macros and 9 slots at four taps). The slot
       registers lie at x 153.7 to 190.5 um, 151 um from the pin edge of
       macro 0 and 134 um from that of macro 11. At SS the worst paths keep
       +344.7 ps into the channel registers, +173.9 ps into the slot
       registers (from ``select_high``, a control fan-out, not a bus) and
       +545.3 ps from ``pix_in_data`` into the outer slots. Global routing
       began with 933 tracks of overflow and ended with none, and detailed
       routing ended with no violations.
     - Holds on the flow's timing
   * - Pixel rail off
     - 66 always-on cells read the pixel domain: 36 data bits, valid, sof,
       eol, busy, 6 events and 20 scan outputs. Each is an AND2 of one pixel
       net and the clamp enable (a buffered copy for 65 of them), so each
       holds 0. The isolation simulation forces the 66 outputs unknown and
       finds none of 105 output bits and 5,064 always-on signals unknown in
       74 isolated cycles. The scan shift simulation of the routed netlist
       passes all 24 chains (20 of 465 or 466 flops, 3 of 378, 1 of 52).
     - Holds
   * - Drop and power
     - The die of 377.1 x 251.4 um carries 32 bumps: 4 VDD, 14 VDD_PIX and
       14 VSS. The flow's drop run of the routed layout (``build/grade_t5/ir``)
       gives 65.8 mW on VDD_PIX (94.0 mA at 0.70 V, 6.7 mA a bump), 18.0 mW
       of it in the macros, 69.9 mW on VSS (99.9 mA, 7.1 mA a bump) and
       4.08 mW on VDD (5.8 mA, 1.5 mA a bump). The drops are 1.69%, 1.45% and
       0.75% against 2.4% at the peak and the aim of 1.8%. At 1.25 times the
       power VDD_PIX would drop 2.11% of the 3% limit.
     - Holds in the flow's run, sign-off not run (T2)

The findings are in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - ``tests/isolation_tb.sv`` keeps the four-tap frame: HEIGHT = 11,
       LATENCY = 5 * LINE + 31 and vertical kernels at 0x100 + 0x20*(2p+s) +
       4i. On the derivative's routed netlist every frame start of the bench
       sets CONFIG, and 0 of 176 pixels arrive in each of its three frames
       (four errors in
       ``build/grade_t5/verify/final/xprop/netlist/sim.log``). The frame
       after the rail returns, which exit criterion 2 of the requirements
       compares bit for bit, is therefore never checked for the derivative.
     - High
     - Take the frame from TAPS in the bench: H = 2*TAPS + 3, a latency of
       (TAPS+1)L plus the specification's D (34 cycles at five taps) and one
       vertical kernel a plane at 0x100 + 0x20*p + 4i at odd TAPS. A copy
       with these three changes passes on the routed netlist. The
       derivative's CI should run the isolation simulation of the RTL too.
     - ``make t5-xprop-sim-final``
   * - T2
     - The committed sign-off configuration of the derivative holds the
       power sources of releases 1.0 and 1.1 unchanged: 48 VDD points at x
       326.0 to 336.8 um, rows at y 35 to 197 um. In the derivative's
       floorplan the M9 VDD straps lie at x 352.2 to 370.0 um only, and x
       326.0 to 336.8 um falls on VDD_PIX straps. The derivative's bumps put
       VDD at x 358.4 to 369.2 um and the rows at y 44.7 to 206.7 um, with a
       seventh pixel column near the west edge. Sign-off's drop would feed
       VDD where it has no metal. The list has since been regenerated, but it
       is still copied by hand and nothing holds it to the layout.
     - Medium
     - The sign-off build compares the power sources of the configuration
       with the list that the drop run writes for the same layout, and fails
       on a difference. Done: ``make feed-points`` writes the lists, and
       ``check-feed-points`` with its moved-point fault runs in every
       layout's sign-off target (run r22).
     - ``make t5-check-feed-points``, ``t5-check-feed-points-fault``
   * - T3
     - Section 12.6 takes release 1.3's SLVT target of 12% without a budget
       for five taps. The first routed layout holds 21.86% SLVT of 57,942
       cells (``check_vt_mix.py`` on the routed netlist), within the 28% of
       the requirements but 9.9 points over the target, so the layout's own
       clock-plan check fails.
     - Medium
     - Section 12.6 gives the share that the derivative's repair reaches and
       sets the target from it with room under 28% for an ECO, as section
       10.4 does for the grade, or the repair is limited so that 12% holds.
     - ``make t5-check-clock-plan``
   * - T4
     - The clock pin of ``u_memory[4]`` arrives 46.2 ps after the mean of its
       launching registers at SS (``u_memory[5]`` 36.6 ps), against the
       ±40 ps of section 12.6. Its inputs still hold by +24.7 ps at FF on the
       typical-only view.
     - Low
     - The macro clock taps of the third pair aim at their own launching
       registers, or section 12.6 states the measured lead.
     - ``make t5-check-clock-plan``
   * - T5
     - Section 12 says that the rest of the specification holds unchanged,
       but sections 9.4 and 9.6 keep four-tap figures: 15 mW for the
       macros, a frame of (H+6)L, line periods up to 4,328 cycles and a
       latency of 5 x 4,328 + D, about 19.3 us. At five taps the macros take
       18 mW and a frame (H+7)L, so 3840 x 2160 at 120 frames/s allows L up
       to 9,375,000 / 2167 = 4,326 cycles, and the latency is 6 x 4,326 + 34
       = 25,990 cycles, about 23.1 us.
     - Low
     - Section 12 gives these figures.
     - None needed
   * - T6
     - Section 12.5 says that every per-macro register stands at its
       channel mouth. The address, enable and write registers do, but the
       read registers of the outer pairs are pulled toward the window: those
       of macros 0 and 1 stand 18 to 36 um east of their channel, and those
       of macros 10 and 11 20 to 40 um west of theirs. The read path keeps
       +344.7 ps, so nothing fails.
     - Low
     - Section 12.5 gives the measured positions.
     - None needed

The review did not run sign-off on the derivative. Its timing with
sign-off's reference registers, hold at every corner, DRC, LVS, antennas,
power with the workload's activity and the drop were not checked, and the
timing and drop figures above rest on the flow's extraction, its
vectorless activity and the typical-only macro view, so they are estimates.
The schedule was recorded for every frame of the run but analysed only at
W = 4096 and L = W + 16. The bench's other frames (widths 16 to 40, line
periods up to W + 25) passed in the same run without that analysis.
Congestion was judged from the global router's overflow alone, and mutants
and coverage at five taps were not reviewed.

The derivative's bench leaves four mutants of the sign-off draw alive (27 of
30 caught, 19 of 20 in control logic). Each was run again in the bench with a
monitor that hashes every output port, scan and AXI outputs included, on
every clk edge, in all twelve runs of the bench. The port trace of each
equalled that of the unmutated RTL, while three caught mutants changed it in
the same harness. The table below gives each with its evidence.

.. list-table::
   :header-rows: 1
   :widths: 5 35 40 20

   * - ID
     - Mutant
     - Reason, and evidence
     - Status
   * - M1
     - ``line_memory.v:42``, the write enable stuck at 1 in the load of
       ``macro_data`` of ``u_memory[9]``, as U1 of section 4.
     - The macro samples its write data only in a cycle with ``ce_in`` and
       ``we_in`` high, which follows exactly the cycles of the RTL's load,
       so the extra loads change the data pins only while the macro does
       not write. A bounded check from reset to depth 40 with free inputs
       passed; a full proof did not converge. The bound reaches no
       operation of ``u_memory[9]`` (see below).
     - Caught by the pin checks, survives the sign-off draw
   * - M2
     - ``clock_gate.v:13``, the test enable of ``u_gate_vertical`` stuck at
       1, so the vertical resampler's clock runs while its gate is closed.
     - Power only. While the gate is closed the resampler's inputs hold and
       ``column_valid`` is 0, its only self-holding registers stay at 0, and
       the rest is a pipeline of at most five stages that refills before
       the first valid column, six line periods after a frame start. The
       bench's frames, taps and power runs hold 117 idle gaps of 16 to 2,862
       cycles in which the mutant acts.
     - Caught by the pin checks, survives the sign-off draw
   * - M3
     - ``line_buffer_controller.v:382``, the reset of ``tail_next`` of
       ``u_memory[0]`` lost.
     - The flag is not read while reset is asserted, and the first reset
       edge clears ``read_active``, so the second writes 0. A property check
       proved the flag equal to the RTL's whenever reset is low, for resets
       of at least the specified four cycles. A sweep of one-cycle pixel
       resets over two line periods (81 frames) kept the port trace equal.
     - Survives, proved for resets of two cycles or more
   * - M4
     - ``line_buffer_controller.v:685``, ``start_delay[0]`` inverted as the
       load condition of ``source_memory`` of slot 4 (control).
     - ``source_memory`` is read only when the rotation loads at
       ``emit_start``. Slot 4's source depends only on the output row and
       memory, which change only at a read start, at least W+16 cycles
       apart, and the mutant loads the new source on the second and third
       edges after the read start, before ``emit_start``. A property check
       proved the two registers equal at every gated ``emit_start`` edge,
       with free inputs and a free frame geometry.
     - Survives, proved equivalent

The arguments are repeated by the targets in the table below, on copies of
the patched RTL. ``scripts/apply_mutant.py`` applies each mutant from
``tests/mutants/t5_mutants.toml`` at the file and line that the table above
names, and stops if the line reads otherwise. Each target has a ``-fault``
target that must fail the same check on a bad input, and ``make
t5-mutant-checks`` runs them all in 4 to 5 minutes, in CI. The times below
are those of one such run.

.. list-table::
   :header-rows: 1
   :widths: 22 40 8 30

   * - Target
     - Result
     - Time
     - Fault run
   * - ``t5-mutant-ports``
     - The RTL passes all 12 runs, and M1 to M4 each pass them with the
       port trace of the RTL.
     - 34 s
     - Mutant 101 of the draw (slot 6 never loads its source) changes the
       trace in 12 of 12 runs.
   * - ``t5-mutant-bench``
     - The RTL passes all 12 runs with the pin checks, which catch M1 and M2
       in 12 of 12 runs each.
     - 20 s
     - M1 and M2 are its bad inputs.
   * - ``t5-mutant-m1-bound``
     - No difference at the pins of any macro in 40 cycles from reset.
       Macro 0 is first written in cycle 7, and macro 9 is never enabled.
     - 164 s
     - With the address load of macro 0 stuck, the address assertion fails.
   * - ``t5-mutant-m3-proof``
     - Proved by k-induction for pixel resets of four cycles or more.
     - 2 s
     - A pixel reset of one cycle gives a trace that breaks the property.
   * - ``t5-mutant-m4-proof``
     - Proved by k-induction for any pixel reset and with scan_en free.
     - 2 s
     - Mutant 101 on slot 6 fails the induction step of the property.

The port monitor (``tests/mutants/port_monitor.sv``) hashes the 105 output
bits, scan and AXI outputs included, and which of them are unknown, at every
rising edge of clk. It runs in the simulator's four-state mode from one
seed.

The bounded check of M1 does not reach the mutant. Macro 9 is first enabled
by the first read of output row 0, during input row 5, and input rows start
at least 32 cycles apart, so that read comes more than 160 cycles after
reset, while the bound ends at 40. The review's bounded check therefore
showed nothing about M1.

M1 and M2 are caught instead by the pin checks of
``tests/mutants/pin_checks.sv``, which hold every run of the bench to the two
behaviours of the specification, section 12.8. They are bound into the
macro and clock gate models, which sign-off's design check refuses in a
bench ("2 places where the bench reaches inside the design"). They therefore
stay out of ``t5/tb.patch``, and the sign-off draw still counts M1 and M2 as
survivors. With the same checks in the bench file, sign-off's bench passed
all 12 runs in Verilator and its mutant check caught both (29 of 30 and 19
of 20), but its design check failed.

The property checks read the pixel domain with its clock gates, one clock
phase a solver step, with free inputs and configuration and free macro
outputs. Each keeps the RTL's register beside the mutated one, loaded from
the same signals, and compares the two at the edges that read them, so a
pass shows that the mutated copy acts as the RTL from its first unit reset
on. The M4 proof needs five lemmas of the controller, which it proves with
the property: once a frame is measured ``read_mark`` stays 7 cycles short
of ``period``, at most one read start is in ``start_delay``, the frame and
its rows stay open while one is, and after the last row no read starts
until the frame ends.
The M3 proof holds for resets of two cycles too. The fault run of M4 ends in
a failed induction step rather than a trace from reset, because its first
``emit_start`` lies more than 160 cycles after reset, which neither a cover
search of 30 minutes nor an IC3 run of 20 minutes reached. A full proof of
M1 in the same form was tried and left, because its induction needs more
lemmas of the controller. Its first unreachable counterexample emits the
last row while input rows still arrive.

All of these run on the RTL alone. The proofs rest on the model of
``ICGx1_ASAP7_75t_L`` and on the RTL as Yosys reads it, and no proof
compares whole designs.

9 Known defects of the releases
===============================

Four defects were found in released layouts after their sign-off. The
released RTL and layouts stay as they are, and the table below gives each
defect with the layouts that carry it.

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - ID
     - Defect
     - Cost
     - Layouts
   * - K1
     - The always-on INVx1 ``_7881_`` reads net ``_4568_``, the output of
       the pixel-domain AO32x2 ``u_pixel._83106_``, and drives ``_4569_``
       into ``_7882_/C``, an OR3x1 whose other inputs carry the isolation
       term, ahead of ``u_registers.pending``. Synthesis built it, and the
       clamp rule of their sign-off passed it. The strict clamp rule of the
       domain check fails on it alone (``check-domains-strict``), and their
       own check names it as their known defect (run r18).
     - While VDD_PIX is off the inverter's input floats, so it draws
       short-circuit current on VDD for as long as the pipe is idle. No run
       estimates that current.
     - Releases 1.0 and 1.1. Not in the 1250 grade or release 1.3, whose
       repair or synthesis left no such cell, nor in the derivative, whose
       synthesis keeps every clamp as one AND gate.
   * - K2
     - The line buffer controller counts its reads from bits 11 to 1 of the
       width, so a frame of width 4096 gets 8 reads a row and wrong output.
       No test of the releases used a frame wider than 256 pixels.
     - Frames of width 4096 are processed wrongly; widths up to 4094 are
       not affected.
     - Releases 1.0 to 1.3. The derivative reads bit 12 too, and its
       testbench runs a 4,096-pixel line.
   * - K3
     - A frame start accepted while the pixels of a dropped frame are still
       in the resamplers and the demosaic loads the shadow under them, and
       those stages read their kernels, offsets and shifts from it. No test
       dropped a frame while a different committed set waited.
     - Up to 17 pixels of a dropped frame leave computed with the next
       frame's configuration, where the interface allows them only with
       their own or not at all.
     - Releases 1.0 to 1.4, the 1250 grade and release 2.0. Releases 1.5
       and 2.1 hold those pixels back (specification, section 14.1).
   * - K4
     - The register bank takes ``axi_rst_n`` two axi_clk edges after the
       assertion through the plain stages of its synchronizer, and its READY
       and VALID outputs are its own flops. No test asserted the reset with
       a response held.
     - BVALID and RVALID stay high at two edges after the fall, and a READY
       can rise there and take a transfer that the reset then drops.
     - Releases 1.0 to 1.4, the 1250 grade and release 2.0. Releases 1.5
       and 2.1 hold the five outputs low from the fall (specification,
       section 14.2).

10 Hand-off review of the derivative
====================================

The hand-off views of the derivative (release 2.0, ``make t5-handoff``) and
the integration notes were reviewed as an integrator uses them. The LEF, DEF,
GDS, supply netlist, power intent, Liberty models and SDC files were read
against each other and against the notes, the func models were timed in a
test top at SS and FF with kit flops capturing ``pix_out_*``, and the
derivative's RTL was simulated through a power-down and power-up and through
frames of 4096 x 2160 and 4096 x 13 pixels. Release 1.3's views were compared
where the notes compare them. The table below gives each finding, what was
changed and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Integration notes, section 11.9, said that the 20 pixel scan outputs
       go to 0 from the next edge. Each ``scan_out`` bit of a pixel chain is
       its clamp, a buffer and the port, so it falls in the cycle in which
       ``pwr_iso_en`` rises, as the RTL simulation showed.
     - Low
     - Integration notes, section 11.9, interface, section 4, and
       specification, section 6.2, say which outputs fall at once and which
       at the next edge.
     - The isolation simulation (``tests/isolation_tb.sv``, ``make
       xprop-sim`` and ``xprop-sim-final``) forces the pixel nets into the
       scan clamps high and fails unless the pixel scan outputs fall in the
       cycle in which ``pwr_iso_en`` rises. Run r24 passed it on the RTL,
       the synthesized and the routed netlist of release 1.3 and the
       derivative (17 and 20 outputs). ``make verify-faults-final`` expects
       the fall a cycle later, and ``make verify-faults`` gives the RTL a
       scan clamp that closes a cycle late; both fail on the message
       "pixel scan outputs fell to 0 in cycle".
   * - R2
     - The 15 ``pix_in_*`` ports drive VDD_PIX cells directly. The notes did
       not say what the top drives on them while VDD_PIX is off, and the
       power intent gives them no receiving supply.
     - Low
     - Integration notes, section 11.9: the top holds them at 0 while
       VDD_PIX is off. ``flow/handoff/power_intent.py`` gives every input
       the supply of the cells it drives in the layout, so the 15 ports
       get ``set_port_attributes -receiver_supply PD_PIX.primary``
       (integration notes, section 1.2).
     - ``make handoff-check`` (``flow/handoff/check_power_intent.py``)
       fails unless every input is received on the supply of its loads in
       the supply netlist. ``make handoff-faults`` drops ``pix_in_valid``
       from the attribute and names ``PD_TOP.primary`` in it, and the
       check fails on each ("has no receiving supply", "is received on
       VDD"). In run r24 the check passed and both broken inputs failed
       for release 1.3 and the derivative.
   * - R3
     - Eight of the twelve macro clock taps (``macro_clock_tap_*``) stand in
       the strip on VDD and drive their feeds into PD_PIX, and the worst VDD
       and VSS instance of the drop run (``macro_clock_tap_57522``) is one
       of them. The notes did not list them with the always-on content.
     - Low
     - Integration notes, section 11.1, lists them with the always-on
       content, and section 11.5 names the worst instance as one of them.
     - None needed. The supply of each tap is that of the views' power
       intent.
   * - R4
     - The release 1.3 views compared were written at commit dc73204,
       before the power intent generator, and their power intent places
       PD_PIX on ``u_pixel``, which the flat netlist lacks. The notes,
       section 1.2, name the views of commit 10a65d1 as those of record.
     - Medium
     - Integration notes, section 1.2: release 2.0's ``make handoff``
       writes the views of every layout afresh, the views of commit 10a65d1
       lack the files that came later, and views written before the
       generator must not be used.
     - ``make handoff-check`` reads the power intent with the supply
       netlist, and ``make handoff-faults`` gives it the RTL power intent,
       which fails on ``u_pixel``. The views of releases 1.1 to 1.3 were
       not written again in this review (open).
   * - R5
     - The LEF blocked M9 only on the straps, so the gaps between them were
       open across the block (41,255 um2 of M9 in all, as the abstract
       check now finds on those views), and Pad was not blocked. This
       contradicted "the top routes no signal over the block" (integration
       notes, sections 2.1 and 11.4).
     - Medium
     - ``flow/handoff/lef.py`` blocks M9 over the whole outline except the
       supply pins, and Pad in the same way when the LEF has Pad pins. The
       integrator's check (``flow/handoff/check_abstract.py``) fails
       unless the obstructions and pins of M9, and of Pad when present,
       cover the outline. Integration notes, sections 1.2, 2.1 and 11.4,
       describe the obstruction and leave Pad to the top's bump pads.
     - ``make t5-handoff-check`` passes (107 obstructions and 98 pin
       shapes). ``make t5-handoff-faults`` removes the largest M9
       obstruction, and the check fails on it.
   * - R6
     - The notes gave no placement rule: the bump grid (x = 12.058 um,
       y = 50.686 um, modulo 50 um) must land on the package grid, the LEF
       allows flips (SYMMETRY X Y), which mirror the bump map and move the
       pins to other edges, and the pad shape and landing layer were not
       given.
     - Medium
     - Integration notes, section 11.5, gives the grid offset, the 16 um
       pads on Pad joined to the M9 pins through VIA9Pad, orientation N,
       and what FN and FS change.
     - None. The LEF keeps SYMMETRY X Y, and no check holds a top to N
       (open).
   * - R7
     - The DEF gives each supply pin as the net's full-height M9 straps,
       the LEF only the pieces under the bump pads. Six LEF supply shapes
       were slivers clipped by the pad outline, 0.042, 0.058 and 0.158 um
       wide.
     - Low
     - ``flow/handoff/lef.py`` leaves out landings narrower than 0.2 um,
       which fall under the M9 obstruction, so the LEF has 12, 44 and 42
       supply shapes on VDD, VDD_PIX and VSS. Integration notes, sections
       3.2 and 11.4, give the rule and the difference from the DEF, which
       is unchanged.
     - ``make t5-handoff`` (98 supply shapes), and the pin check of ``make
       t5-handoff-check`` at every mode and corner.
   * - R8
     - Integration notes, section 11.4, put the macro row top at 248.7 um,
       where the DEF gives 248.632 um. Specification, section 12.5, gave
       the pixel pins from 4.7 to 80.1 um, where the LEF gives 5.676 to
       79.116 um.
     - Low
     - The notes give the DEF's macro row (x = 2.700 to 328.660 um, y =
       82.032 to 248.632 um), and the specification 248.6 um and pins from
       5.7 to 79.1 um.
     - None needed.
   * - R9
     - Interface, section 6.2, gave D only as at most 36 cycles. D = 34
       appeared only in the notes and the specification.
     - Low
     - Interface, section 6.2, states D = 34 cycles.
     - None needed.
   * - R10
     - The interface keeps the release figures in its base sections and
       overrides them in section 6 only, and the notes gave no programming
       example or GEOMETRY encoding.
     - Low
     - Integration notes, section 11.3, programs a 4096 x 2160 frame
       (GEOMETRY 0x0870_1000, COMMIT 1, CONTROL 1) and gives L = 4,112,
       the first output pixel at 24,706 cycles, the last at cycle 8,906,609
       (7.918 ms), busy one cycle later and the next frame start at cycle
       8,910,704, about 126.2 frames/s.
     - The review's RTL simulation with H = 2,160 and H = 13 (24,706 and
       78,145 cycles). No target repeats it.
   * - R11
     - With ``pwr_pix_rst_n`` held across the release, the notes and the
       interface said "about 5 cycles" and the specification "4 cycles
       after the later of" the two releases. The RTL opens the clamps at
       the 6th clk edge that samples ``pwr_pix_rst_n`` high, and in the
       plain case at the 13th edge that samples ``pwr_iso_en`` low.
     - Low
     - Integration notes, sections 4.2 and 11.9, interface, section 4, and
       specification, section 6.5, give the exact edges.
     - The isolation simulation fails unless the clamps open at the 13th
       edge that samples ``pwr_iso_en`` low and, with ``pwr_pix_rst_n``
       held 10 cycles past the release, at the 6th edge that samples it
       high. Run r24 passed it on the RTL and the netlists of release 1.3
       and the derivative. ``make verify-faults-final`` expects each edge a
       cycle later, and ``make verify-faults`` gives the RTL a release
       count one shorter; both fail on the message "clamps opened at the".
   * - R12
     - Specification, section 6.2, counted 17 pixel scan chain outputs (the
       derivative has 20), and section 12.6 gave 67 clamp and enable nets
       without relating them to the notes' 66 clamps.
     - Low
     - Section 6.2 gives 17 for the releases and 20 for the derivative.
       Section 12.6 splits the 67 nets into the clamp enable and the 66
       clamp outputs, held as 64 AND2x2 and 2 AND2x4 cells on VDD.
     - The clamp cell check of the derivative's sign-off target (66 AND
       clamps, run r21).
   * - R13
     - Integration notes, section 11.9, did not say what a power-down
       keeps.
     - Low
     - Section 11.9 tabulates what is kept on VDD and lost in PD_PIX, and
       when the lost state is restored.
     - None needed.
   * - R14
     - Hold at the pixel outputs is thin at FF. In the test top the earliest
       pixel output changes 29.7 ps after the balance point (179.7 ps),
       21.7 ps past the 8 ps hold uncertainty, and a kit flop's hold of
       11.2 ps leaves +10.5 ps.
     - Medium
     - ``flow/handoff/clocks.tcl`` records the earliest and latest change
       of every output at each corner, and ``clock_summary.py`` writes them
       from the reference arrival into ``reports/clock_to_output.txt``.
       Integration notes, sections 11.6 and 11.10, quote the least figures
       per corner (33.5 ps for ``pix_out_*`` and 32.6 ps for ``axi_*`` at
       FF).
     - ``make t5-handoff`` writes the report, and ``make
       t5-handoff-faults`` drops ``pix_out_valid`` from one corner's list,
       which the summary refuses.
   * - R15
     - Ideal clocks are optimistic. The timer places the block's clock pin
       at minus the model's late and early clock-tree path (312.2 and
       253.1 ps at SS, 189.0 and 155.2 ps at FF) rather than at the balance
       point (292.0 and 179.7 ps). In the test top hold at FF reads
       +33.4 ps instead of +10.5 ps, at SS +87.3 ps instead of +44.0 ps,
       and setup 10 to 22 ps too well. The notes' "puts no further latency
       on the block's clock pins" (section 5.3) holds only with propagated
       clocks.
     - Medium
     - Integration notes, sections 5.3 and 11.6, require propagated clocks
       and give these figures.
     - ``make handoff-test-top`` (``flow/handoff/test_top.tcl``) times
       the func models in a test top with kit registers on ``pix_out_*`` at
       SS and FF, one corner a session, with propagated and with ideal
       clocks. In run r24 ``make t5-handoff-test-top`` gave the figures
       above, and the notes quote the target (sections 5.3 and 11.6).
   * - R16
     - The func models carry arcs from ``pwr_iso_en`` to ``scan_out[19:0]``
       and the shift models from ``scan_en``. The func constraints make the
       first a false path, but integration notes, section 7.2, named only
       the second.
     - Low
     - Section 7.2 names both arcs and both false paths.
     - None needed.
   * - R17
     - Specification, section 12.5, gave the drop of run r19 (0.75%, 1.66%
       and 1.45%), the notes run r21's (1.13%, 1.50% and 1.61%).
       Specification, section 12.6, said axi_clk arrives 25 ps after clk at
       FF, and the views give 32.2 ps.
     - Low
     - Specification, section 12.5, gives run r21's drop run and run r22's
       sign-off drop (VDD 0.56%, VDD_PIX 1.27%, VSS 1.26%), and the notes'
       drop table adds sign-off's column. Section 12.6 and integration
       notes, section 11.6, give 25 ps as the aim and 32.2 ps as delivered.
     - None needed.
   * - R18
     - No document named release 2.0, no run record showed
       ``t5-handoff-check`` and ``t5-handoff-faults`` passing, and the notes
       did not tie the views to the layout.
     - Medium
     - Integration notes, sections 1.2 and 11.1, name release 2.0 and say
       that ``MANIFEST.txt`` names the commit, whether it was clean, and
       the sha256 of the routed database. The README's status and a run
       record are written separately.
     - ``make t5-handoff-check`` and ``t5-handoff-faults`` pass with the
       fixes (below). The run record of release 2.0 is open.
   * - R19
     - The views gave no power by rail. The notes gave 50.5 mW of cells at
       the peak workload's activity and 18 mW of macros, the specification
       56.16 mW on the workload, and the top needs the VDD and VDD_PIX
       currents.
     - Medium
     - ``flow/handoff/ir_report.py`` takes each rail's power from the drop
       run's log into ``reports/ir/rail_power.txt``, with currents, as
       estimates on the typical-only macro model. Integration notes,
       section 11.5, explains the two activities and tabulates both.
     - ``make t5-handoff`` (VDD 4.00 mW, VDD_PIX 64.3 mW, VSS 68.3 mW).
       ``make handoff-faults`` gives the report a log without the power of
       VDD_PIX, and it fails with "gives no power for VDD_PIX" (run r24).
       The report now reads each rail's power only within that rail's
       part of the log. Before, a rail without its line took the next
       rail's figure, and the refusal named the wrong rail.
   * - R20
     - Integration notes, section 11.6, compared with release 1.3's hand-off
       summary (+31.7 and +8.2 ps), while section 1.5 and the README quote
       its sign-off (+38.0 and +6.5 ps). Section 11.8 gave "1.47% of
       58,609", a count without the 864 spares of the 59,473 placed cells.
     - Low
     - Section 11.6 names each source and gives both pairs. Section 11.8
       and specification, section 12.6, give 1.45% of the 59,473 placed
       cells and 1.47% of the 58,609 others.
     - None needed.

The views of release 2.0 were written again with these fixes (``make
t5-handoff t5-handoff-check t5-handoff-faults``) from the routed database of
the layout of record, without rerunning any stage of the layout, in under 4
minutes. The new check and reports gave the lines below, and every broken
input was rejected. ``make -n g1125-handoff`` still parses for the other
layouts::

    LEF: 216 signal pins, 32 bumps with 98 supply shapes on M9
    Abstract check passed: M9 closed over the 377.058 x 251.372 um outline
    Abstract check: M9 is open over (0.0000, 208.6860) to (377.0580, 251.3720)
    Abstract check FAILED: the top could route over the 377.058 x 251.372 um outline
    clock summary: corner TT lacks the outputs pix_out_valid
    Budget check passed: every model arc within 1.0 ps of the routed design
    handoff-faults: every check rejected its broken input

The review and its fixes leave the points below unchecked.

- The views of releases 1.1 to 1.3 were not written again with the fixes,
  because their layouts were not built where the fixes were run, so their
  M9 obstruction, supply shapes and new reports have not been seen.
- The test top timed the func models alone, at SS and FF, with one kit flop
  at a 20 ps clock slew. The iso and shift models and TT were not timed in a
  top, and the clock-to-output report is not compared with the models.
- The GDS was checked for its top cell, outline and macros only, and the
  DEF against the LEF, the power intent and the notes, not against the GDS.
  No DRC, LVS, antenna or electromigration check ran on the views.
- The 4096-pixel frames were simulated on the RTL only. The edges of R1 and
  R11 are asserted by the isolation simulation since run r24.
- Sign-off's power by rail is read from its own drop logs of run r22 and is
  not part of the views.

11 Review of release 1.4
========================

The plan of release 1.4 (specification, section 13) was reviewed against the
requirements and defect K2 before it was signed off. The reviewer read the
RTL and the routed netlists of releases 1.3 and 1.4, evaluated the D cones of
``read_total`` and of ``axi_rdata[16]`` in both netlists over every state of
their inputs, and simulated the RTL and the routed netlist of release 1.4
through frames of width 4,096 at the shortest and longer line periods, with
heights from 11 to 4,096. The findings are in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Release 1.4's testbench was release 1.1's, which expects INFO to read
       0x00020A04. On the release 1.4 RTL and routed netlist the axi and
       resets runs failed (``register 018 reads 00030a04, expected
       00020a04``), so the release bars could not pass.
     - High
     - ``r14/tb.patch`` expects 0x00030A04 and checks each INFO field
       (VERSION, LINE_MEMORIES, TAPS) in the axi run.
     - Sign-off's bench and gatesim on release 1.4; ``make version-check``
       runs the axi test on release 1.3's RTL and requires ``INFO.VERSION
       reads 0002, expected 0003``.
   * - S2
     - No run of the bench used a frame wider than 256 pixels, so the
       bench passed on release 1.4's RTL with the release 1.3 line put back.
       A frame of width 4,096 at L = 4,112 fails there and passes on release
       1.4, on the RTL and the routed netlists.
     - High
     - The wide test (``+test=wide``) plays frames of width 4,096 at L = W +
       16 and at a longer period, then 4,094 and 16 pixels, each pixel
       against the model, and is one of the design's bench runs.
     - ``make k2-check`` requires the test to fail on release 1.3's RTL with
       pixel mismatches only and to pass on release 1.4's, in CI. Sign-off's
       gatesim runs it on the routed netlist.
   * - S3
     - The interface gave INFO's reset value as 0x00020A04 and VERSION as
       0x0002 with no word on release 1.4, and the integration notes did not
       mention release 1.4 and still sent a chip with rows of 4,096 pixels to
       the derivative, though ``make handoff`` writes release 1.4's views.
     - Low
     - Interface, section 3, gives INFO and VERSION for each release.
       Integration notes, section 12, describes release 1.4, its views and
       which layout a chip takes.
     - None (documents).
   * - S4
     - The report of the paths through the spares printed the slack a
       thousand times too large under a ps label.
     - Low
     - ``flow/metal_eco_paths.tcl`` prints the timer's slack, which is in ps.
       Its figure through XNOR A (+328.8 ps) lies within 9 ps of sign-off's
       slack at ``read_total[11]/D`` with derates (+337.6 ps).
     - ``make r14-metal-eco-paths``, run r25.
   * - S5
     - The specification cited a run record for the model, the first form
       of the change and the slack, and no such record existed.
     - Low
     - Run record r25 and the run table.
     - None.

The review found the change itself sound. Both D cones equal the patched
RTL for every state: ``read_total`` for all 8,192 widths, and
``axi_rdata[16]`` over the 16,384 states of its 14 leaf flops. The release
1.3 cones differ from the patched RTL at exactly the 4,096 widths with bit 12
set. The DEF of release 1.4 differs from release 1.3's in exactly 11 nets,
with no component or supply net changed and no shape above Metal3 added. The
AO21 reads no pixel net, directly or through the XNOR. The controller has no
other 12-bit quantity that is wrong at 4,096 (``half_last`` wraps to 2,047 as
it must), and 16-million-pixel frames of 4,096 by 4,096 pass on the RTL.

The review leaves these points unchecked.

- The DRC ran on 168 of the 840 windows, and its markers in the rules that
  sign-off does not judge were not compared with release 1.3's.
- Gate-level runs were without delays, and the frame of 4,096 by 4,096
  pixels ran on the RTL only.
- The four mutants that survive the draw are those of release 1.3, argued in
  section 4. They were not run again on release 1.4's RTL.

12 Review of releases 1.5 and 2.1
=================================

The RTL change of releases 1.5 and 2.1 (specification, sections 14.1 and
14.2) was reviewed against the interface before layout. Both RTL trees were
built from their patches and run through the project's bench and through
benches of the review's own: 400 SOF_EARLY drops at every cycle of the
late rows and flush lines (480 in the five-tap build), 360 LINE_LENGTH drops
each followed by a frame start 1 to 24 cycles later, frame starts swept from
the end of the flush to the legal blanking, and falls of ``axi_rst_n`` at
seven phases of axi_clk with the outputs sampled every 0.1 ns. The findings
are in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - U1
     - A frame that is not dropped loses the end of its last row when the
       next ``pix_in_sof`` comes after its flush but with less vertical
       blanking than the interface requires (four-tap: W = 16, H = 11, L =
       40, next start 228 to 242 cycles after row 10, 160 of 176 pixels
       leave). No error reports it.
     - Low
     - None in the RTL: the stream breaks the blanking rule. Interface,
       sections 2.3 and 5, and specification, section 14.1, give the loss
       (at most 17 pixels).
     - The review's sweep. The testbench's power test treats those pixels
       as dropped.
   * - U2
     - A write whose READY was raised at the edge before the fall of
       ``axi_rst_n`` still changed its register at the next edge, though the
       port showed no handshake: ENABLE was 1 for two axi_clk cycles and a
       frame was accepted and output (176 pixels).
     - Medium
     - The write strobes and the write response take the same gated
       handshake as AWREADY and WREADY (specification, section 14.2).
     - The resets test offers a CONTROL write as ``axi_rst_n`` falls and
       fails if a frame is then accepted; ``make mend-checks`` requires it to
       fail before the mend and pass after it.
   * - U3
     - The patches came without a bench change: the existing tests failed on
       INFO alone and passed without the mends, so neither defect was
       tested, and the version tables were not updated.
     - Low
     - ``r15/tb.patch`` and ``t21/tb.patch`` (dropped frames under a
       waiting set, the reset checks, INFO 0x0004), written from the
       interface. Interface, section 3, and specification,
       section 14.3, give the versions.
     - ``make mend-checks`` and ``version-check``, in CI.

The review found the rest sound. The deepest pixel of a dropped frame stays
17 cycles after a loading frame start in every drop that was simulated, with
and without the mend, so the counts of 31 and 34 cycles cover it. The next
frame's pixels, ``pwr_pix_busy``, the events and the counters are unchanged,
rejected and ignored frame starts load nothing, and a pixel reset clears the
counter with the pipe. No READY or VALID output was high between the fall
of ``axi_rst_n`` and the bank's exit from reset at any phase, a request at
the exit is taken as in release 1.4, and no flop of the bank reads the gated
outputs.

The review leaves these points unchecked.

- The review did not run the reset-crossing check (sign-off's crossing
  check later passed on both layouts).
- LINE_PERIOD and overdue-line drops were argued from the RTL, since they
  share the drop signal, and not simulated in the review (the bench
  simulates one LINE_PERIOD case).
- The AND of the synchronizer's output with a tied scan input is untestable
  at stuck-at-1 in capture; the block keeps no coverage figure.
