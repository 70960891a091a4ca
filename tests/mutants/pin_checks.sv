// ----------------------------------------------------------------------------
// pin_checks.sv
// Macro write data and clock gates during the derivative's bench
// ----------------------------------------------------------------------------

// Sign-off refuses a bench that reaches inside the design, so these checks
// are bound into the macro and clock gate models by the project's own bench
// runs alone.

// ============================================================================
// Line memory write data
// ============================================================================

// The write data may change only into a cycle in which the macro writes, or
// into one in which it is idle (ce_in and we_in low after a pixel reset cut
// a write short). The pins are sampled at the falling edge, where every
// channel register has settled.
module line_memory_pin_check (
  input wire        clock,
  input wire        chip_enable,
  input wire        write_enable,
  input wire [38:0] write_data
);

  logic [38:0] data_before;
  bit          sampled;

  always @(negedge clock) begin
    if (sampled && write_data !== data_before)
      assert (chip_enable === write_enable)
      else $error("%m: write data changed into a cycle with ce_in %b and we_in %b", chip_enable, write_enable);
    data_before = write_data;
    sampled     = 1'b1;
  end

endmodule

// ============================================================================
// Clock gates
// ============================================================================

// With scan_en low, a gate whose enable is low at a rising clock edge passes
// no edge. The enable is taken at the rising edge, where the cell's latch
// closes on it, and the gated edges are counted up to the falling edge.
module clock_gate_check (
  input wire clock,
  input wire enable,
  input wire gated_clock,
  input wire scan_enable
);

  bit          armed;
  bit          closed;
  int unsigned gated_edges;
  int unsigned edges_before;

  always @(posedge gated_clock)
    gated_edges++;

  always @(posedge clock)
    closed = armed && enable === 1'b0 && scan_enable === 1'b0;

  always @(negedge clock) begin
    if (closed)
      assert (gated_edges == edges_before)
      else $error("%m: the gate passed a clock edge with its enable and scan_en low");
    edges_before = gated_edges;
    armed        = 1'b1;
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind fakeram7_2048x39 line_memory_pin_check u_pin_check (
  .clock        (clk),
  .chip_enable  (ce_in),
  .write_enable (we_in),
  .write_data   (wd_in)
);

// The bench's scan_en stands for functional operation, not the cell's test
// pin, so that a gate whose test pin is tied high is judged too.
bind ICGx1_ASAP7_75t_L clock_gate_check u_gate_check (
  .clock       (CLK),
  .enable      (ENA),
  .gated_clock (GCLK),
  .scan_enable (binned_demosaic_tb.scan_en)
);
