// ----------------------------------------------------------------------------
// formal_reset.sv
// Reset assumption of the property checks
// ----------------------------------------------------------------------------

// The reset is asserted from the start, and every assertion lasts at least
// CYCLES clock edges
module formal_reset #(
    parameter CYCLES = 4
) (
    input wire clock,
    input wire reset
);

    reg       started = 1'b0;
    reg [3:0] length  = 4'd0;

    always @(posedge clock) begin
        started <= 1'b1;
        length  <= !reset ? 4'd0 : (length == 4'd15) ? length : length + 4'd1;
    end

    always @* begin
        if (!started)
            assume (reset);
        if (length != 4'd0 && length < CYCLES)
            assume (reset);
    end

endmodule
