// ----------------------------------------------------------------------------
// line_memory.v
// Line buffer macro with its channel registers
// ----------------------------------------------------------------------------

module line_memory (
    input  wire        clock,
    input  wire        datapath_clock,
    input  wire        reset,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [10:0] address,
    input  wire [23:0] write_data,
    output wire [23:0] read_data
);

    // ------------------------------------------------------------------------
    // Channel registers
    // ------------------------------------------------------------------------

    // The macro pins sit far up the channel, so every input is registered
    // here and the run to the pins carries no logic.
    reg        macro_enable;
    reg        macro_write;
    reg [10:0] macro_address;
    reg [23:0] macro_data;

    always @(posedge clock) begin
        if (reset) begin
            macro_enable <= 1'b0;
            macro_write  <= 1'b0;
        end else begin
            macro_enable <= chip_enable;
            macro_write  <= write_enable;
        end
    end

    always @(posedge datapath_clock) begin
        if (chip_enable) begin
            macro_address <= address;
        end
        if (chip_enable & write_enable) begin
            macro_data <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    // Bits 38:24 are written 0 and never read
    wire [14:0] unused_read_data;

    fakeram7_2048x39 u_macro (
        .clk     (clock),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   ({15'd0, macro_data}),
        .rd_out  ({unused_read_data, read_data})
    );

endmodule
