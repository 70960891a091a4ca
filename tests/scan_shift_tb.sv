// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of every scan chain on the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    // Chain and flop counts of the chain groups, read from the netlist
    `include "chain_groups.svh"

    localparam int PATTERN_BITS = 96;
    localparam real PERIOD      = 10.0;

    // ------------------------------------------------------------------------
    // Expected lengths
    // ------------------------------------------------------------------------

    // Each chain is as long as the netlist's trace from its scan input
    function automatic int expected_length(int chain);
        return CHAIN_LENGTH[chain];
    endfunction

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        scan_en = 1'b1;

    // scan_in is unknown until the pattern starts, so that no known bit is
    // shifted in ahead of it by the first clock edge.
    logic [CHAINS-1:0] scan_in = 'x;
    wire  [CHAINS-1:0] scan_out;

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
    // Strobe protocol
    // ------------------------------------------------------------------------

    // scan_en reaches the pixel scan outputs through the clamp enable, and
    // the shift mode leaves that path untimed. The tester must therefore
    // strobe scan_out only once scan_en has been steady for a whole shift
    // cycle.
    realtime scan_en_changed = 0.0;
    int      early_strobes   = 0;

    always @(scan_en)
        scan_en_changed = $realtime;

    task automatic strobe(output logic [CHAINS-1:0] value);
        assert ($realtime - scan_en_changed >= PERIOD)
        else begin
            early_strobes++;
            $error("scan shift: scan_out strobed %0.2f ns after scan_en changed", $realtime - scan_en_changed);
        end
        value = scan_out;
    endtask

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    int longest;
    int first_known [CHAINS];
    bit inverted    [CHAINS];
    int mismatches  [CHAINS];

    initial begin
        automatic int failures = 0;
        logic [CHAINS-1:0] sample;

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
            strobe(sample);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int offset = edge_index - expected_length(chain) + 1;
                if (first_known[chain] < 0 && !$isunknown(sample[chain])) begin
                    first_known[chain] = edge_index;
                    inverted[chain] = sample[chain] !== pattern[0];
                end
                if (offset >= 0 && offset < PATTERN_BITS
                        && sample[chain] !== (pattern[offset] ^ inverted[chain]))
                    mismatches[chain]++;
            end
        end

        // Back to capture, with one more strobe a whole cycle later, or at
        // the next edge with +strobe_after_scan_en, which breaks the protocol
        @(negedge clk);
        scan_en = 1'b0;
        if (!$test$plusargs("strobe_after_scan_en"))
            @(negedge clk);
        @(posedge clk);
        #(PERIOD / 4);
        strobe(sample);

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

        if (early_strobes != 0)
            $error("scan shift: strobes within a shift cycle of a scan_en change: %0d", early_strobes);
        if (failures != 0)
            $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
        else if (early_strobes == 0)
            $display("scan shift: all %0d chains pass", CHAINS);
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD * (PIXEL_FLOPS + REGISTER_FLOPS + CORE_FLOPS + PATTERN_BITS + 16));
        $error("scan shift: watchdog expired");
        $finish;
    end

endmodule
