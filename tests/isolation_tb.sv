// ----------------------------------------------------------------------------
// isolation_tb.sv
// Unknown-value checks of resets and pixel power-down
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module isolation_tb;

    import binned_demosaic_model::*;

    localparam real CLOCK_PERIOD = 10.0;

    // The frame, latency and kernel map follow the model's TAPS: 31 cycles
    // beyond the line delay at four taps, 34 at five (specification,
    // sections 3.3 and 12.4), and one vertical kernel a plane at odd TAPS.
    localparam int WIDTH   = 16;
    localparam int HEIGHT  = 2 * TAPS + 3;
    localparam int LINE    = WIDTH + 16;
    localparam int LATENCY = (TAPS + 1) * LINE + (TAPS == 5 ? 34 : 31);
    localparam int SIDES   = TAPS % 2 == 1 ? 1 : 2;

    localparam logic [11:0] ADDRESS_CONTROL  = 12'h000;
    localparam logic [11:0] ADDRESS_COMMIT   = 12'h004;
    localparam logic [11:0] ADDRESS_STATUS   = 12'h008;
    localparam logic [11:0] ADDRESS_GEOMETRY = 12'h00C;
    localparam logic [11:0] ADDRESS_CFA      = 12'h010;
    localparam logic [11:0] ADDRESS_STEER    = 12'h014;
    localparam logic [11:0] ADDRESS_OFFSET   = 12'h020;
    localparam logic [11:0] ADDRESS_VKERNEL  = 12'h100;
    localparam logic [11:0] ADDRESS_HKERNEL  = 12'h200;

    localparam int STATUS_ISOLATED = 9;

    // Forces of the switched rail and the always-on watch list
    `include "power_domain.svh"

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------

    logic clk     = 1'b0;
    logic axi_clk = 1'b0;

    // axi_clk rises with every second rise of clk, in the same time step
    initial forever begin
        #(CLOCK_PERIOD / 2);
        clk     = 1'b1;
        axi_clk = ~axi_clk;
        #(CLOCK_PERIOD / 2);
        clk     = 1'b0;
    end

    logic        rst_n         = 1'b0;
    logic        axi_rst_n     = 1'b0;
    logic        pix_in_valid  = 1'b0;
    logic        pix_in_sof    = 1'b0;
    logic        pix_in_eol    = 1'b0;
    logic [11:0] pix_in_data   = '0;
    logic        axi_awvalid   = 1'b0;
    logic [11:0] axi_awaddr    = '0;
    logic        axi_wvalid    = 1'b0;
    logic [31:0] axi_wdata     = '0;
    logic [3:0]  axi_wstrb     = '0;
    logic        axi_bready    = 1'b0;
    logic        axi_arvalid   = 1'b0;
    logic [11:0] axi_araddr    = '0;
    logic        axi_rready    = 1'b0;
    logic        pwr_iso_en    = 1'b0;
    logic        pwr_pix_rst_n = 1'b1;

    wire        pix_out_valid;
    wire        pix_out_sof;
    wire        pix_out_eol;
    wire [35:0] pix_out_data;
    wire        axi_awready;
    wire        axi_wready;
    wire        axi_bvalid;
    wire [1:0]  axi_bresp;
    wire        axi_arready;
    wire        axi_rvalid;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire        pwr_pix_busy;
    wire [SCAN_CHAINS-1:0] scan_out;

    binned_demosaic dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (rst_n),
        .axi_rst_n     (axi_rst_n),
        .pix_in_valid  (pix_in_valid),
        .pix_in_sof    (pix_in_sof),
        .pix_in_eol    (pix_in_eol),
        .pix_in_data   (pix_in_data),
        .pix_out_valid (pix_out_valid),
        .pix_out_sof   (pix_out_sof),
        .pix_out_eol   (pix_out_eol),
        .pix_out_data  (pix_out_data),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_awaddr    (axi_awaddr),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_bresp     (axi_bresp),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .pwr_iso_en    (pwr_iso_en),
        .pwr_pix_rst_n (pwr_pix_rst_n),
        .pwr_pix_busy  (pwr_pix_busy),
        .scan_en       (1'b0),
        .scan_in       ('0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------------

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $error("isolation: %s at %0t", message, $time);
    endfunction

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------

    longint cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    bit check_outputs  = 1'b0;
    bit check_always_on = 1'b0;

    // Isolation counts
    int isolated_cycles   = 0;
    int unknown_outputs   = 0;
    int unknown_always_on = 0;
    int output_bits       = 0;

    // Frame counts after the rail returns
    int pixels_compared = 0;
    int mismatches      = 0;

    typedef struct {
        logic [35:0] data;
        logic        sof;
        logic        eol;
        longint      cycle;
    } output_pixel_t;

    output_pixel_t captured [$];

    `define UNKNOWN_PORT(port) if ($isunknown(port)) names = {names, " ", `"port`"};

    function automatic string unknown_ports();
        string names = "";
        `UNKNOWN_PORT(pix_out_valid)
        `UNKNOWN_PORT(pix_out_sof)
        `UNKNOWN_PORT(pix_out_eol)
        `UNKNOWN_PORT(pix_out_data)
        `UNKNOWN_PORT(pwr_pix_busy)
        `UNKNOWN_PORT(axi_awready)
        `UNKNOWN_PORT(axi_wready)
        `UNKNOWN_PORT(axi_bvalid)
        `UNKNOWN_PORT(axi_bresp)
        `UNKNOWN_PORT(axi_arready)
        `UNKNOWN_PORT(axi_rvalid)
        `UNKNOWN_PORT(axi_rdata)
        `UNKNOWN_PORT(axi_rresp)
        for (int chain = 0; chain < SCAN_CHAINS; chain++)
            if ($isunknown(scan_out[chain]))
                names = {names, $sformatf(" scan_out[%0d]", chain)};
        return names;
    endfunction

    `undef UNKNOWN_PORT

    // Every output is looked at in the middle of the cycle that holds it.
    always @(negedge clk) begin
        string first;
        int    unknown;
        if (check_outputs) begin
            if ($isunknown({pix_out_valid, pix_out_sof, pix_out_eol, pwr_pix_busy}))
                fail("pixel control output unknown");
            if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                            axi_bresp, axi_rresp}))
                fail("AXI control output unknown");
            if (pix_out_valid === 1'b0 && pix_out_data !== 36'd0)
                fail($sformatf("pix_out_data %h while valid is low", pix_out_data));
            if (pix_out_valid === 1'b1)
                captured.push_back('{pix_out_data, pix_out_sof, pix_out_eol, cycle});
        end
        if (check_always_on) begin
            automatic logic [$bits({pix_out_valid, pix_out_sof, pix_out_eol, pix_out_data, pwr_pix_busy,
                                    axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                                    axi_rvalid, axi_rdata, axi_rresp, scan_out})-1:0] outputs
                = {pix_out_valid, pix_out_sof, pix_out_eol, pix_out_data, pwr_pix_busy,
                   axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                   axi_rvalid, axi_rdata, axi_rresp, scan_out};
            isolated_cycles++;
            output_bits = $bits(outputs);
            if ($isunknown(outputs)) begin
                unknown_outputs++;
                fail($sformatf("block output unknown during isolation:%s", unknown_ports()));
            end
            unknown = always_on_unknown(first);
            if (unknown != 0) begin
                unknown_always_on++;
                fail($sformatf("%0d always-on signals unknown during isolation, first %s",
                               unknown, first));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clamp edges
    // ------------------------------------------------------------------------

    // Each pixel scan output is its clamp, a buffer and the port. While the
    // pixel nets into these clamps are forced high in a power cycle, the
    // outputs show the clamp enable itself.
    localparam int CLOSE_CYCLES     = 0;
    localparam int OPEN_ISO_EDGES   = 13;
    localparam int OPEN_RESET_EDGES = 6;

    // Broken-input runs expect an edge whole cycles later
    int close_offset = 0;
    int open_offset  = 0;

    initial begin
        void'($value$plusargs("clamp_close_offset=%d", close_offset));
        void'($value$plusargs("clamp_open_offset=%d", open_offset));
    end

    // Edges that sampled pwr_iso_en low and pwr_pix_rst_n high since each
    // last changed
    int iso_low_edges    = 0;
    int reset_high_edges = 0;

    always @(posedge clk) begin
        iso_low_edges    = pwr_iso_en === 1'b0 ? iso_low_edges + 1 : 0;
        reset_high_edges = pwr_pix_rst_n === 1'b1 ? reset_high_edges + 1 : 0;
    end

    typedef enum {CLAMPS_IDLE, CLAMPS_OPEN, CLAMPS_CLOSING, CLAMPS_CLOSED, CLAMPS_OPENED} clamp_state_t;

    clamp_state_t clamp_state = CLAMPS_IDLE;
    string        clamp_what;
    longint       iso_rise_cycle;
    int           clamp_cycles = 0;

    function automatic string ordinal(int number);
        string suffix = "th";
        if (number % 100 < 11 || number % 100 > 13)
            case (number % 10)
                1: suffix = "st";
                2: suffix = "nd";
                3: suffix = "rd";
                default: ;
            endcase
        return $sformatf("%0d%s", number, suffix);
    endfunction

    // The clamps close on pwr_iso_en without a register, so the outputs fall
    // in the cycle of its rise. They open at the 13th edge that samples
    // pwr_iso_en low, or at the 6th that samples pwr_pix_rst_n high if that
    // is later, which it is when the first of those comes after the 8th.
    task automatic check_opening();
        bit    held = iso_low_edges - reset_high_edges > OPEN_ISO_EDGES - OPEN_RESET_EDGES;
        int    actual   = held ? reset_high_edges : iso_low_edges;
        int    expected = (held ? OPEN_RESET_EDGES : OPEN_ISO_EDGES) + open_offset;
        string sampled  = held ? "pwr_pix_rst_n high" : "pwr_iso_en low";
        if (actual != expected)
            fail($sformatf("%s: clamps opened at the %s clk edge that sampled %s, expected at the %s",
                           clamp_what, ordinal(actual), sampled, ordinal(expected)));
        else
            $display("isolation: %s, clamps opened at the %s clk edge that sampled %s",
                     clamp_what, ordinal(actual), sampled);
    endtask

    // Sampled a quarter period before each rising edge, once the inputs
    // have changed on the falling one
    always @(negedge clk) begin
        logic [SCAN_CHAINS-1:0] pixel_scan;
        #(CLOCK_PERIOD / 4);
        pixel_scan = scan_out & PIXEL_SCAN_OUTPUTS;
        if (clamp_state == CLAMPS_OPEN && pwr_iso_en === 1'b1) begin
            iso_rise_cycle = cycle;
            clamp_state    = CLAMPS_CLOSING;
        end
        case (clamp_state)
            CLAMPS_OPEN:
                if (pixel_scan !== PIXEL_SCAN_OUTPUTS) begin
                    fail($sformatf("%s: pixel scan outputs %h with their pixel nets high and the clamps open",
                                   clamp_what, pixel_scan));
                    clamp_state = CLAMPS_IDLE;
                end
            CLAMPS_CLOSING:
                if (pixel_scan === '0) begin
                    if (cycle != iso_rise_cycle + CLOSE_CYCLES + close_offset)
                        fail($sformatf("%s: pixel scan outputs fell to 0 in cycle %0d, pwr_iso_en rose in cycle %0d, expected cycle %0d",
                                       clamp_what, cycle, iso_rise_cycle, iso_rise_cycle + CLOSE_CYCLES + close_offset));
                    else
                        $display("isolation: %s, %0d pixel scan outputs fell to 0 in the cycle in which pwr_iso_en rose",
                                 clamp_what, PIXEL_CHAINS);
                    clamp_state = CLAMPS_CLOSED;
                end else if (cycle > iso_rise_cycle + 4) begin
                    fail($sformatf("%s: pixel scan outputs %h four cycles after pwr_iso_en rose", clamp_what, pixel_scan));
                    clamp_state = CLAMPS_IDLE;
                end
            CLAMPS_CLOSED:
                if (pixel_scan === PIXEL_SCAN_OUTPUTS) begin
                    check_opening();
                    clamp_state = CLAMPS_OPENED;
                    clamp_cycles++;
                end else if (pixel_scan !== '0) begin
                    fail($sformatf("%s: pixel scan outputs %h while the clamps are closed", clamp_what, pixel_scan));
                    clamp_state = CLAMPS_IDLE;
                end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite
    // ------------------------------------------------------------------------

    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        @(negedge axi_clk);
        axi_awvalid = 1'b1;
        axi_awaddr  = address;
        axi_wvalid  = 1'b1;
        axi_wdata   = data;
        axi_wstrb   = 4'hF;
        do @(negedge axi_clk); while (axi_awready !== 1'b1);
        @(negedge axi_clk);
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b1;
        while (axi_bvalid !== 1'b1)
            @(negedge axi_clk);
        @(negedge axi_clk);
        axi_bready = 1'b0;
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
        @(negedge axi_clk);
        axi_arvalid = 1'b1;
        axi_araddr  = address;
        do @(negedge axi_clk); while (axi_arready !== 1'b1);
        @(negedge axi_clk);
        axi_arvalid = 1'b0;
        axi_rready  = 1'b1;
        while (axi_rvalid !== 1'b1)
            @(negedge axi_clk);
        data = axi_rdata;
        @(negedge axi_clk);
        axi_rready = 1'b0;
    endtask

    task automatic wait_isolation_released(string what);
        logic [31:0] status;
        for (int attempt = 0; attempt < 64; attempt++) begin
            axi_read(ADDRESS_STATUS, status);
            if (status[STATUS_ISOLATED] === 1'b0)
                return;
        end
        fail($sformatf("%s: STATUS.ISOLATED still %b", what, status[STATUS_ISOLATED]));
    endtask

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    configuration_t configuration;

    function automatic configuration_t programmed_configuration();
        configuration_t result;
        result                  = default_configuration();
        result.width            = 13'(WIDTH);
        result.height           = 13'(HEIGHT);
        result.cfa_x            = 1'($urandom_range(0, 1));
        result.cfa_y            = 1'($urandom_range(0, 1));
        result.vertical_shift   = 4'($urandom_range(6, 9));
        result.horizontal_shift = 4'($urandom_range(6, 9));
        for (int p = 0; p < 4; p++) begin
            result.vertical_offsets[p]   = 8'($urandom);
            result.horizontal_offsets[p] = 8'($urandom);
            for (int i = 0; i < TAPS; i++) begin
                result.horizontal_kernels[p][i]  = 10'($urandom_range(0, 600) - 200);
                for (int side = 0; side < SIDES; side++)
                    result.vertical_kernels[p][side][i] = 10'($urandom_range(0, 600) - 200);
            end
        end
        return result;
    endfunction

    task automatic program_configuration(configuration_t value);
        axi_write(ADDRESS_GEOMETRY, {3'b0, value.height, 3'b0, value.width});
        axi_write(ADDRESS_CFA, {30'b0, value.cfa_y, value.cfa_x});
        axi_write(ADDRESS_STEER, {20'b0, value.horizontal_shift, 4'b0, value.vertical_shift});
        for (int p = 0; p < 4; p++) begin
            axi_write(ADDRESS_OFFSET + 12'(4 * p),
                      {16'b0, value.horizontal_offsets[p], value.vertical_offsets[p]});
            for (int i = 0; i < TAPS; i++) begin
                axi_write(ADDRESS_HKERNEL + 12'(32 * p + 4 * i), {22'b0, value.horizontal_kernels[p][i]});
                for (int side = 0; side < SIDES; side++)
                    axi_write(ADDRESS_VKERNEL + 12'(32 * (SIDES * p + side) + 4 * i),
                              {22'b0, value.vertical_kernels[p][side][i]});
            end
        end
        axi_write(ADDRESS_COMMIT, 32'd1);
        axi_write(ADDRESS_CONTROL, 32'd1);
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    task automatic run_frame(string what, bit after_rail);
        raw_frame_t raw;
        rgb_frame_t expected;
        longint     first_input;
        int         compared;
        int         wrong;

        raw = new[WIDTH * HEIGHT];
        foreach (raw[index])
            raw[index] = 12'($urandom);
        expected = demosaic_frame(configuration, raw);
        captured.delete();

        // Rows of WIDTH pixels at a line period of LINE cycles
        for (int row = 0; row < HEIGHT; row++) begin
            for (int column = 0; column < LINE; column++) begin
                @(negedge clk);
                if (row == 0 && column == 0)
                    first_input = cycle;
                pix_in_valid = column < WIDTH;
                pix_in_sof   = row == 0 && column == 0;
                pix_in_eol   = column == WIDTH - 1;
                pix_in_data  = column < WIDTH ? raw[row * WIDTH + column] : 12'd0;
            end
        end
        @(negedge clk);
        pix_in_valid = 1'b0;
        pix_in_sof   = 1'b0;
        pix_in_eol   = 1'b0;
        pix_in_data  = '0;

        // Seven line periods of blanking cover the flush and the drain
        repeat (7 * LINE) @(negedge clk);
        if (pwr_pix_busy !== 1'b0)
            fail($sformatf("%s: still busy after the frame", what));

        // Compare, a missing or extra pixel counting as a mismatch
        compared = captured.size() < WIDTH * HEIGHT ? captured.size() : WIDTH * HEIGHT;
        wrong    = WIDTH * HEIGHT > captured.size() ? WIDTH * HEIGHT - captured.size()
                                                    : captured.size() - WIDTH * HEIGHT;
        if (captured.size() != WIDTH * HEIGHT)
            fail($sformatf("%s: %0d output pixels, %0d expected", what, captured.size(), WIDTH * HEIGHT));
        for (int index = 0; index < compared; index++) begin
            int     column = index % WIDTH;
            int     row    = index / WIDTH;
            longint due    = first_input + row * LINE + column + LATENCY;
            bit     good   = 1'b1;
            if (captured[index].data !== expected[index]) begin
                good = 1'b0;
                fail($sformatf("%s: pixel (%0d,%0d) is %h, model %h", what, column, row,
                               captured[index].data, expected[index]));
            end
            if (captured[index].sof !== (index == 0) || captured[index].eol !== (column == WIDTH - 1)) begin
                good = 1'b0;
                fail($sformatf("%s: pixel (%0d,%0d) has sof %b eol %b", what, column, row,
                               captured[index].sof, captured[index].eol));
            end
            if (captured[index].cycle != due) begin
                good = 1'b0;
                fail($sformatf("%s: pixel (%0d,%0d) at cycle %0d, due at %0d", what, column, row,
                               captured[index].cycle, due));
            end
            if (!good)
                wrong++;
        end
        if (after_rail) begin
            pixels_compared += compared;
            mismatches      += wrong;
        end
        $display("isolation: %s, %0d pixels compared with the model, %0d mismatches", what, compared, wrong);
    endtask

    // ------------------------------------------------------------------------
    // Power cycle of the pixel domain
    // ------------------------------------------------------------------------

    localparam int OFF_CYCLES = 24;

    // The pixel reset is held past the sequencer's own 8 cycles, so that
    // the clamps open on its count and not on that of pwr_iso_en.
    localparam int RESET_HELD_CYCLES = 10;

    task automatic power_cycle(bit pixel_reset, string what);
        logic [31:0] status;

        // Isolate once idle, with the pixel scan outputs high in the cycle before
        while (pwr_pix_busy !== 1'b0)
            @(negedge clk);
        axi_read(ADDRESS_STATUS, status);
        @(negedge clk);
        pixel_scan_force();
        clamp_what  = what;
        clamp_state = CLAMPS_OPEN;
        @(negedge clk);
        pwr_iso_en      = 1'b1;
        check_always_on = 1'b1;
        repeat (2) @(negedge clk);

        // Rail off: every pixel flop and output unknown
        rail_off_force();
        $display("isolation: %s, rail off with %0d pixel-domain outputs, %0d registers, %0d clock gates and %0d memories unknown",
                 what, PIXEL_OUTPUTS, PIXEL_REGISTERS, PIXEL_GATES, PIXEL_MEMORIES);
        repeat (OFF_CYCLES) begin
            rail_off_hold();
            @(posedge clk);
            #(CLOCK_PERIOD / 4);
        end

        // Rail back with its flops still unknown
        rail_off_hold();
        @(negedge clk);
        rail_off_release();
        pixel_scan_force();
        repeat (8) @(negedge clk);

        if (pixel_reset) begin
            pwr_pix_rst_n = 1'b0;
            repeat (6) @(negedge clk);
        end
        check_always_on = 1'b0;
        pwr_iso_en = 1'b0;
        if (pixel_reset) begin
            repeat (RESET_HELD_CYCLES) @(negedge clk);
            pwr_pix_rst_n = 1'b1;
        end

        wait_isolation_released(what);
        pixel_scan_release();
        if (clamp_state != CLAMPS_OPENED)
            fail($sformatf("%s: the clamp edges were not seen", what));
        clamp_state = CLAMPS_IDLE;
        $display("isolation: %s, clamps open again", what);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] status;

        // Power-on reset of both clock domains
        repeat (16) @(negedge clk);
        check_outputs = 1'b1;
        repeat (8) @(negedge clk);
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
        wait_isolation_released("power-on");

        configuration = programmed_configuration();
        program_configuration(configuration);
        run_frame("first frame", 1'b0);

        power_cycle(1'b0, "isolation alone");
        run_frame("frame after isolation", 1'b1);

        power_cycle(1'b1, "isolation with pixel reset");
        run_frame("frame after isolation and pixel reset", 1'b1);

        // Core reset, then register bank reset
        @(negedge clk);
        rst_n = 1'b0;
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        wait_isolation_released("core reset");
        @(negedge axi_clk);
        axi_rst_n = 1'b0;
        repeat (6) @(negedge axi_clk);
        axi_rst_n = 1'b1;
        axi_read(ADDRESS_STATUS, status);
        repeat (20) @(negedge clk);

        // Summary
        if (PIXEL_OUTPUTS == 0 || isolated_cycles == 0 || pixels_compared == 0 || clamp_cycles == 0)
            fail("nothing forced, checked or compared");
        $display("isolation: %0d pixel-domain outputs forced unknown in each power cycle", PIXEL_OUTPUTS);
        $display("isolation: both clamp edges seen on %0d pixel scan outputs in %0d power cycles",
                 PIXEL_CHAINS, clamp_cycles);
        $display("isolation: %0d block output bits and %0d always-on signals checked in %0d isolated cycles, unknown in %0d and %0d",
                 output_bits, WATCHED, isolated_cycles, unknown_outputs, unknown_always_on);
        $display("isolation: %0d pixels compared with the model after the rail returned, %0d mismatches",
                 pixels_compared, mismatches);
        if (errors != 0)
            $error("isolation: %0d errors", errors);
        else
            $display("isolation: pass");
        $finish;
    end

    // Watchdog
    initial begin
        #(CLOCK_PERIOD * 40000);
        $error("isolation: watchdog expired");
        $finish;
    end

endmodule
