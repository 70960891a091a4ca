// ----------------------------------------------------------------------------
// binned_demosaic_tb.sv
// Self-checking top-level testbench
// ----------------------------------------------------------------------------

module binned_demosaic_tb;

  import binned_demosaic_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam longint NEVER        = 64'sh3fff_ffff_ffff_ffff;
  localparam int     DELAY_LIMIT  = 36;
  localparam int     LINE_DELAY   = TAPS + 1;
  localparam int     DROP_SLACK   = 64;
  localparam int     RESET_SLACK  = 16;
  localparam int     DRAIN_LIMIT  = 80;
  localparam int     BUSY_RISE    = 3;
  localparam int     BUSY_FALL    = 3;
  localparam int     ERROR_LIMIT  = 12;
  localparam int     SCAN_CHAINS  = 21;
  localparam int     PIXEL_CHAINS = 17;

  // Frame starts in the drain of the previous frame, in cycles past W + 5L
  // after its last row. The window runs from 12, where the last flush column
  // has left the line buffer, to 27, where the last pixel leaves the demosaic.
  localparam int     DRAIN_GAPS [3] = '{14, 20, 26};

  localparam logic [11:0] ADDRESS_CONTROL  = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h008;
  localparam logic [11:0] ADDRESS_GEOMETRY = 12'h00C;
  localparam logic [11:0] ADDRESS_CFA      = 12'h010;
  localparam logic [11:0] ADDRESS_STEER    = 12'h014;
  localparam logic [11:0] ADDRESS_INFO     = 12'h018;
  localparam logic [11:0] ADDRESS_OFFSET   = 12'h020;
  localparam logic [11:0] ADDRESS_VKERNEL  = 12'h100;
  localparam logic [11:0] ADDRESS_HKERNEL  = 12'h200;

  localparam logic [31:0] INFO_VALUE = 32'h0001_0A04;

  localparam logic [4:0] SOF_EARLY    = 5'b00001;
  localparam logic [4:0] LINE_LENGTH  = 5'b00010;
  localparam logic [4:0] LINE_PERIOD  = 5'b00100;
  localparam logic [4:0] STRAY        = 5'b01000;
  localparam logic [4:0] CONFIG_ERROR = 5'b10000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic [11:0] pix_in_data;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire  [35:0] pix_out_data;
  logic        axi_awvalid;
  wire         axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  wire         axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_bvalid;
  logic        axi_bready;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid;
  wire         axi_arready;
  logic [11:0] axi_araddr;
  wire         axi_rvalid;
  logic        axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        pwr_iso_en;
  logic        pwr_pix_rst_n;
  wire         pwr_pix_busy;
  logic        scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name;
  longint cycle;
  longint cycle_limit;
  int     error_count;
  int     further_mismatches;
  bit     clock_running;

  function automatic void finish_run();
    if (further_mismatches > 0)
      $display("NOTE %0d further output pixels differ in frames already reported", further_mismatches);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == ERROR_LIMIT)
      finish_run();
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  // Both clocks change in one assignment, so that every edge of axi_clk lies in
  // the same time step as a rising edge of clk without a delta between them.
  initial begin
    real period_ns;
    int  period_ps;
    int  high_ps;
    int  low_ps;

    clk           = 1'b0;
    axi_clk       = 1'b0;
    cycle         = 0;
    cycle_limit   = 2_000_000;
    clock_running = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    clock_running = 1'b1;
    forever begin
      #(low_ps * 1ps);
      cycle = cycle + 1;
      {axi_clk, clk} = {~axi_clk, 1'b1};
      #(high_ps * 1ps);
      clk = 1'b0;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // A local generator keeps the stimulus the same whatever seeds $urandom.
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] register_value  [1024];
  logic [31:0] committed_value [1024];
  logic [31:0] earlier_value [1024];
  longint      commit_count;
  longint      last_commit_cycle;
  longint      last_write_cycle;
  longint      last_read_cycle;

  function automatic logic [31:0] field_mask(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 32'h0;
    if (address == ADDRESS_CONTROL)
      return 32'h0000_0001;
    if (address == ADDRESS_GEOMETRY)
      return 32'h1FFF_1FFF;
    if (address == ADDRESS_CFA)
      return 32'h0000_0003;
    if (address == ADDRESS_STEER)
      return 32'h0000_0F0F;
    if (address >= ADDRESS_OFFSET && address <= ADDRESS_OFFSET + 12'h00C)
      return 32'h0000_FFFF;
    if (address >= ADDRESS_VKERNEL && address < ADDRESS_VKERNEL + 12'h100 && address[4] == 1'b0)
      return 32'h0000_03FF;
    if (address >= ADDRESS_HKERNEL && address < ADDRESS_HKERNEL + 12'h080 && address[4] == 1'b0)
      return 32'h0000_03FF;
    return 32'h0;
  endfunction

  function automatic bit mapped(logic [11:0] address);
    return field_mask(address) != 0 || address == ADDRESS_COMMIT || address == ADDRESS_STATUS
           || address == ADDRESS_INFO;
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    if (address == ADDRESS_GEOMETRY)
      return {3'b0, 13'd2160, 3'b0, 13'd3840};
    if (address == ADDRESS_STEER)
      return 32'h0000_0404;
    if (address == ADDRESS_INFO)
      return INFO_VALUE;
    if (field_mask(address) != 0 && address >= ADDRESS_VKERNEL && address < ADDRESS_HKERNEL) begin
      if ((address[5] == 1'b0 && address[3:2] == 2) || (address[5] == 1'b1 && address[3:2] == 1))
        return 32'd256;
    end
    if (field_mask(address) != 0 && address >= ADDRESS_HKERNEL && address[3:2] == 1)
      return 32'd256;
    return 32'h0;
  endfunction

  function automatic logic [11:0] vertical_kernel_address(int p, int side, int i);
    return ADDRESS_VKERNEL + 12'(32 * (2 * p + side) + 4 * i);
  endfunction

  function automatic logic [11:0] horizontal_kernel_address(int p, int i);
    return ADDRESS_HKERNEL + 12'(32 * p + 4 * i);
  endfunction

  function automatic void reset_register_model();
    for (int word = 0; word < 1024; word++) begin
      register_value[word]  = reset_value(12'(word * 4));
      committed_value[word] = register_value[word];
      earlier_value[word]   = register_value[word];
    end
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] lanes;
    lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (address == ADDRESS_COMMIT) begin
      if (strobe[0] && data[0]) begin
        for (int word = 0; word < 1024; word++) begin
          earlier_value[word]   = committed_value[word];
          committed_value[word] = register_value[word];
        end
        commit_count++;
        last_commit_cycle = cycle;
      end
    end else if (field_mask(address) != 0) begin
      register_value[address >> 2] = (register_value[address >> 2] & ~(lanes & field_mask(address)))
                                   | (data & lanes & field_mask(address));
    end
  endfunction

  function automatic logic [31:0] configuration_register(configuration_t configuration, logic [11:0] address);
    if (address == ADDRESS_GEOMETRY)
      return {3'b0, configuration.height, 3'b0, configuration.width};
    if (address == ADDRESS_CFA)
      return {30'b0, configuration.cfa_y, configuration.cfa_x};
    if (address == ADDRESS_STEER)
      return {20'b0, configuration.horizontal_shift, 4'b0, configuration.vertical_shift};
    for (int p = 0; p < 4; p++) begin
      if (address == ADDRESS_OFFSET + 12'(4 * p))
        return {16'b0, configuration.horizontal_offsets[p], configuration.vertical_offsets[p]};
      for (int i = 0; i < TAPS; i++) begin
        if (address == horizontal_kernel_address(p, i))
          return {22'b0, configuration.horizontal_kernels[p][i]};
        for (int side = 0; side < 2; side++)
          if (address == vertical_kernel_address(p, side, i))
            return {22'b0, configuration.vertical_kernels[p][side][i]};
      end
    end
    return 32'h0;
  endfunction

  function automatic configuration_t committed_configuration();
    configuration_t configuration;
    logic [31:0]    held_value [1024];
    // The committed set changes one axi_clk cycle after the COMMIT handshake,
    // so a frame start sampled less than two clk cycles later takes the set
    // before it.
    if (last_commit_cycle >= 0 && cycle - last_commit_cycle < 2)
      held_value = earlier_value;
    else
      held_value = committed_value;
    configuration                  = '0;
    configuration.width            = held_value[ADDRESS_GEOMETRY >> 2][12:0];
    configuration.height           = held_value[ADDRESS_GEOMETRY >> 2][28:16];
    configuration.cfa_x            = held_value[ADDRESS_CFA >> 2][0];
    configuration.cfa_y            = held_value[ADDRESS_CFA >> 2][1];
    configuration.vertical_shift   = held_value[ADDRESS_STEER >> 2][3:0];
    configuration.horizontal_shift = held_value[ADDRESS_STEER >> 2][11:8];
    for (int p = 0; p < 4; p++) begin
      configuration.vertical_offsets[p]   = held_value[(ADDRESS_OFFSET >> 2) + p][7:0];
      configuration.horizontal_offsets[p] = held_value[(ADDRESS_OFFSET >> 2) + p][15:8];
      for (int i = 0; i < TAPS; i++) begin
        configuration.horizontal_kernels[p][i] = held_value[horizontal_kernel_address(p, i) >> 2][9:0];
        for (int side = 0; side < 2; side++)
          configuration.vertical_kernels[p][side][i] =
            held_value[vertical_kernel_address(p, side, i) >> 2][9:0];
      end
    end
    return configuration;
  endfunction

  // ==========================================================================
  // Frame plans and expected output
  // ==========================================================================

  class frame_plan;
    raw_frame_t raw;
    int         width;
    int         height;
    int         period;
  endclass

  typedef struct packed {
    logic        optional;
    logic        sof;
    logic        eol;
    logic [35:0] data;
    int          frame;
    int          column;
    int          row;
  } expected_pixel_t;

  typedef struct packed {
    logic        mark;
    logic        valid;
    logic        sof;
    logic        eol;
    logic [11:0] data;
  } beat_t;

  frame_plan       plans [$];
  beat_t           stream [$];
  expected_pixel_t expected [longint];

  int     frame_count;
  int     current_frame;
  int     pending_pixels;
  longint current_frame_last_key;
  bit     current_frame_dropped;
  longint delay;
  bit     delay_known;
  longint line_first_cycle;
  real    minimum_rate;
  int     matched_lines;
  int     matched_pixels;
  int     mismatch_frame;

  int     sof_count;
  int     accepted_count;
  int     ignored_count;
  int     rejected_count;
  int     early_count;
  longint last_sof_cycle;
  longint pixel_available_from;
  bit     checking;

  longint busy_high_from;
  longint busy_high_to;
  longint busy_low_from;

  int     input_row;
  bit     pix_in_mark;
  int     mark_drain;

  function automatic void drop_frame(longint at, int slack, int drain);
    longint key;
    longint stale [$];
    longint shift;
    shift = delay_known ? delay : 0;
    if (expected.first(key)) begin
      do begin
        if (expected[key].frame == current_frame) begin
          if (key + shift > at + slack)
            stale.push_back(key);
          else
            expected[key].optional = 1'b1;
        end
      end while (expected.next(key));
    end
    foreach (stale[i]) begin
      expected.delete(stale[i]);
      pending_pixels--;
    end
    current_frame_dropped = 1'b1;
    if (busy_high_to >= at)
      busy_high_to = at - 1;
    busy_low_from = at + drain;
  endfunction

  function automatic void accept_frame(frame_plan plan);
    configuration_t  configuration;
    rgb_frame_t      image;
    expected_pixel_t entry;
    longint          key;
    int              width;
    int              height;

    configuration = committed_configuration();
    width         = int'(configuration.width);
    height        = int'(configuration.height);
    if (plan.width != width || plan.height != height || plan.raw.size() != width * height)
      fail($sformatf("frame plan %0dx%0d does not match committed geometry %0dx%0d",
                     plan.width, plan.height, width, height));
    if (pending_pixels > 0) begin
      early_count++;
      drop_frame(cycle, DROP_SLACK, DRAIN_LIMIT);
    end

    frame_count++;
    accepted_count++;
    current_frame          = frame_count;
    current_frame_dropped  = 1'b0;
    current_frame_last_key = cycle + longint'(height - 1 + LINE_DELAY) * plan.period + width - 1;
    pending_pixels         = 0;

    image = demosaic_frame(configuration, plan.raw);
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < width; c++) begin
        key            = cycle + longint'(r + LINE_DELAY) * plan.period + c;
        entry.optional = 1'b0;
        entry.sof      = r == 0 && c == 0;
        entry.eol      = c == width - 1;
        entry.data     = image[r * width + c];
        entry.frame    = current_frame;
        entry.column   = c;
        entry.row      = r;
        if (expected.exists(key))
          fail($sformatf("frame %0d overlaps an earlier frame at key %0d", current_frame, key));
        expected[key] = entry;
        pending_pixels++;
      end
    end

    busy_high_from = cycle + BUSY_RISE;
    busy_high_to   = delay_known ? current_frame_last_key + delay : NEVER;
    busy_low_from  = delay_known ? current_frame_last_key + delay + BUSY_FALL : NEVER;
  endfunction

  function automatic void frame_start();
    frame_plan      plan;
    configuration_t configuration;
    sof_count++;
    last_sof_cycle    = cycle;
    if (plans.size() == 0) begin
      fail("frame start without a frame plan");
      return;
    end
    plan = plans.pop_front();
    if (cycle < pixel_available_from || pwr_iso_en !== 1'b0 || register_value[ADDRESS_CONTROL >> 2][0] == 1'b0) begin
      ignored_count++;
      return;
    end
    configuration = committed_configuration();
    if (!geometry_legal(int'(configuration.width), int'(configuration.height))) begin
      rejected_count++;
      return;
    end
    accept_frame(plan);
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  logic        previous_aw_w_valid;
  logic        previous_awready;
  logic        previous_arvalid;
  logic        previous_arready;
  logic        expect_bvalid;
  logic        expect_rvalid;
  logic        bvalid_waiting;
  logic        rvalid_waiting;
  logic [31:0] held_rdata;
  int          writes_outstanding;
  int          reads_outstanding;
  logic [31:0] read_expected;
  bit          read_checkable;
  int          axi_reset_edges;
  int          axi_release_edges;

  function automatic void monitor_axi();
    bit          quiet;
    bit          write_handshake;
    bit          read_handshake;
    bit          response_handshake;
    bit          data_handshake;
    logic [11:0] address;

    if (axi_rst_n !== 1'b1) begin
      axi_reset_edges++;
      axi_release_edges = 0;
    end else begin
      axi_release_edges++;
      if (axi_release_edges > 3)
        axi_reset_edges = 0;
    end
    quiet = axi_reset_edges >= 4;

    if (quiet) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0
          || axi_arready !== 1'b0 || axi_rvalid !== 1'b0)
        fail("AXI READY or VALID output high during axi_rst_n");
      writes_outstanding = 0;
      reads_outstanding  = 0;
      expect_bvalid      = 1'b0;
      expect_rvalid      = 1'b0;
      bvalid_waiting     = 1'b0;
      rvalid_waiting     = 1'b0;
    end else if (axi_reset_edges == 0) begin

      // Write channel
      if (axi_awready !== axi_wready)
        fail("AWREADY and WREADY differ");
      if (axi_awready === 1'b1) begin
        if (previous_aw_w_valid !== 1'b1)
          fail("AWREADY without AWVALID and WVALID at the previous edge");
        if (previous_awready === 1'b1)
          fail("AWREADY high for two cycles");
        if (axi_bvalid === 1'b1)
          fail("write accepted while its previous response is outstanding");
      end
      if (expect_bvalid && axi_bvalid !== 1'b1)
        fail("BVALID not raised the cycle after the write handshake");
      if (bvalid_waiting && axi_bvalid !== 1'b1)
        fail("BVALID dropped before BREADY");
      if (axi_bvalid === 1'b1 && writes_outstanding == 0)
        fail("BVALID without a write");
      if (axi_bvalid === 1'b1 && axi_bresp !== 2'b00)
        fail("BRESP not OKAY");
      write_handshake    = axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_wvalid === 1'b1 && axi_wready === 1'b1;
      response_handshake = axi_bvalid === 1'b1 && axi_bready === 1'b1;

      // Read channel
      if (axi_arready === 1'b1) begin
        if (previous_arvalid !== 1'b1)
          fail("ARREADY without ARVALID at the previous edge");
        if (previous_arready === 1'b1)
          fail("ARREADY high for two cycles");
        if (axi_rvalid === 1'b1)
          fail("read accepted while its previous data is outstanding");
      end
      if (expect_rvalid && axi_rvalid !== 1'b1)
        fail("RVALID not raised the cycle after the read handshake");
      if (rvalid_waiting && axi_rvalid !== 1'b1)
        fail("RVALID dropped before RREADY");
      if (rvalid_waiting && axi_rdata !== held_rdata)
        fail("RDATA changed while RVALID waited for RREADY");
      if (axi_rvalid === 1'b1 && reads_outstanding == 0)
        fail("RVALID without a read");
      if (axi_rvalid === 1'b1 && axi_rresp !== 2'b00)
        fail("RRESP not OKAY");
      read_handshake = axi_arvalid === 1'b1 && axi_arready === 1'b1;
      data_handshake = axi_rvalid === 1'b1 && axi_rready === 1'b1;
      if (data_handshake && read_checkable && axi_rdata !== read_expected)
        fail($sformatf("read data %h, expected %h", axi_rdata, read_expected));

      // Register model, read before write at a shared edge
      if (read_handshake) begin
        address         = axi_araddr;
        read_checkable  = !(address == ADDRESS_COMMIT || address == ADDRESS_STATUS);
        read_expected   = mapped(address) ? register_value[address >> 2] : 32'h0;
        last_read_cycle = cycle;
      end
      if (write_handshake) begin
        model_write(axi_awaddr, axi_wdata, axi_wstrb);
        last_write_cycle = cycle;
      end

      writes_outstanding += int'(write_handshake) - int'(response_handshake);
      reads_outstanding  += int'(read_handshake) - int'(data_handshake);
      expect_bvalid       = write_handshake;
      expect_rvalid       = read_handshake;
      bvalid_waiting      = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
      rvalid_waiting      = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
      held_rdata          = axi_rdata;
    end

    if (axi_rst_n !== 1'b1)
      reset_register_model();

    previous_aw_w_valid = axi_awvalid === 1'b1 && axi_wvalid === 1'b1;
    previous_awready    = axi_awready;
    previous_arvalid    = axi_arvalid;
    previous_arready    = axi_arready;
  endfunction

  function automatic void monitor_output();
    longint          key;
    expected_pixel_t entry;
    bit              found;
    real             rate;

    if (pix_out_valid !== 1'b1) begin
      if (pix_out_valid !== 1'b0)
        fail("pix_out_valid unknown");
      if (pix_out_data !== 36'h0 || pix_out_sof !== 1'b0 || pix_out_eol !== 1'b0)
        fail($sformatf("pix_out data %h sof %b eol %b while valid is low", pix_out_data, pix_out_sof, pix_out_eol));
    end else if (pwr_pix_busy !== 1'b1) begin
      fail("pixel on pix_out while pwr_pix_busy is low");
    end

    // Latency from the first pixel of the run
    if (!delay_known) begin
      if (pix_out_valid === 1'b1) begin
        if (!expected.first(key)) begin
          fail("output pixel with no frame started");
          return;
        end
        delay       = cycle - key;
        delay_known = 1'b1;
        $display("NOTE cycle %0d: latency %0d line periods plus %0d cycles", cycle, LINE_DELAY, delay);
        if (delay > DELAY_LIMIT)
          fail($sformatf("latency exceeds %0d line periods by %0d cycles, limit %0d", LINE_DELAY, delay, DELAY_LIMIT));
        if (!current_frame_dropped) begin
          busy_high_to  = current_frame_last_key + delay;
          busy_low_from = current_frame_last_key + delay + BUSY_FALL;
        end
      end else begin
        if (expected.first(key)) begin
          entry = expected[key];
          if (cycle - key > DELAY_LIMIT && !entry.optional) begin
            fail($sformatf("no output pixel %0d cycles after its line delay", DELAY_LIMIT));
            delay       = cycle - key;
            delay_known = 1'b1;
          end
        end
        return;
      end
    end

    key   = cycle - delay;
    found = expected.exists(key);
    if (found) begin
      entry = expected[key];
      expected.delete(key);
      if (entry.frame == current_frame)
        pending_pixels--;
    end

    if (pix_out_valid === 1'b1) begin
      if (!found) begin
        fail($sformatf("unexpected output pixel %h sof %b eol %b", pix_out_data, pix_out_sof, pix_out_eol));
        return;
      end
      // Only the first differing pixel of a frame is reported in full.
      if (pix_out_data !== entry.data || pix_out_sof !== entry.sof || pix_out_eol !== entry.eol) begin
        if (entry.frame != mismatch_frame)
          fail($sformatf("frame %0d pixel (%0d,%0d): data %h sof %b eol %b, expected %h sof %b eol %b",
                         entry.frame, entry.column, entry.row, pix_out_data, pix_out_sof, pix_out_eol,
                         entry.data, entry.sof, entry.eol));
        else
          further_mismatches++;
        mismatch_frame = entry.frame;
      end
      matched_pixels++;
      if (!entry.optional) begin
        if (entry.column == 0)
          line_first_cycle = cycle;
        if (entry.eol) begin
          rate = real'(entry.column + 1) / real'(cycle - line_first_cycle + 1);
          if (rate < minimum_rate)
            minimum_rate = rate;
          matched_lines++;
        end
      end
    end else if (found && !entry.optional) begin
      fail($sformatf("frame %0d pixel (%0d,%0d) missing", entry.frame, entry.column, entry.row));
    end
  endfunction

  function automatic void monitor_busy();
    if (pwr_iso_en === 1'b1) begin
      if (pix_out_valid !== 1'b0 || pix_out_sof !== 1'b0 || pix_out_eol !== 1'b0 || pix_out_data !== 36'h0)
        fail("pixel output not clamped during isolation");
      if (pwr_pix_busy !== 1'b0)
        fail("pwr_pix_busy not clamped during isolation");
      if (scan_out[PIXEL_CHAINS-1:0] !== '0)
        fail("pixel scan outputs not clamped during isolation");
      return;
    end
    if (cycle >= busy_high_from && cycle <= busy_high_to) begin
      if (pwr_pix_busy !== 1'b1)
        fail($sformatf("pwr_pix_busy low during frame %0d", current_frame));
    end else if (cycle >= busy_low_from) begin
      if (pwr_pix_busy !== 1'b0)
        fail("pwr_pix_busy high with no frame in the pipe");
    end
  endfunction

  always @(posedge clk) begin
    if (pix_in_valid === 1'b1 && pix_in_sof === 1'b1)
      frame_start();
    if (pix_in_valid === 1'b1) begin
      if (pix_in_sof === 1'b1)
        input_row = 0;
      if (pix_in_eol === 1'b1)
        input_row++;
    end
    if (pix_in_mark === 1'b1) begin
      if (pending_pixels > 0 || !current_frame_dropped)
        drop_frame(cycle, DROP_SLACK, mark_drain);
    end

    if (axi_clk === 1'b1)
      monitor_axi();

    if (checking) begin
      monitor_output();
      monitor_busy();
    end
  end

  // ==========================================================================
  // Pixel stream
  // ==========================================================================

  bit stream_busy;
  bit stream_abort;
  bit idle_noise;

  function automatic void append_idle(int cycles);
    beat_t beat;
    for (int i = 0; i < cycles; i++) begin
      beat = '0;
      if (idle_noise)
        beat.data = 12'(random_word());
      stream.push_back(beat);
    end
  endfunction

  // Returns the stream index of the frame's first pixel.
  function automatic int append_frame(raw_frame_t raw, int width, int height, int period, int blank_lines);
    frame_plan plan;
    beat_t     beat;
    int        first;
    plan        = new();
    plan.raw    = raw;
    plan.width  = width;
    plan.height = height;
    plan.period = period;
    plans.push_back(plan);
    first = stream.size();
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        beat       = '0;
        beat.valid = 1'b1;
        beat.sof   = x == 0 && y == 0;
        beat.eol   = x == width - 1;
        beat.data  = raw[y * width + x];
        stream.push_back(beat);
      end
      append_idle(period - width);
    end
    append_idle((blank_lines - 1) * period);
    return first;
  endfunction

  function automatic beat_t marked_idle();
    beat_t beat;
    beat      = '0;
    beat.mark = 1'b1;
    if (idle_noise)
      beat.data = 12'(random_word());
    return beat;
  endfunction

  function automatic void append_stray(int pixels);
    beat_t beat;
    for (int i = 0; i < pixels; i++) begin
      beat       = '0;
      beat.valid = 1'b1;
      beat.eol   = i == pixels - 1;
      beat.data  = 12'(random_word());
      stream.push_back(beat);
    end
  endfunction

  function automatic void truncate_stream(int length);
    while (stream.size() > length)
      void'(stream.pop_back());
  endfunction

  function automatic void mark_beat(int index);
    beat_t beat;
    beat      = stream[index];
    beat.mark = 1'b1;
    stream[index] = beat;
  endfunction

  function automatic void drive_idle();
    pix_in_valid = 1'b0;
    pix_in_sof   = 1'b0;
    pix_in_eol   = 1'b0;
    pix_in_data  = 12'h0;
    pix_in_mark  = 1'b0;
  endfunction

  // Every bench input changes on a falling edge of clk, so that no rising edge
  // of either clock can see it change in its own time step.
  task automatic axi_slot();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  // Beats are driven on falling edges. Called at a rising edge, the first beat
  // is sampled at the next one. Called immediate at a falling edge, it is
  // driven at once.
  task automatic play_stream(bit immediate = 1'b0);
    beat_t beat;
    bit    first;
    stream_busy = 1'b1;
    first       = 1'b1;
    input_row   = 0;
    while (stream.size() != 0 && !stream_abort) begin
      beat = stream.pop_front();
      if (!(immediate && first))
        @(negedge clk);
      first = 1'b0;
      if (stream_abort)
        break;
      pix_in_valid = beat.valid;
      pix_in_sof   = beat.sof;
      pix_in_eol   = beat.eol;
      pix_in_data  = beat.data;
      pix_in_mark  = beat.mark;
    end
    if (!stream_abort)
      @(negedge clk);
    drive_idle();
    if (stream_abort) begin
      stream.delete();
      plans.delete();
    end
    stream_abort = 1'b0;
    stream_busy  = 1'b0;
  endtask

  task automatic start_stream();
    fork
      play_stream();
    join_none
    #0;
  endtask

  task automatic finish_stream();
    while (stream_busy)
      @(posedge clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic wait_input_row(int row);
    int waited;
    waited = 0;
    while (input_row < row && waited < 400_000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Waits until every expected pixel has left and the pipe is idle.
  task automatic wait_drained();
    int waited;
    waited = 0;
    while ((expected.num() != 0 || stream_busy || cycle < busy_low_from + 2) && waited < 400_000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400_000)
      fail("pipe did not drain");
  endtask

  task automatic run_frame(raw_frame_t raw, int width, int height, int period, int blank_lines);
    void'(append_frame(raw, width, height, period, blank_lines));
    play_stream();
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Decisions are taken at the falling edge before each axi_clk edge, where
  // the READY and VALID outputs hold the values that edge will sample.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           bit immediate = 1'b0);
    int waited;
    if (!immediate)
      axi_slot();
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    waited      = 0;
    do begin
      axi_slot();
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && axi_rst_n === 1'b1 && waited < 64);
    if (axi_rst_n === 1'b1 && waited < 64) begin
      @(posedge axi_clk);
      @(negedge clk);
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    if (axi_rst_n !== 1'b1)
      return;
    if (waited >= 64) begin
      fail($sformatf("write to %h not accepted", address));
      return;
    end
    waited = 0;
    while (!(axi_bvalid === 1'b1 && axi_bready === 1'b1) && axi_rst_n === 1'b1 && waited < 64) begin
      axi_slot();
      waited++;
    end
    if (axi_rst_n !== 1'b1)
      return;
    if (waited >= 64)
      fail($sformatf("no write response for %h", address));
    @(posedge axi_clk);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input bit immediate = 1'b0);
    int waited;
    data = 32'h0;
    if (!immediate)
      axi_slot();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    waited      = 0;
    do begin
      axi_slot();
      waited++;
    end while (axi_arready !== 1'b1 && axi_rst_n === 1'b1 && waited < 64);
    if (axi_rst_n === 1'b1 && waited < 64) begin
      @(posedge axi_clk);
      @(negedge clk);
    end
    axi_arvalid = 1'b0;
    if (axi_rst_n !== 1'b1)
      return;
    if (waited >= 64) begin
      fail($sformatf("read of %h not accepted", address));
      return;
    end
    waited = 0;
    while (!(axi_rvalid === 1'b1 && axi_rready === 1'b1) && axi_rst_n === 1'b1 && waited < 64) begin
      axi_slot();
      waited++;
    end
    if (axi_rst_n !== 1'b1)
      return;
    if (waited >= 64)
      fail($sformatf("no read data for %h", address));
    data = axi_rdata;
    @(posedge axi_clk);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, string what, bit immediate = 1'b0);
    logic [31:0] data;
    axi_read(address, data, immediate);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================

  logic [11:0] configuration_addresses [$];

  function automatic void list_configuration_addresses();
    configuration_addresses.delete();
    configuration_addresses.push_back(ADDRESS_GEOMETRY);
    configuration_addresses.push_back(ADDRESS_CFA);
    configuration_addresses.push_back(ADDRESS_STEER);
    for (int p = 0; p < 4; p++)
      configuration_addresses.push_back(ADDRESS_OFFSET + 12'(4 * p));
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++)
        for (int i = 0; i < TAPS; i++)
          configuration_addresses.push_back(vertical_kernel_address(p, side, i));
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < TAPS; i++)
        configuration_addresses.push_back(horizontal_kernel_address(p, i));
  endfunction

  // Writes only the registers that differ from the bank's present contents.
  task automatic write_configuration(configuration_t configuration);
    logic [31:0] value;
    foreach (configuration_addresses[i]) begin
      value = configuration_register(configuration, configuration_addresses[i]);
      if (register_value[configuration_addresses[i] >> 2] !== value)
        axi_write(configuration_addresses[i], value);
    end
  endtask

  task automatic commit();
    axi_write(ADDRESS_COMMIT, 32'h1);
  endtask

  task automatic enable(logic value);
    axi_write(ADDRESS_CONTROL, {31'b0, value});
    wait_cycles(8);
  endtask

  task automatic program_configuration(configuration_t configuration);
    write_configuration(configuration);
    commit();
    if (register_value[ADDRESS_CONTROL >> 2][0] !== 1'b1)
      enable(1'b1);
  endtask

  task automatic read_status(output logic [31:0] value);
    axi_read(ADDRESS_STATUS, value);
  endtask

  task automatic expect_status(logic [4:0] bits, logic [4:0] ignore, string what);
    logic [31:0] value;
    wait_cycles(12);
    read_status(value);
    if ((value[4:0] & ~ignore) !== (bits & ~ignore))
      fail($sformatf("%s: STATUS errors %b, expected %b (ignoring %b)", what, value[4:0], bits, ignore));
    if (value[9] !== 1'b0)
      fail($sformatf("%s: STATUS.ISOLATED set", what));
  endtask

  task automatic clear_status();
    logic [31:0] value;
    axi_write(ADDRESS_STATUS, 32'h1F);
    wait_cycles(4);
    read_status(value);
    if (value[4:0] !== 5'b0)
      fail($sformatf("STATUS errors %b after write-1-to-clear", value[4:0]));
  endtask

  task automatic expect_pending(logic value, string what);
    logic [31:0] data;
    axi_read(ADDRESS_COMMIT, data);
    if (data !== {31'b0, value})
      fail($sformatf("%s: COMMIT reads %h, expected PENDING %b", what, data, value));
  endtask

  task automatic wait_isolation_released();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      wait_cycles(8);
      read_status(value);
      polls++;
    end while (value[9] !== 1'b0 && polls < 100);
    if (value[9] !== 1'b0)
      fail("STATUS.ISOLATED never cleared");
    pixel_available_from = cycle;
  endtask

  // ==========================================================================
  // Configurations
  // ==========================================================================

  function automatic configuration_t identity_configuration(int width, int height, int cfa);
    configuration_t configuration;
    configuration        = default_configuration();
    configuration.width  = 13'(width);
    configuration.height = 13'(height);
    configuration.cfa_x  = cfa[0];
    configuration.cfa_y  = cfa[1];
    return configuration;
  endfunction

  // Cubic Lagrange interpolation at offset/256 over the support nodes.
  function automatic logic [TAPS-1:0][9:0] lagrange_kernel(int offset, int support_start);
    logic [TAPS-1:0][9:0] kernel;
    real                  position;
    real                  weight;
    int                   coefficient [TAPS];
    int                   sum;
    int                   largest;
    position = real'(offset) / 256.0;
    sum      = 0;
    largest  = 0;
    for (int i = 0; i < TAPS; i++) begin
      weight = 1.0;
      for (int j = 0; j < TAPS; j++)
        if (j != i)
          weight = weight * (position - real'(support_start + j)) / real'(i - j);
      coefficient[i] = $rtoi(weight * 256.0 + (weight >= 0.0 ? 0.5 : -0.5));
      sum += coefficient[i];
      if (coefficient[i] > coefficient[largest])
        largest = i;
    end
    coefficient[largest] += 256 - sum;
    for (int i = 0; i < TAPS; i++)
      kernel[i] = 10'(coefficient[i] > 511 ? 511 : (coefficient[i] < -512 ? -512 : coefficient[i]));
    return kernel;
  endfunction

  function automatic configuration_t phase_configuration(int width, int height, int cfa,
                                                         int vertical_shift, int horizontal_shift,
                                                         int vertical_offset [4], int horizontal_offset [4]);
    configuration_t configuration;
    configuration                  = identity_configuration(width, height, cfa);
    configuration.vertical_shift   = 4'(vertical_shift);
    configuration.horizontal_shift = 4'(horizontal_shift);
    for (int p = 0; p < 4; p++) begin
      configuration.vertical_offsets[p]    = 8'(vertical_offset[p]);
      configuration.horizontal_offsets[p]  = 8'(horizontal_offset[p]);
      configuration.vertical_kernels[p][0] = lagrange_kernel(vertical_offset[p], -2);
      configuration.vertical_kernels[p][1] = lagrange_kernel(vertical_offset[p], -1);
      configuration.horizontal_kernels[p]  = lagrange_kernel(horizontal_offset[p], horizontal_offset[p] >= 0 ? -1 : -2);
    end
    return configuration;
  endfunction

  function automatic configuration_t random_configuration(int width, int height);
    configuration_t configuration;
    int             vertical_offset [4];
    int             horizontal_offset [4];
    int             style;
    style = random_range(0, 3);
    for (int p = 0; p < 4; p++) begin
      vertical_offset[p]   = random_range(-128, 127);
      horizontal_offset[p] = random_range(-128, 127);
    end
    configuration = phase_configuration(width, height, random_range(0, 3), random_range(0, 15),
                                        random_range(0, 15), vertical_offset, horizontal_offset);
    if (style == 0) begin
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < TAPS; i++) begin
          configuration.horizontal_kernels[p][i] = 10'(random_word());
          for (int side = 0; side < 2; side++)
            configuration.vertical_kernels[p][side][i] = 10'(random_word());
        end
    end else if (style == 1) begin
      for (int p = 0; p < 4; p++) begin
        configuration.vertical_offsets[p]   = random_range(0, 1) ? 8'h80 : 8'h7F;
        configuration.horizontal_offsets[p] = random_range(0, 1) ? 8'h80 : 8'h7F;
      end
    end
    return configuration;
  endfunction

  // ==========================================================================
  // Raw frames
  // ==========================================================================

  function automatic raw_frame_t noise_frame(int width, int height);
    raw_frame_t raw;
    raw = new[width * height];
    foreach (raw[i])
      raw[i] = 12'(random_word());
    return raw;
  endfunction

  // Gentle texture, so that the direction weights of the demosaic spread over
  // their table instead of saturating.
  function automatic raw_frame_t soft_frame(int width, int height, int amplitude);
    raw_frame_t raw;
    int         base;
    raw  = new[width * height];
    base = random_range(0, 4095 - amplitude);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        raw[y * width + x] = 12'(base + (x * amplitude) / (4 * width) + random_range(0, amplitude - amplitude / 4));
    return raw;
  endfunction

  function automatic raw_frame_t flat_frame(int width, int height, int value);
    raw_frame_t raw;
    raw = new[width * height];
    foreach (raw[i])
      raw[i] = 12'(value);
    return raw;
  endfunction

  // Extreme values alternating between neighbours and same-colour taps, with noise.
  function automatic raw_frame_t toggle_frame(int width, int height);
    raw_frame_t raw;
    int         noise;
    raw = new[width * height];
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        noise = random_range(0, 1023);
        raw[y * width + x] = 12'((((x + y + (x >> 1) + (y >> 1)) & 1) != 0) ? 4095 - noise : noise);
      end
    return raw;
  endfunction

  function automatic raw_frame_t pattern_frame(int width, int height, int kind);
    raw_frame_t raw;
    int         value;
    int         low;
    int         high;
    int         position;
    raw      = new[width * height];
    low      = random_range(0, 600);
    high     = random_range(3000, 4095);
    position = random_range(1, width - 2);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        case (kind)
          0:       value = x < position ? low : high;
          1:       value = y < height / 2 ? high : low;
          2:       value = x > y + width / 4 ? high : low;
          3:       value = x + y < width / 2 ? low : high;
          4:       value = (x * 4095) / (width - 1);
          5:       value = 4095 - (y * 4095) / (height - 1);
          6:       value = ((x + y) * 4095) / (width + height - 2);
          7:       value = 0;
          8:       value = 4095;
          9:       value = 2048;
          10:      value = (((x >> 1) + (y >> 1)) & 1) != 0 ? 4095 : 0;
          11:      value = x == position && y == height / 2 ? 4095 : low;
          12:      value = (x & 2) != 0 ? high : low;
          default: value = (y & 2) != 0 ? high : low;
        endcase
        raw[y * width + x] = 12'(value);
      end
    return raw;
  endfunction

  // ==========================================================================
  // Resets and power control
  // ==========================================================================

  // Each reset is asserted and released on a falling edge of clk and is
  // sampled low by exactly the given number of rising edges of its clock.
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n        = 1'b0;
    stream_abort = stream_busy;
    drop_frame(cycle, RESET_SLACK, RESET_SLACK);
    pixel_available_from = NEVER;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int axi_cycles);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (axi_cycles) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic pixel_reset(int cycles);
    @(negedge clk);
    pwr_pix_rst_n = 1'b0;
    stream_abort  = stream_busy;
    drop_frame(cycle + 1, RESET_SLACK, RESET_SLACK);
    pixel_available_from = NEVER;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    pwr_pix_rst_n = 1'b1;
    pixel_available_from = cycle + 1 + RESET_SLACK;
  endtask

  // The power controller raises isolation only while the pipe is idle.
  task automatic power_down();
    int waited;
    waited = 0;
    @(negedge clk);
    while (pwr_pix_busy !== 1'b0 && waited < 400_000) begin
      @(negedge clk);
      waited++;
    end
    pwr_iso_en           = 1'b1;
    pixel_available_from = NEVER;
    @(posedge clk);
  endtask

  task automatic release_isolation();
    @(negedge clk);
    pwr_iso_en = 1'b0;
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  task automatic initialize();
    error_count           = 0;
    random_state          = 32'h2545_F491;
    commit_count          = 0;
    last_commit_cycle     = -1;
    last_write_cycle      = -1;
    last_read_cycle       = -1;
    frame_count           = 0;
    current_frame         = 0;
    pending_pixels        = 0;
    current_frame_last_key = 0;
    current_frame_dropped = 1'b1;
    delay                 = 0;
    delay_known           = 1'b0;
    line_first_cycle      = 0;
    minimum_rate          = 1.0e9;
    matched_lines         = 0;
    matched_pixels        = 0;
    mismatch_frame        = 0;
    further_mismatches    = 0;
    sof_count             = 0;
    accepted_count        = 0;
    ignored_count         = 0;
    rejected_count        = 0;
    early_count           = 0;
    last_sof_cycle        = -1;
    pixel_available_from  = NEVER;
    checking              = 1'b0;
    busy_high_from        = NEVER;
    busy_high_to          = NEVER;
    busy_low_from         = 0;
    input_row             = 0;
    mark_drain            = DRAIN_LIMIT;
    previous_aw_w_valid   = 1'b0;
    previous_awready      = 1'b0;
    previous_arvalid      = 1'b0;
    previous_arready      = 1'b0;
    expect_bvalid         = 1'b0;
    expect_rvalid         = 1'b0;
    bvalid_waiting        = 1'b0;
    rvalid_waiting        = 1'b0;
    held_rdata            = 32'h0;
    writes_outstanding    = 0;
    reads_outstanding     = 0;
    read_expected         = 32'h0;
    read_checkable        = 1'b0;
    axi_reset_edges       = 0;
    axi_release_edges     = 0;
    stream_busy           = 1'b0;
    stream_abort          = 1'b0;
    idle_noise            = 1'b0;
    reset_register_model();
    list_configuration_addresses();

    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    pwr_iso_en    = 1'b0;
    pwr_pix_rst_n = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
    pix_in_valid  = 1'b0;
    pix_in_sof    = 1'b0;
    pix_in_eol    = 1'b0;
    pix_in_data   = 12'h0;
    pix_in_mark   = 1'b0;
    axi_awvalid   = 1'b0;
    axi_awaddr    = 12'h0;
    axi_wvalid    = 1'b0;
    axi_wdata     = 32'h0;
    axi_wstrb     = 4'h0;
    axi_bready    = 1'b1;
    axi_arvalid   = 1'b0;
    axi_araddr    = 12'h0;
    axi_rready    = 1'b1;

    wait (clock_running);
    repeat (6) @(posedge clk);
    checking = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_isolation_released();
  endtask

  task automatic report_figures(bit throughput);
    if (throughput)
      $display("FIGURE pixels_per_cycle %0.4f", matched_lines > 0 ? minimum_rate : 0.0);
    if (delay_known)
      $display("FIGURE latency_extra_cycles %0d", delay);
    else
      fail("no output pixel in the run, latency not measured");
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    configuration_t configuration;
    int             vertical_offset [4];
    int             horizontal_offset [4];
    int             width;
    int             height;
    int             period;
    vertical_offset   = '{40, -70, 96, -24};
    horizontal_offset = '{-56, 18, -110, 75};
    width             = 256;
    height            = 16;
    period            = width + 16;
    configuration     = phase_configuration(width, height, 0, 2, 3, vertical_offset, horizontal_offset);
    program_configuration(configuration);
    for (int frame = 0; frame < 3; frame++)
      void'(append_frame(toggle_frame(width, height), width, height, period, TAPS + 3));
    play_stream();
  endtask

  // ==========================================================================
  // Edges, ramps and flat fields
  // ==========================================================================

  function automatic configuration_t pattern_configuration(int setting, int width, int height, int cfa);
    configuration_t configuration;
    int             vertical_offset [4];
    int             horizontal_offset [4];
    case (setting)
      0: configuration = identity_configuration(width, height, cfa);
      1: begin
        vertical_offset   = '{64, -64, 32, -96};
        horizontal_offset = '{-32, 80, -128, 127};
        configuration     = phase_configuration(width, height, cfa, 4, 4, vertical_offset, horizontal_offset);
      end
      default: begin
        vertical_offset   = '{-128, 127, 0, -1};
        horizontal_offset = '{127, -128, -1, 0};
        configuration     = phase_configuration(width, height, cfa, 0, 15, vertical_offset, horizontal_offset);
        configuration.vertical_kernels[0][0]   = {10'd511, -10'sd512, 10'd511, -10'sd256};
        configuration.vertical_kernels[3][1]   = {-10'sd512, 10'd300, 10'd511, -10'sd43};
        configuration.horizontal_kernels[2]    = {10'd0, 10'd511, 10'd511, -10'sd512};
        configuration.horizontal_kernels[1]    = {-10'sd1, -10'sd1, 10'd258, 10'd0};
      end
    endcase
    return configuration;
  endfunction

  task automatic test_patterns();
    int widths [4];
    int heights [4];
    int kind;
    widths  = '{32, 16, 48, 24};
    heights = '{12, 11, 13, 16};
    kind    = 0;
    for (int cfa = 0; cfa < 4; cfa++) begin
      for (int setting = 0; setting < 3; setting++) begin
        program_configuration(pattern_configuration(setting, widths[cfa], heights[cfa], cfa));
        for (int frame = 0; frame < 3; frame++) begin
          void'(append_frame(pattern_frame(widths[cfa], heights[cfa], kind % 14), widths[cfa], heights[cfa],
                             widths[cfa] + 16, TAPS + 3));
          kind++;
        end
        void'(append_frame(soft_frame(widths[cfa], heights[cfa], 32 << setting), widths[cfa], heights[cfa],
                           widths[cfa] + 16, TAPS + 3));
        play_stream();
      end
    end
  endtask

  // ==========================================================================
  // Random configurations, sizes and line periods
  // ==========================================================================

  task automatic test_random();
    int         seed;
    int         width;
    int         height;
    int         period;
    int         texture;
    raw_frame_t raw;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'd7919);
    idle_noise   = 1'b1;
    for (int n = 0; n < 12; n++) begin
      width  = n == 0 ? 16 : 2 * random_range(8, 32);
      height = n == 0 ? 11 : random_range(11, 24);
      period = width + 16 + random_range(0, 3) * random_range(0, 12);
      program_configuration(random_configuration(width, height));
      for (int frame = random_range(1, 2); frame > 0; frame--) begin
        texture = random_range(0, 5);
        case (texture)
          0:       raw = noise_frame(width, height);
          1:       raw = toggle_frame(width, height);
          2, 3:    raw = soft_frame(width, height, 16 << random_range(0, 6));
          default: raw = pattern_frame(width, height, random_range(0, 13));
        endcase
        void'(append_frame(raw, width, height, period, TAPS + 3 + random_range(0, 1)));
        append_idle(random_range(0, 24));
      end
      play_stream();
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Starts a frame and an AXI read in the first cycle after a reset ends.
  task automatic first_cycle_access(logic [11:0] address, logic [31:0] value, int width, int height, int period);
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    fork
      play_stream(1'b1);
    join_none
    expect_read(address, value, "first access after reset", 1'b1);
  endtask

  task automatic all_resets();
    @(negedge clk);
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    pwr_pix_rst_n = 1'b0;
    stream_abort  = stream_busy;
    drop_frame(cycle, RESET_SLACK, RESET_SLACK);
    pixel_available_from = NEVER;
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        pwr_pix_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic test_resets();
    configuration_t configuration;
    int             vertical_offset [4];
    int             horizontal_offset [4];
    int             width;
    int             height;
    int             period;
    logic [31:0]    value;
    longint         start;
    vertical_offset   = '{20, -90, 60, -10};
    horizontal_offset = '{-70, 33, 101, -5};
    width             = 16;
    height            = 11;
    period            = 40;
    configuration     = phase_configuration(width, height, 1, 3, 2, vertical_offset, horizontal_offset);
    program_configuration(configuration);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);

    // rst_n alone in mid-traffic
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    start_stream();
    wait_input_row(6);
    fork
      axi_write(ADDRESS_STEER, register_value[ADDRESS_STEER >> 2]);
      begin
        wait_cycles(3);
        core_reset(8);
      end
    join
    first_cycle_access(ADDRESS_CONTROL, 32'h1, width, height, period);
    wait_isolation_released();
    finish_stream();
    expect_status(5'b0, STRAY, "after rst_n");
    clear_status();
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);

    // pwr_pix_rst_n alone in mid-traffic
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    start_stream();
    wait_input_row(7);
    fork
      axi_write(ADDRESS_CFA, register_value[ADDRESS_CFA >> 2]);
      begin
        wait_cycles(2);
        pixel_reset(4);
      end
    join
    first_cycle_access(ADDRESS_GEOMETRY, register_value[ADDRESS_GEOMETRY >> 2], width, height, period);
    finish_stream();
    expect_status(5'b0, STRAY, "after pwr_pix_rst_n");
    clear_status();
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);

    // axi_rst_n alone, ending in the flush of a frame, whose frame start is then ignored
    void'(append_frame(noise_frame(width, height), width, height, period, 1));
    play_stream();
    fork
      axi_write(ADDRESS_CFA, 32'h3);
      begin
        wait_cycles(3);
        axi_reset(4);
      end
    join
    first_cycle_access(ADDRESS_CONTROL, 32'h0, width, height, period);
    finish_stream();
    expect_read(ADDRESS_GEOMETRY, reset_value(ADDRESS_GEOMETRY), "after axi_rst_n");
    expect_pending(1'b0, "after axi_rst_n");
    expect_status(5'b0, STRAY, "after axi_rst_n");
    clear_status();
    program_configuration(configuration);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);

    // All three together at their minimum lengths
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    start_stream();
    wait_input_row(6);
    fork
      axi_write(ADDRESS_STEER, register_value[ADDRESS_STEER >> 2]);
      begin
        wait_cycles(1);
        all_resets();
      end
    join
    first_cycle_access(ADDRESS_INFO, INFO_VALUE, width, height, period);
    wait_isolation_released();
    finish_stream();
    expect_status(5'b0, STRAY, "after all resets");
    clear_status();
    program_configuration(configuration);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);

    // axi_rst_n in each cycle of a write and of a read, responses held back
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        axi_slot();
        axi_bready = 1'b0;
        axi_rready = 1'b0;
        fork
          if (kind == 0)
            axi_write(ADDRESS_GEOMETRY, {3'b0, 13'd12, 3'b0, 13'd20}, 4'hF, 1'b1);
          else
            axi_read(ADDRESS_GEOMETRY, value, 1'b1);
          begin
            wait_cycles(offset);
            axi_reset(4);
          end
          begin
            repeat (5) axi_slot();
            axi_bready = 1'b1;
            axi_rready = 1'b1;
          end
        join
        expect_read(ADDRESS_GEOMETRY, reset_value(ADDRESS_GEOMETRY), "axi_rst_n during a transfer", 1'b1);
        axi_write(ADDRESS_CFA, 32'h2);
        expect_read(ADDRESS_CFA, 32'h2, "write after axi_rst_n");
      end
    end

    // axi_rst_n in each cycle after a frame start: the frame keeps its shadow
    for (int offset = 0; offset < 6; offset++) begin
      program_configuration(configuration);
      void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
      start = cycle;
      start_stream();
      wait_until(start + 1 + offset);
      axi_reset(4);
      finish_stream();
      wait_drained();
    end

    // pwr_pix_rst_n in each cycle after a frame start
    program_configuration(configuration);
    for (int offset = 0; offset < 6; offset++) begin
      commit();
      void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
      start = cycle;
      start_stream();
      wait_until(start + 1 + offset);
      pixel_reset(4);
      wait_cycles(RESET_SLACK);
      run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    end

    // axi_rst_n in each cycle of a status event crossing
    for (int offset = 0; offset < 6; offset++) begin
      clear_status();
      append_idle(4);
      append_stray(3);
      append_idle(4);
      fork
        play_stream();
        begin
          wait_cycles(4 + offset);
          axi_reset(4);
        end
      join
      wait_cycles(16);
      expect_read(ADDRESS_STATUS, 32'h0, "axi_rst_n during a status event");
    end
    program_configuration(configuration);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
  endtask

  // ==========================================================================
  // Configuration, commit and enable
  // ==========================================================================

  // Starts a COMMIT write and a frame so that the frame start lands delta clk
  // edges after the write handshake, and returns the distance seen.
  task automatic aligned_commit(int delta, int latency, raw_frame_t raw, int width, int height, int period,
                                output longint seen);
    axi_slot();
    append_idle(latency + delta - 1);
    void'(append_frame(raw, width, height, period, TAPS + 3));
    fork
      begin
        repeat (2) axi_slot();
        axi_write(ADDRESS_COMMIT, 32'h1, 4'hF, 1'b1);
      end
      play_stream(1'b1);
    join
    seen = last_sof_cycle - last_commit_cycle;
  endtask

  task automatic test_config();
    configuration_t first;
    configuration_t second;
    configuration_t selected;
    int             vertical_offset [4];
    int             horizontal_offset [4];
    int             width;
    int             height;
    int             period;
    int             latency;
    int             deltas [8];
    longint         start;
    longint         seen;
    logic [31:0]    value;
    width             = 24;
    height            = 12;
    period            = 44;
    vertical_offset   = '{50, -30, 90, -110};
    horizontal_offset = '{-20, 70, -90, 10};
    first             = phase_configuration(width, height, 2, 4, 1, vertical_offset, horizontal_offset);
    vertical_offset   = '{-77, 12, -5, 127};
    horizontal_offset = '{99, -128, 44, -60};
    second            = phase_configuration(width, height, 1, 1, 6, vertical_offset, horizontal_offset);

    // Commit and PENDING
    write_configuration(first);
    expect_pending(1'b0, "before the first commit");
    commit();
    expect_pending(1'b1, "after a commit");
    enable(1'b1);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    expect_pending(1'b0, "after an accepted frame start");

    // Writes during a frame act only after a commit and the next frame start
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    start_stream();
    wait_input_row(3);
    write_configuration(second);
    finish_stream();
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    expect_pending(1'b0, "writes without a commit");

    // Commit during a frame
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    start_stream();
    wait_input_row(4);
    commit();
    expect_pending(1'b1, "commit during a frame");
    finish_stream();
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    expect_pending(1'b0, "frame after a commit during a frame");

    // Commit in the cycles around a frame start
    axi_slot();
    start = cycle;
    repeat (2) axi_slot();
    axi_write(ADDRESS_STEER, register_value[ADDRESS_STEER >> 2], 4'hF, 1'b1);
    latency = int'(last_write_cycle - start);
    deltas  = '{-3, -2, -1, 0, 1, 2, 3, 8};
    foreach (deltas[i]) begin
      selected = i % 2 == 0 ? first : second;
      write_configuration(selected);
      aligned_commit(deltas[i], latency, noise_frame(width, height), width, height, period, seen);
      if (seen != deltas[i])
        fail($sformatf("frame start %0d cycles from the commit handshake, intended %0d", seen, deltas[i]));
      axi_read(ADDRESS_COMMIT, value);
      if (seen <= 1 && value !== 32'h1)
        fail($sformatf("PENDING %h after a frame start %0d cycles from its commit", value, seen));
      if (seen >= 8 && value !== 32'h0)
        fail($sformatf("PENDING %h after a frame start %0d cycles after its commit", value, seen));
      $display("NOTE frame start %0d cycles after the commit handshake: PENDING reads %0d", seen, value[0]);
      run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
      expect_pending(1'b0, "second frame after an aligned commit");
    end

    // ENABLE sampled at every frame start
    enable(1'b0);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    write_configuration(first);
    commit();
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    expect_pending(1'b1, "frame start ignored while disabled");
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    start_stream();
    wait_input_row(3);
    enable(1'b1);
    finish_stream();
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    expect_pending(1'b0, "first frame after enable");
    expect_status(5'b0, STRAY, "ignored frames");
    clear_status();

    // Illegal geometry while disabled raises no error
    enable(1'b0);
    axi_write(ADDRESS_GEOMETRY, {3'b0, 13'd12, 3'b0, 13'd15});
    commit();
    void'(append_frame(noise_frame(15, 12), 15, 12, period, TAPS + 3));
    play_stream();
    expect_status(5'b0, STRAY, "illegal geometry while disabled");
    clear_status();

    // Geometry changes between frames
    program_configuration(identity_configuration(16, 11, 3));
    run_frame(noise_frame(16, 11), 16, 11, 32, TAPS + 3);
    selected = first;
    selected.width  = 13'd40;
    selected.height = 13'd14;
    program_configuration(selected);
    run_frame(noise_frame(40, 14), 40, 14, 56, TAPS + 3);
    expect_status(5'b0, 5'b0, "end of configuration test");
  endtask

  // ==========================================================================
  // Malformed streams
  // ==========================================================================

  task automatic good_frame(int width, int height, int period);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
  endtask

  task automatic test_errors();
    configuration_t configuration;
    int             vertical_offset [4];
    int             horizontal_offset [4];
    int             width;
    int             height;
    int             period;
    int             first;
    int             row;
    beat_t          beat;
    int             illegal_width [5];
    int             illegal_height [5];
    width             = 16;
    height            = 11;
    period            = 36;
    row               = 6;
    vertical_offset   = '{-40, 80, -120, 30};
    horizontal_offset = '{60, -15, 25, -100};
    configuration     = phase_configuration(width, height, 0, 2, 5, vertical_offset, horizontal_offset);
    program_configuration(configuration);
    good_frame(width, height, period);

    // SOF_EARLY while rows are still due
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    truncate_stream(first + row * period);
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    play_stream();
    expect_status(SOF_EARLY, 5'b0, "frame start during a frame");
    clear_status();

    // SOF_EARLY during the flush
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    truncate_stream(first + (height + 1) * period + 3);
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    play_stream();
    expect_status(SOF_EARLY, 5'b0, "frame start during the flush");
    clear_status();

    // LINE_LENGTH: valid falls before eol
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    truncate_stream(first + row * period + width);
    for (int x = width - 4; x < width; x++)
      stream[first + row * period + x] = '0;
    stream[first + row * period + width - 4] = marked_idle();
    append_idle(3 * period);
    play_stream();
    wait_drained();
    expect_status(LINE_LENGTH, 5'b0, "short line");

    // Error bits are sticky until written with one
    good_frame(width, height, period);
    expect_status(LINE_LENGTH, 5'b0, "sticky after a good frame");
    axi_write(ADDRESS_STATUS, 32'h0);
    expect_status(LINE_LENGTH, 5'b0, "after writing zero");
    axi_write(ADDRESS_STATUS, 32'h1D);
    expect_status(LINE_LENGTH, 5'b0, "after writing one to the other bits");
    axi_write(ADDRESS_STATUS, 32'h2);
    expect_status(5'b0, 5'b0, "after writing one to LINE_LENGTH");

    // LINE_LENGTH: only the last pixel missing
    // The drop leaves the line phase at W-1, where the next frame start
    // restarts it, so the frame after it must run clean.
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    truncate_stream(first + row * period + width);
    stream[first + row * period + width - 1] = marked_idle();
    append_idle(3 * period);
    play_stream();
    wait_drained();
    expect_status(LINE_LENGTH, 5'b0, "last pixel missing");
    clear_status();
    good_frame(width, height, period);
    expect_status(5'b0, 5'b0, "frame after a line one pixel short");

    // LINE_LENGTH: eol one pixel early
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    truncate_stream(first + row * period + width);
    beat      = stream[first + row * period + width - 2];
    beat.eol  = 1'b1;
    beat.mark = 1'b1;
    stream[first + row * period + width - 2] = beat;
    stream[first + row * period + width - 1] = '0;
    append_idle(3 * period);
    play_stream();
    wait_drained();
    expect_status(LINE_LENGTH, 5'b0, "eol early");
    clear_status();
    good_frame(width, height, period);

    // LINE_LENGTH: one pixel too many
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    truncate_stream(first + row * period + width + 1);
    beat     = stream[first + row * period + width - 1];
    beat.eol = 1'b0;
    stream[first + row * period + width - 1] = beat;
    beat.eol  = 1'b1;
    beat.mark = 1'b1;
    stream[first + row * period + width] = beat;
    append_idle(3 * period);
    play_stream();
    wait_drained();
    expect_status(LINE_LENGTH, STRAY, "long line");
    clear_status();
    good_frame(width, height, period);

    // LINE_LENGTH: a line running on without eol
    // The frame is dropped at pixel W, so the pixels after it are stray and
    // busy falls well before the late eol.
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    truncate_stream(first + row * period + width);
    beat     = stream[first + row * period + width - 1];
    beat.eol = 1'b0;
    stream[first + row * period + width - 1] = beat;
    append_stray(period - width);
    mark_beat(first + row * period + width);
    append_idle(3 * period);
    play_stream();
    wait_drained();
    expect_status(LINE_LENGTH | STRAY, 5'b0, "line running on");
    clear_status();
    good_frame(width, height, period);

    // LINE_LENGTH: a gap inside the line
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    truncate_stream(first + row * period + width + 1);
    for (int x = width; x > 5; x--)
      stream[first + row * period + x] = stream[first + row * period + x - 1];
    stream[first + row * period + 5] = marked_idle();
    append_idle(3 * period);
    play_stream();
    wait_drained();
    expect_status(LINE_LENGTH, STRAY, "gap in a line");
    clear_status();
    good_frame(width, height, period);

    // LINE_PERIOD: a line one cycle early
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    stream.delete(first + row * period - 1);
    truncate_stream(first + row * period - 1 + width);
    mark_beat(first + row * period - 1);
    append_idle(3 * period);
    play_stream();
    wait_drained();
    expect_status(LINE_PERIOD, STRAY, "early line");
    clear_status();
    good_frame(width, height, period);

    // LINE_PERIOD: a line one cycle late
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    stream.insert(first + row * period, marked_idle());
    truncate_stream(first + row * period + 1 + width);
    append_idle(3 * period);
    play_stream();
    wait_drained();
    expect_status(LINE_PERIOD, STRAY, "late line");
    clear_status();
    good_frame(width, height, period);

    // LINE_PERIOD: period shorter than W+16
    first = append_frame(noise_frame(width, height), width, height, width + 15, TAPS + 3);
    truncate_stream(first + width + 15 + width);
    mark_beat(first + width + 15);
    append_idle(3 * period);
    play_stream();
    wait_drained();
    expect_status(LINE_PERIOD, STRAY, "short line period");
    clear_status();
    good_frame(width, height, period);

    // LINE_PERIOD: the sensor stops in mid-frame
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    truncate_stream(first + (row + 1) * period);
    stream.push_back(marked_idle());
    append_idle(3 * period);
    play_stream();
    wait_drained();
    expect_status(LINE_PERIOD, 5'b0, "idle sensor");
    clear_status();
    good_frame(width, height, period);

    // LINE_PERIOD: no second line within 65535 cycles
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    truncate_stream(first + period);
    stream.push_back(marked_idle());
    append_idle(65535 + DRAIN_LIMIT);
    mark_drain = 65535 + DRAIN_LIMIT;
    play_stream();
    mark_drain = DRAIN_LIMIT;
    wait_drained();
    expect_status(LINE_PERIOD, 5'b0, "no second line");
    clear_status();
    good_frame(width, height, period);

    // STRAY: pixels with no frame open
    append_idle(5);
    append_stray(4);
    append_idle(5);
    play_stream();
    expect_status(STRAY, 5'b0, "pixels while idle");
    clear_status();

    // STRAY: a line after the last row, during the flush
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    for (int x = 0; x < width; x++) begin
      beat       = '0;
      beat.valid = 1'b1;
      beat.eol   = x == width - 1;
      beat.data  = 12'(random_word());
      stream[first + height * period + x] = beat;
    end
    play_stream();
    wait_drained();
    expect_status(STRAY, 5'b0, "line after the last row");
    clear_status();

    // Two errors at once
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    stream.insert(first + 3 * period, marked_idle());
    truncate_stream(first + 3 * period + 1 + width);
    append_idle(3 * period);
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    truncate_stream(first + 4 * period);
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    play_stream();
    wait_drained();
    expect_status(SOF_EARLY | LINE_PERIOD, STRAY, "two errors");
    axi_write(ADDRESS_STATUS, {27'b0, LINE_PERIOD});
    expect_status(SOF_EARLY, STRAY, "one of two errors cleared");
    clear_status();

    // CONFIG: illegal committed geometry
    illegal_width  = '{17, 14, 4098, 16, 16};
    illegal_height = '{11, 11, 11, 10, 4097};
    foreach (illegal_width[i]) begin
      axi_write(ADDRESS_GEOMETRY, {3'b0, 13'(illegal_height[i]), 3'b0, 13'(illegal_width[i])});
      commit();
      first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
      truncate_stream(first + period);
      play_stream();
      expect_status(CONFIG_ERROR, STRAY, $sformatf("geometry %0dx%0d", illegal_width[i], illegal_height[i]));
      expect_pending(1'b1, "rejected frame start");
      clear_status();
    end
    program_configuration(configuration);
    good_frame(width, height, period);
    expect_status(5'b0, 5'b0, "end of error test");
  endtask

  // ==========================================================================
  // AXI4-Lite register bank
  // ==========================================================================

  task automatic test_axi();
    logic [31:0] value;
    logic [11:0] address;
    logic [11:0] unmapped [$];
    logic [11:0] addresses_in_turn [$];
    int          responses;

    // Reset values, and zero from every unmapped word
    for (int word = 0; word < 1024; word++) begin
      address = 12'(word * 4);
      if (address == ADDRESS_STATUS || address == ADDRESS_COMMIT)
        expect_read(address, 32'h0, "reset value");
      else
        expect_read(address, mapped(address) ? reset_value(address) : 32'h0, "reset value");
      if (!mapped(address))
        unmapped.push_back(address);
    end

    // Read-back of every writable field
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    expect_read(ADDRESS_CONTROL, 32'h1, "CONTROL read-back");
    foreach (configuration_addresses[i]) begin
      value = random_word();
      axi_write(configuration_addresses[i], value);
      expect_read(configuration_addresses[i], value & field_mask(configuration_addresses[i]), "read-back");
      axi_write(configuration_addresses[i], ~value);
      expect_read(configuration_addresses[i], ~value & field_mask(configuration_addresses[i]), "read-back");
    end

    // Writes to unmapped words change nothing
    for (int i = 0; i < unmapped.size(); i += 7)
      axi_write(unmapped[i], 32'hFFFF_FFFF);
    axi_write(12'hFFC, 32'hFFFF_FFFF);
    for (int word = 0; word < 1024; word++) begin
      address = 12'(word * 4);
      if (address != ADDRESS_STATUS && address != ADDRESS_COMMIT && (mapped(address) || word % 5 == 0))
        axi_read(address, value);
    end

    // Byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(ADDRESS_GEOMETRY, 32'h0);
      axi_write(ADDRESS_GEOMETRY, 32'hFFFF_FFFF, 4'(strobe));
      axi_read(ADDRESS_GEOMETRY, value);
      axi_write(ADDRESS_OFFSET + 12'h4, 32'h0);
      axi_write(ADDRESS_OFFSET + 12'h4, 32'h5A5A_A5A5, 4'(strobe));
      axi_read(ADDRESS_OFFSET + 12'h4, value);
      axi_write(vertical_kernel_address(3, 1, 2), 32'hFFFF_FFFF, 4'(strobe));
      axi_read(vertical_kernel_address(3, 1, 2), value);
      axi_write(vertical_kernel_address(3, 1, 2), 32'h0);
    end

    // Byte lanes of every kernel word
    // The bank registers WDATA in every cycle, so each partial write carries
    // a low byte that differs from the one the word must keep.
    foreach (configuration_addresses[i]) begin
      address = configuration_addresses[i];
      if (address < ADDRESS_VKERNEL)
        continue;
      axi_write(address, 32'h0000_02A5);
      axi_write(address, 32'h0000_015A, 4'b1110);
      expect_read(address, 32'h0000_01A5, "kernel written without its low byte");
      axi_write(address, 32'h0000_033C, 4'b0001);
      expect_read(address, 32'h0000_013C, "kernel written in its low byte alone");
    end

    // Read-only fields and COMMIT
    axi_write(ADDRESS_INFO, 32'h0);
    expect_read(ADDRESS_INFO, INFO_VALUE, "INFO after a write");
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after writing ones");
    axi_write(ADDRESS_COMMIT, 32'hFFFF_FFFE);
    expect_pending(1'b0, "COMMIT written with bit 0 clear");
    axi_write(ADDRESS_COMMIT, 32'hFFFF_FFFF, 4'b1110);
    expect_pending(1'b0, "COMMIT written without its byte strobe");
    axi_write(ADDRESS_COMMIT, 32'hFFFF_FFFF);
    expect_pending(1'b1, "COMMIT written with ones");
    axi_write(ADDRESS_COMMIT, 32'h0);
    expect_pending(1'b1, "COMMIT written with zero");

    // A write and a read of one word at the same edge
    axi_write(ADDRESS_GEOMETRY, {3'b0, 13'd11, 3'b0, 13'd16});
    fork
      axi_write(ADDRESS_GEOMETRY, {3'b0, 13'd24, 3'b0, 13'd64});
      expect_read(ADDRESS_GEOMETRY, {3'b0, 13'd11, 3'b0, 13'd16}, "read at the write edge");
    join
    if (last_read_cycle != last_write_cycle)
      fail("write and read did not meet at one edge");
    expect_read(ADDRESS_GEOMETRY, {3'b0, 13'd24, 3'b0, 13'd64}, "after the shared edge");
    fork
      axi_write(ADDRESS_STEER, 32'h0000_0A05);
      expect_read(ADDRESS_CFA, register_value[ADDRESS_CFA >> 2], "read beside a write");
    join

    // Back-to-back writes with the valids held high
    addresses_in_turn = '{ADDRESS_CFA, ADDRESS_STEER, ADDRESS_OFFSET, ADDRESS_OFFSET + 12'h8, ADDRESS_HKERNEL,
                          ADDRESS_HKERNEL + 12'h4, ADDRESS_VKERNEL + 12'hEC, ADDRESS_CONTROL};
    responses = 0;
    axi_slot();
    foreach (addresses_in_turn[i]) begin
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
      axi_awaddr  = addresses_in_turn[i];
      axi_wdata   = random_word();
      axi_wstrb   = 4'hF;
      do begin
        axi_slot();
        if (axi_bvalid === 1'b1)
          responses++;
      end while (axi_awready !== 1'b1);
      @(posedge axi_clk);
      @(negedge clk);
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    repeat (4) begin
      axi_slot();
      if (axi_bvalid === 1'b1)
        responses++;
    end
    if (responses != addresses_in_turn.size())
      fail($sformatf("%0d write responses for %0d back-to-back writes", responses, addresses_in_turn.size()));

    // Back-to-back reads with ARVALID held high
    responses = 0;
    axi_slot();
    foreach (addresses_in_turn[i]) begin
      axi_arvalid = 1'b1;
      axi_araddr  = addresses_in_turn[i];
      do begin
        axi_slot();
        if (axi_rvalid === 1'b1)
          responses++;
      end while (axi_arready !== 1'b1);
      @(posedge axi_clk);
      @(negedge clk);
    end
    axi_arvalid = 1'b0;
    repeat (4) begin
      axi_slot();
      if (axi_rvalid === 1'b1)
        responses++;
    end
    if (responses != addresses_in_turn.size())
      fail($sformatf("%0d read responses for %0d back-to-back reads", responses, addresses_in_turn.size()));

    // BREADY held low: the response waits and no further write is taken
    axi_slot();
    axi_bready  = 1'b0;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_awaddr  = ADDRESS_CFA;
    axi_wdata   = 32'h1;
    axi_wstrb   = 4'hF;
    do
      axi_slot();
    while (axi_awready !== 1'b1);
    @(posedge axi_clk);
    @(negedge clk);
    axi_awaddr = ADDRESS_STEER;
    axi_wdata  = 32'h0000_0707;
    repeat (8) begin
      axi_slot();
      if (axi_awready === 1'b1)
        fail("write taken while BREADY held the previous response");
    end
    axi_bready = 1'b1;
    do
      axi_slot();
    while (axi_awready !== 1'b1);
    @(posedge axi_clk);
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    repeat (4) axi_slot();
    expect_read(ADDRESS_STEER, 32'h0000_0707, "write after BREADY");

    // RREADY held low: the data waits unchanged and no further read is taken
    axi_slot();
    axi_rready  = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr  = ADDRESS_STEER;
    do
      axi_slot();
    while (axi_arready !== 1'b1);
    @(posedge axi_clk);
    @(negedge clk);
    axi_araddr = ADDRESS_INFO;
    axi_write(ADDRESS_STEER, 32'h0000_0303);
    repeat (6) begin
      axi_slot();
      if (axi_arready === 1'b1)
        fail("read taken while RREADY held the previous data");
    end
    if (axi_rdata !== 32'h0000_0707)
      fail($sformatf("held read data %h, expected the value at the handshake", axi_rdata));
    axi_rready = 1'b1;
    do
      axi_slot();
    while (axi_arready !== 1'b1);
    @(posedge axi_clk);
    @(negedge clk);
    axi_arvalid = 1'b0;
    repeat (4) axi_slot();

    // A frame with the configuration left by these writes
    program_configuration(identity_configuration(16, 11, 2));
    run_frame(noise_frame(16, 11), 16, 11, 32, TAPS + 3);
  endtask

  // ==========================================================================
  // Power-down and power-up
  // ==========================================================================

  task automatic test_power();
    configuration_t configuration;
    int             vertical_offset [4];
    int             horizontal_offset [4];
    int             width;
    int             height;
    int             period;
    logic [31:0]    value;
    width             = 20;
    height            = 11;
    period            = 36;
    vertical_offset   = '{33, -66, 99, -122};
    horizontal_offset = '{-11, 55, -88, 121};
    configuration     = phase_configuration(width, height, 3, 3, 3, vertical_offset, horizontal_offset);
    program_configuration(configuration);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);

    // Frame start during the drain of the previous frame
    // Each start falls after the last flush column has left the line buffer
    // but before the previous frame's last pixel has left the demosaic, so
    // that end of frame arrives while the new frame is active.
    foreach (DRAIN_GAPS[i]) begin
      void'(append_frame(noise_frame(width, height), width, height, period, LINE_DELAY));
      append_idle(width + DRAIN_GAPS[i]);
    end
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    play_stream();
    wait_drained();
    expect_status(5'b0, 5'b0, "frame starts during the drain");

    for (int order = 0; order < 4; order++) begin

      // Power-down requested during the flush of a frame
      void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
      start_stream();
      wait_input_row(3);
      read_status(value);
      if (value[9:8] !== 2'b01)
        fail($sformatf("STATUS %h during a frame, expected BUSY alone", value));
      wait_input_row(height);
      power_down();
      finish_stream();

      // Isolated
      wait_cycles(4);
      read_status(value);
      if (value[9:8] !== 2'b10 || value[4:0] !== 5'b0)
        fail($sformatf("STATUS %h during isolation, expected ISOLATED alone", value));
      expect_read(ADDRESS_GEOMETRY, register_value[ADDRESS_GEOMETRY >> 2], "configuration during isolation");
      expect_read(vertical_kernel_address(2, 0, 3), register_value[vertical_kernel_address(2, 0, 3) >> 2],
                  "configuration during isolation");
      if (order == 1)
        run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
      wait_cycles(20);

      // Power-up
      case (order)
        0: begin
          release_isolation();
          wait_cycles(2);
          pixel_reset(4);
        end
        1: begin
          pixel_reset(4);
          wait_cycles(5);
          release_isolation();
        end
        2: begin
          @(negedge clk);
          pwr_pix_rst_n = 1'b0;
          wait_cycles(5);
          release_isolation();
          wait_cycles(10);
          @(negedge clk);
          pwr_pix_rst_n = 1'b1;
        end
        default: begin
          release_isolation();
        end
      endcase
      pixel_available_from = NEVER;
      wait_isolation_released();
      expect_status(5'b0, 5'b0, $sformatf("after power-up order %0d", order));
      run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
      wait_drained();
      read_status(value);
      if (value !== 32'h0)
        fail($sformatf("STATUS %h with the pipe idle", value));
    end
  endtask

  // ==========================================================================
  // Disable and bank reset in mid-frame, resets without commit
  // ==========================================================================

  task automatic test_disable();
    configuration_t configuration;
    configuration_t other;
    int             vertical_offset [4];
    int             horizontal_offset [4];
    int             width;
    int             height;
    int             period;
    width             = 20;
    height            = 11;
    period            = 40;
    vertical_offset   = '{70, -20, 10, -128};
    horizontal_offset = '{-64, 127, 5, -45};
    configuration     = phase_configuration(width, height, 1, 2, 4, vertical_offset, horizontal_offset);
    vertical_offset   = '{-3, 44, -90, 66};
    horizontal_offset = '{12, -99, 77, 0};
    other             = phase_configuration(width, height, 2, 5, 0, vertical_offset, horizontal_offset);
    program_configuration(configuration);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);

    // ENABLE cleared in mid-frame
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    start_stream();
    wait_input_row(5);
    axi_write(ADDRESS_CONTROL, 32'h0);
    finish_stream();
    expect_status(5'b0, STRAY, "disable in mid-frame");
    clear_status();
    enable(1'b1);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);

    // axi_rst_n alone in mid-frame
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    void'(append_frame(noise_frame(width, height), width, height, period, TAPS + 3));
    start_stream();
    wait_input_row(5);
    axi_reset(4);
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after axi_rst_n");
    expect_read(ADDRESS_GEOMETRY, reset_value(ADDRESS_GEOMETRY), "GEOMETRY after axi_rst_n");
    expect_read(horizontal_kernel_address(1, 1), 32'd256, "HKERNEL after axi_rst_n");
    expect_pending(1'b0, "after axi_rst_n");
    finish_stream();
    expect_status(5'b0, STRAY, "axi_rst_n in mid-frame");
    clear_status();
    program_configuration(configuration);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);

    // Pixel reset after a partial rewrite without commit
    for (int i = 0; i < configuration_addresses.size(); i += 2)
      axi_write(configuration_addresses[i], configuration_register(other, configuration_addresses[i]));
    pixel_reset(4);
    wait_cycles(RESET_SLACK);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);

    // Core reset after a further rewrite without commit
    for (int i = 1; i < configuration_addresses.size(); i += 2)
      axi_write(configuration_addresses[i], configuration_register(other, configuration_addresses[i]));
    core_reset(8);
    wait_isolation_released();
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);

    // Reset of a disabled pipe
    enable(1'b0);
    core_reset(8);
    wait_isolation_released();
    enable(1'b1);
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
    commit();
    run_frame(noise_frame(width, height), width, height, period, TAPS + 3);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    initialize();
    case (test_name)
      "workload": test_workload();
      "patterns": test_patterns();
      "random":   test_random();
      "resets":   test_resets();
      "config":   test_config();
      "errors":   test_errors();
      "axi":      test_axi();
      "power":    test_power();
      "disable":  test_disable();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    if (expected.num() != 0)
      fail($sformatf("%0d expected pixels never appeared", expected.num()));
    report_figures(test_name == "workload");
    $display("NOTE frames started %0d, accepted %0d, ignored %0d, rejected %0d, early %0d, pixels checked %0d",
             sof_count, accepted_count, ignored_count, rejected_count, early_count, matched_pixels);
    finish_run();
  end

endmodule
