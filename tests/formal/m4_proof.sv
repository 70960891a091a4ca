// ----------------------------------------------------------------------------
// m4_proof.sv
// Source memory of one slot against the RTL's load
// ----------------------------------------------------------------------------

// The mutated copy runs with free inputs, and beside it the slot's source
// register as the RTL loads it, at start_delay[0]. The two must agree at
// every gated edge with emit_start, the only edge that reads the register.
module m4_proof #(
    parameter SLOT = 4
) (
    input wire         pixel_reset,
    input wire         pix_in_valid,
    input wire         pix_in_sof,
    input wire         pix_in_eol,
    input wire [11:0]  pix_in_data,
    input wire         enable,
    input wire [499:0] configuration,
    input wire         scan_en
);

    wire clk;

    formal_clock u_clock (
        .clock (clk)
    );

    formal_reset #(
        .CYCLES (1)
    ) u_reset (
        .clock (clk),
        .reset (pixel_reset)
    );

    pixel_domain_mutant #(
        .TAPS        (5),
        .CONFIG_BITS (500)
    ) dut (
        .clk           (clk),
        .scan_en       (scan_en),
        .pixel_reset   (pixel_reset),
        .pix_in_valid  (pix_in_valid),
        .pix_in_sof    (pix_in_sof),
        .pix_in_eol    (pix_in_eol),
        .pix_in_data   (pix_in_data),
        .enable        (enable),
        .configuration (configuration),
        .pixel_valid   (),
        .pixel_sof     (),
        .pixel_eol     (),
        .pixel_data    (),
        .busy          (),
        .events        (),
        .scan_in       (20'd0),
        .scan_out      ()
    );

    // ------------------------------------------------------------------------
    // Checked from the first unit reset on
    // ------------------------------------------------------------------------

    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (dut.unit_reset)
            reset_seen <= 1'b1;

    // ------------------------------------------------------------------------
    // Lemmas of the line buffer controller
    // ------------------------------------------------------------------------

    wire        read_start    = dut.u_line_buffer.read_start;
    wire [3:0]  start_delay   = dut.u_line_buffer.start_delay;
    wire [4:0]  starts        = {start_delay, read_start};
    wire        rows_started  = dut.u_line_buffer.rows_started;
    wire        rows_done     = rows_started && dut.u_line_buffer.out_remaining == 13'd0;
    wire        row_emitting  = dut.u_line_buffer.emit_active || dut.u_line_buffer.select_valid;

    // The read mark stays READ_LEAD (7) cycles before the measured period,
    // so read starts are a line period apart and at most one is in the start
    // delay. The frame and its rows stay open while one is, and after the
    // last row no read starts until the frame ends.
    always @(posedge clk)
        if (reset_seen) begin
            assert (!dut.u_line_buffer.measured || dut.u_line_buffer.read_mark == dut.u_line_buffer.period - 16'd7);
            assert ((starts & (starts - 5'd1)) == 5'd0);
            assert (start_delay == 4'd0 || (dut.u_line_buffer.frame_active && rows_started));
            assert (!(row_emitting && dut.u_line_buffer.select_row_last) || rows_done);
            assert (!(dut.u_line_buffer.column_valid && dut.u_line_buffer.column_row_last) || rows_done);
        end

    // ------------------------------------------------------------------------
    // Property
    // ------------------------------------------------------------------------

    reg [3:0] source_kept;

    always @(posedge dut.line_buffer_clock) begin
        if (start_delay[0])
            source_kept <= dut.u_line_buffer.g_slot[SLOT].source;
        if (reset_seen && dut.u_line_buffer.emit_start)
            assert (dut.u_line_buffer.g_slot[SLOT].source_memory == source_kept);
    end

endmodule
