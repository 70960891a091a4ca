// ----------------------------------------------------------------------------
// reset_synchronizer.v
// Asynchronous assertion, synchronous release of a reset
// ----------------------------------------------------------------------------

module reset_synchronizer (
    input  wire clock,
    input  wire reset_n_in,
    output wire reset
);

    reg [1:0] release_chain;
    reg [1:0] reset_pipeline;

    // Synchronizer
    always @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in)
            release_chain <= 2'b00;
        else
            release_chain <= {release_chain[0], 1'b1};
    end

    // Plain stages
    // These flops have no asynchronous input, so every reset taken from
    // them is fully synchronous and can be timed as ordinary data.
    always @(posedge clock) begin
        reset_pipeline[0] <= ~release_chain[1];
        reset_pipeline[1] <= reset_pipeline[0];
    end

    assign reset = reset_pipeline[1];

endmodule
