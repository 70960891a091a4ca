// ----------------------------------------------------------------------------
// m1_bound.sv
// Line memory pins of the RTL and of its mutated copy
// ----------------------------------------------------------------------------

// Both copies take the same free inputs from reset on. Every macro must see
// the same enable and write, the same address while enabled and the same
// data whenever it writes, which is all that the macro samples.
module m1_bound (
    input wire         pixel_reset,
    input wire         pix_in_valid,
    input wire         pix_in_sof,
    input wire         pix_in_eol,
    input wire [11:0]  pix_in_data,
    input wire         enable,
    input wire [499:0] configuration,
    input wire         scan_en
);

    localparam MEMORIES = 12;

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

    pixel_domain #(
        .TAPS        (5),
        .CONFIG_BITS (500)
    ) original (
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

    pixel_domain_mutant #(
        .TAPS        (5),
        .CONFIG_BITS (500)
    ) mutant (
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

    // Checked once both copies have taken a unit reset, whose register may
    // power up differently in each
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (original.unit_reset && mutant.unit_reset)
            reset_seen <= 1'b1;

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    genvar memory;

    generate
        for (memory = 0; memory < MEMORIES; memory = memory + 1) begin : g_memory
            wire        enabled       = original.u_line_buffer.u_memory[memory].macro_enable;
            wire        written       = original.u_line_buffer.u_memory[memory].macro_write;
            wire [10:0] address       = original.u_line_buffer.u_memory[memory].macro_address;
            wire [23:0] data          = original.u_line_buffer.u_memory[memory].macro_data;
            wire        other_enabled = mutant.u_line_buffer.u_memory[memory].macro_enable;
            wire        other_written = mutant.u_line_buffer.u_memory[memory].macro_write;
            wire [10:0] other_address = mutant.u_line_buffer.u_memory[memory].macro_address;
            wire [23:0] other_data    = mutant.u_line_buffer.u_memory[memory].macro_data;

            always @(posedge clk)
                if (reset_seen) begin
                    assert (enabled == other_enabled && written == other_written);
                    assert (!enabled || address == other_address);
                    assert (!(enabled && written) || data == other_data);
                end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Reach of the bound
    // ------------------------------------------------------------------------

    always @(posedge clk)
        if (reset_seen) begin
            cover (original.u_line_buffer.u_memory[0].macro_enable && original.u_line_buffer.u_memory[0].macro_write);
            cover (original.u_line_buffer.u_memory[9].macro_enable);
        end

endmodule
