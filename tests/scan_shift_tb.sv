// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of every scan chain on the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    // Flop counts of the chain groups, read from the netlist
    `include "chain_groups.svh"

    localparam int CHAINS       = 20;
    localparam int PATTERN_BITS = 96;
    localparam real PERIOD      = 10.0;

    // ------------------------------------------------------------------------
    // Expected lengths
    // ------------------------------------------------------------------------

    // Chains 0 to 15 share the pixel flops, 16 to 18 the register flops and
    // 19 takes the always-on clk flops, each group cut into near-equal parts.
    function automatic int part_length(int total, int parts, int part);
        return (part + 1) * total / parts - part * total / parts;
    endfunction

    function automatic int expected_length(int chain);
        if (chain < 16)
            return part_length(PIXEL_FLOPS, 16, chain);
        else if (chain < 19)
            return part_length(REGISTER_FLOPS, 3, chain - 16);
        else
            return CORE_FLOPS;
    endfunction

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        scan_en = 1'b1;

    // scan_in is unknown until the pattern starts, so that no known bit is
    // shifted in ahead of it by the first clock edge.
    logic [19:0] scan_in = 'x;
    wire  [19:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) axi_clk = ~axi_clk;

    binned_demosaic dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (1'b1),
        .axi_rst_n     (1'b1),
        .pix_in_valid  (1'b0),
        .pix_in_sof    (1'b0),
        .pix_in_eol    (1'b0),
        .pix_in_data   (12'd0),
        .pix_out_valid (),
        .pix_out_sof   (),
        .pix_out_eol   (),
        .pix_out_data  (),
        .axi_awvalid   (1'b0),
        .axi_awready   (),
        .axi_awaddr    (12'd0),
        .axi_wvalid    (1'b0),
        .axi_wready    (),
        .axi_wdata     (32'd0),
        .axi_wstrb     (4'd0),
        .axi_bvalid    (),
        .axi_bready    (1'b0),
        .axi_bresp     (),
        .axi_arvalid   (1'b0),
        .axi_arready   (),
        .axi_araddr    (12'd0),
        .axi_rvalid    (),
        .axi_rready    (1'b0),
        .axi_rdata     (),
        .axi_rresp     (),
        .pwr_iso_en    (1'b0),
        .pwr_pix_rst_n (1'b1),
        .pwr_pix_busy  (),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // 0011 0011 leads in, then a maximal 7-bit LFSR, so that a copy shifted
    // by a few bits, or its complement, cannot pass for the pattern.
    logic [PATTERN_BITS-1:0] pattern;

    initial begin
        automatic logic [6:0] lfsr = 7'h5B;
        pattern[7:0] = 8'b1100_1100;
        for (int bit_index = 8; bit_index < PATTERN_BITS; bit_index++) begin
            pattern[bit_index] = lfsr[0];
            lfsr = {lfsr[5:0], lfsr[6] ^ lfsr[5]};
        end
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    int longest;
    int first_known [CHAINS];
    bit inverted    [CHAINS];
    int mismatches  [CHAINS];

    initial begin
        automatic int failures = 0;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_known[chain] = -1;
            mismatches[chain]  = 0;
            if (expected_length(chain) > longest)
                longest = expected_length(chain);
        end

        // Bit s enters every chain at edge s, and a chain of N flops shows
        // it after edge s + N - 1. Outputs are sampled after each edge.
        for (int edge_index = 0; edge_index < longest + PATTERN_BITS; edge_index++) begin
            @(negedge clk);
            scan_in = (edge_index < PATTERN_BITS) ? {CHAINS{pattern[edge_index]}} : '0;
            @(posedge clk);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int offset = edge_index - expected_length(chain) + 1;
                if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
                    first_known[chain] = edge_index;
                    inverted[chain] = scan_out[chain] !== pattern[0];
                end
                if (offset >= 0 && offset < PATTERN_BITS
                        && scan_out[chain] !== (pattern[offset] ^ inverted[chain]))
                    mismatches[chain]++;
            end
        end

        // Report
        $display("chain  length  seen  polarity   mismatches");
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int seen = first_known[chain] + 1;
            automatic bit good = first_known[chain] >= 0 && seen == expected_length(chain)
                       && mismatches[chain] == 0;
            $display("%5d  %6d  %4d  %s  %10d  %s", chain, expected_length(chain),
                     seen, inverted[chain] ? "inverted" : "true    ", mismatches[chain],
                     good ? "pass" : "FAIL");
            if (!good)
                failures++;
        end

        if (failures != 0)
            $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
        else
            $display("scan shift: all %0d chains pass", CHAINS);
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD * 5000);
        $error("scan shift: watchdog expired");
        $finish;
    end

endmodule
