// ----------------------------------------------------------------------------
// m3_proof.sv
// Flag tail_next of the mutated copy against the RTL's
// ----------------------------------------------------------------------------

// The mutated copy runs with free inputs, and beside it tail_next as the RTL
// loads it, cleared by the controller's reset. The two must agree whenever
// that reset is low, since only then is the flag read. RESET_CYCLES is the
// shortest pixel reset that the inputs may give.
module m3_proof #(
    parameter RESET_CYCLES = 4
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
        .CYCLES (RESET_CYCLES)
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

    reg reset_seen = 1'b0;
    reg tail_kept;

    wire controller_reset = dut.u_line_buffer.reset;

    always @(posedge clk) begin
        if (controller_reset)
            reset_seen <= 1'b1;
        tail_kept <= controller_reset ? 1'b0 : dut.u_line_buffer.tail_ahead;
        if (reset_seen && !controller_reset)
            assert (dut.u_line_buffer.tail_next == tail_kept);
    end

endmodule
