// ----------------------------------------------------------------------------
// line_memory.v
// Wrapper of one line buffer macro
// ----------------------------------------------------------------------------

module line_memory (
    input  wire        clock,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [10:0] address,
    input  wire [38:0] write_data,
    output wire [38:0] read_data
);

    fakeram7_2048x39 u_macro (
        .clk     (clock),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
