// ----------------------------------------------------------------------------
// sequential_cells.sv
// LVT and SLVT flop models for netlist simulation
// ----------------------------------------------------------------------------

// The kit ships Verilog for the RVT flavour only, and its flops keep their
// state inside a UDP. These models keep it in a plain variable named state,
// so a testbench can force a flop to X and release it with X still stored.

`define SCAN_FLOP(name)                                      \
module name (output wire QN, input wire D, SE, SI, CLK);     \
    reg state;                                               \
    always @(posedge CLK) state <= SE ? SI : D;              \
    assign QN = ~state;                                      \
endmodule

`define PLAIN_FLOP(name)                                     \
module name (output wire QN, input wire D, CLK);             \
    reg state;                                               \
    always @(posedge CLK) state <= D;                        \
    assign QN = ~state;                                      \
endmodule

// Both controls low gives QN = 0, as in the kit's table.
`define SET_RESET_FLOP(name)                                 \
module name (output wire QN, input wire D, RESETN, SETN, CLK); \
    reg state;                                               \
    always @(posedge CLK or negedge RESETN or negedge SETN)  \
        if (!SETN)                                           \
            state <= 1'b1;                                   \
        else if (!RESETN)                                    \
            state <= 1'b0;                                   \
        else                                                 \
            state <= D;                                      \
    assign QN = ~state;                                      \
endmodule

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// ----------------------------------------------------------------------------
// Plain flops
// ----------------------------------------------------------------------------

`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_SL)

`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

// ----------------------------------------------------------------------------
// Physical cells
// ----------------------------------------------------------------------------

module TAPCELL_ASAP7_75t_L;
endmodule

`undef SCAN_FLOP
`undef PLAIN_FLOP
`undef SET_RESET_FLOP
