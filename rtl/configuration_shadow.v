// ----------------------------------------------------------------------------
// configuration_shadow.v
// Frame-start copy of the committed configuration
// ----------------------------------------------------------------------------

module configuration_shadow #(
    parameter CONFIG_BITS = 580
) (
    input  wire                   clock,
    input  wire                   load,
    input  wire [CONFIG_BITS-1:0] configuration_in,
    output reg  [CONFIG_BITS-1:0] configuration_out
);

    always @(posedge clock) begin
        if (load)
            configuration_out <= configuration_in;
    end

endmodule
