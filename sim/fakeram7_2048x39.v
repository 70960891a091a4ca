// ----------------------------------------------------------------------------
// fakeram7_2048x39.v
// Write-replacing behavioural model of the line memory macro
// ----------------------------------------------------------------------------

module fakeram7_2048x39 (
    output reg  [38:0] rd_out,
    input  wire [10:0] addr_in,
    input  wire        we_in,
    input  wire [38:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [38:0] storage [0:2047];

    // A write replaces the word, and the read in the same cycle returns the
    // old word. With ce_in low the read data is unknown, as in the macro.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                storage[addr_in] <= wd_in;
            rd_out <= storage[addr_in];
        end else begin
            rd_out <= {39{1'bx}};
        end
    end

endmodule
