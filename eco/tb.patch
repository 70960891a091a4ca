--- a/tb/binned_demosaic_tb.sv
+++ b/tb/binned_demosaic_tb.sv
@@ -35,11 +35,12 @@
   localparam logic [11:0] ADDRESS_CFA      = 12'h010;
   localparam logic [11:0] ADDRESS_STEER    = 12'h014;
   localparam logic [11:0] ADDRESS_INFO     = 12'h018;
+  localparam logic [11:0] ADDRESS_FRAMES   = 12'h01C;
   localparam logic [11:0] ADDRESS_OFFSET   = 12'h020;
   localparam logic [11:0] ADDRESS_VKERNEL  = 12'h100;
   localparam logic [11:0] ADDRESS_HKERNEL  = 12'h200;
 
-  localparam logic [31:0] INFO_VALUE = 32'h0001_0A04;
+  localparam logic [31:0] INFO_VALUE = 32'h0002_0A04;
 
   localparam logic [4:0] SOF_EARLY    = 5'b00001;
   localparam logic [4:0] LINE_LENGTH  = 5'b00010;
@@ -244,7 +245,7 @@
 
   function automatic bit mapped(logic [11:0] address);
     return field_mask(address) != 0 || address == ADDRESS_COMMIT || address == ADDRESS_STATUS
-           || address == ADDRESS_INFO;
+           || address == ADDRESS_INFO || address == ADDRESS_FRAMES;
   endfunction
 
   function automatic logic [31:0] reset_value(logic [11:0] address);
@@ -349,6 +350,132 @@
   endfunction
 
   // ==========================================================================
+  // Frame counters
+  // ==========================================================================
+
+  // The ledger holds each increment of FRAMES at the axi_clk edge at which it
+  // moves. A read whose handshake falls at an edge returns the sum of the
+  // increments at earlier edges.
+  localparam int PULSE_FRAME_START = 0;
+  localparam int PULSE_SOF_EARLY   = 1;
+  localparam int PULSE_LINE_LENGTH = 2;
+  localparam int PULSE_LINE_PERIOD = 3;
+
+  frame_counter counts;
+  int           ledger_accepted [longint];
+  int           ledger_dropped [longint];
+  bit           taken_pulses [longint];
+  logic [15:0]  ledger_base_accepted;
+  logic [15:0]  ledger_base_dropped;
+
+  function automatic void clear_frame_ledger();
+    ledger_accepted.delete();
+    ledger_dropped.delete();
+    taken_pulses.delete();
+    ledger_base_accepted = 16'h0;
+    ledger_base_dropped  = 16'h0;
+  endfunction
+
+  function automatic longint axi_edge_from(longint at);
+    return at % 2 == 1 ? at : at + 1;
+  endfunction
+
+  function automatic void add_to_ledger(longint accepted_edge, longint dropped_edge, frame_counts_t step);
+    if (step.accepted != 0) begin
+      if (!ledger_accepted.exists(accepted_edge))
+        ledger_accepted[accepted_edge] = 0;
+      ledger_accepted[accepted_edge] += int'(step.accepted);
+    end
+    if (step.dropped != 0) begin
+      if (!ledger_dropped.exists(dropped_edge))
+        ledger_dropped[dropped_edge] = 0;
+      ledger_dropped[dropped_edge] += int'(step.dropped);
+    end
+  endfunction
+
+  // Each pulse is high at two clk edges and is taken at the axi_clk edge among
+  // them. Events of one kind in consecutive clk cycles share that edge, and
+  // the later one is not counted. The count moves at the next axi_clk edge.
+  function automatic void take_pulse(int kind, longint first_high, frame_counts_t step);
+    longint taken;
+    taken = axi_edge_from(first_high);
+    if (taken_pulses.exists(4 * taken + kind)) begin
+      counts.merged(step);
+      return;
+    end
+    taken_pulses[4 * taken + kind] = 1'b1;
+    add_to_ledger(taken + 2, taken + 2, step);
+  endfunction
+
+  // Frame start pulse at E+1 and E+2, SOF_EARLY and the LINE_LENGTH of a
+  // start with eol at E+2 and E+3.
+  function automatic void count_frame_start(longint at, bit eol, bit enabled = 1'b1, bit legal = 1'b1);
+    frame_counts_t step;
+    frame_counts_t part;
+    bit            short_line;
+    step       = counts.frame_start(enabled, legal, eol);
+    short_line = enabled && legal && eol;
+    part       = '0;
+    if (step.accepted != 0) begin
+      part.accepted = step.accepted;
+      take_pulse(PULSE_FRAME_START, at + 1, part);
+    end
+    part = '0;
+    if (step.dropped > 16'(short_line)) begin
+      part.dropped = 16'd1;
+      take_pulse(PULSE_SOF_EARLY, at + 2, part);
+    end
+    if (short_line) begin
+      part.dropped = 16'd1;
+      take_pulse(PULSE_LINE_LENGTH, at + 2, part);
+    end
+  endfunction
+
+  // Line error pulse at X+2 and X+3
+  function automatic void count_line_error(longint at, logic [4:0] error);
+    frame_counts_t step;
+    step = counts.line_error();
+    if (step.dropped != 0)
+      take_pulse(error == LINE_LENGTH ? PULSE_LINE_LENGTH : PULSE_LINE_PERIOD, at + 2, step);
+  endfunction
+
+  function automatic logic [31:0] frames_at(longint handshake);
+    logic [15:0] accepted;
+    logic [15:0] dropped;
+    longint      key;
+    accepted = ledger_base_accepted;
+    dropped  = ledger_base_dropped;
+    if (ledger_accepted.first(key)) begin
+      do begin
+        if (key >= handshake)
+          break;
+        accepted += 16'(ledger_accepted[key]);
+      end while (ledger_accepted.next(key));
+    end
+    if (ledger_dropped.first(key)) begin
+      do begin
+        if (key >= handshake)
+          break;
+        dropped += 16'(ledger_dropped[key]);
+      end while (ledger_dropped.next(key));
+    end
+    return {dropped, accepted};
+  endfunction
+
+  // Folds the increments before an edge into the base.
+  function automatic void fold_frame_ledger(longint handshake);
+    logic [31:0] value;
+    longint      key;
+    value                = frames_at(handshake);
+    ledger_base_accepted = value[15:0];
+    ledger_base_dropped  = value[31:16];
+    while (ledger_accepted.first(key) && key < handshake)
+      ledger_accepted.delete(key);
+    while (ledger_dropped.first(key) && key < handshake)
+      ledger_dropped.delete(key);
+  endfunction
+
+  // ==========================================================================
   // Frame plans and expected output
   // ==========================================================================
 
@@ -410,6 +537,9 @@
   int     input_row;
   bit     pix_in_mark;
   int     mark_drain;
+  int     line_drop_count;
+  bit     untracked_stream;
+  int     isolation_edges;
 
   function automatic void drop_frame(longint at, int slack, int drain);
     longint key;
@@ -605,13 +735,13 @@
 
       // Register model, read before write at a shared edge
       if (read_handshake) begin
-        address         = axi_araddr;
-        read_checkable  = !(address == ADDRESS_COMMIT || address == ADDRESS_STATUS);
+        address         = {axi_araddr[11:2], 2'b00};
+        read_checkable  = !(address == ADDRESS_COMMIT || address == ADDRESS_STATUS || address == ADDRESS_FRAMES);
         read_expected   = mapped(address) ? register_value[address >> 2] : 32'h0;
         last_read_cycle = cycle;
       end
       if (write_handshake) begin
-        model_write(axi_awaddr, axi_wdata, axi_wstrb);
+        model_write({axi_awaddr[11:2], 2'b00}, axi_wdata, axi_wstrb);
         last_write_cycle = cycle;
       end
 
@@ -718,15 +848,21 @@
   endfunction
 
   function automatic void monitor_busy();
+    // The clamps close in the cycle in which pwr_iso_en rises, and the
+    // registered outputs read 0 only after the next edge.
     if (pwr_iso_en === 1'b1) begin
-      if (pix_out_valid !== 1'b0 || pix_out_sof !== 1'b0 || pix_out_eol !== 1'b0 || pix_out_data !== 36'h0)
-        fail("pixel output not clamped during isolation");
-      if (pwr_pix_busy !== 1'b0)
-        fail("pwr_pix_busy not clamped during isolation");
-      if (scan_out[PIXEL_CHAINS-1:0] !== '0)
-        fail("pixel scan outputs not clamped during isolation");
+      if (isolation_edges > 0) begin
+        if (pix_out_valid !== 1'b0 || pix_out_sof !== 1'b0 || pix_out_eol !== 1'b0 || pix_out_data !== 36'h0)
+          fail("pixel output not clamped during isolation");
+        if (pwr_pix_busy !== 1'b0)
+          fail("pwr_pix_busy not clamped during isolation");
+        if (scan_out[PIXEL_CHAINS-1:0] !== '0)
+          fail("pixel scan outputs not clamped during isolation");
+      end
+      isolation_edges++;
       return;
     end
+    isolation_edges = 0;
     if (cycle >= busy_high_from && cycle <= busy_high_to) begin
       if (pwr_pix_busy !== 1'b1)
         fail($sformatf("pwr_pix_busy low during frame %0d", current_frame));
@@ -737,7 +873,7 @@
   endfunction
 
   always @(posedge clk) begin
-    if (pix_in_valid === 1'b1 && pix_in_sof === 1'b1)
+    if (pix_in_valid === 1'b1 && pix_in_sof === 1'b1 && !untracked_stream)
       frame_start();
     if (pix_in_valid === 1'b1) begin
       if (pix_in_sof === 1'b1)
@@ -746,8 +882,10 @@
         input_row++;
     end
     if (pix_in_mark === 1'b1) begin
-      if (pending_pixels > 0 || !current_frame_dropped)
+      if (pending_pixels > 0 || !current_frame_dropped) begin
+        line_drop_count++;
         drop_frame(cycle, DROP_SLACK, mark_drain);
+      end
     end
 
     if (axi_clk === 1'b1)
@@ -1370,6 +1508,11 @@
     busy_low_from         = 0;
     input_row             = 0;
     mark_drain            = DRAIN_LIMIT;
+    line_drop_count       = 0;
+    isolation_edges       = 0;
+    untracked_stream      = 1'b0;
+    counts                = new();
+    clear_frame_ledger();
     previous_aw_w_valid   = 1'b0;
     previous_awready      = 1'b0;
     previous_arvalid      = 1'b0;
@@ -2204,6 +2347,8 @@
     // Read-only fields and COMMIT
     axi_write(ADDRESS_INFO, 32'h0);
     expect_read(ADDRESS_INFO, INFO_VALUE, "INFO after a write");
+    axi_write(ADDRESS_FRAMES, 32'hFFFF_FFFF);
+    expect_read(ADDRESS_FRAMES, 32'h0, "FRAMES after a write");
     axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
     expect_read(ADDRESS_STATUS, 32'h0, "STATUS after writing ones");
     axi_write(ADDRESS_COMMIT, 32'hFFFF_FFFE);
@@ -2517,6 +2662,941 @@
   endtask
 
   // ==========================================================================
+  // Frame counter test
+  // ==========================================================================
+
+  localparam int EDGE_LEAD    = 8;
+  localparam int WRAP_STARTS  = 65536;
+
+  localparam string EDGE_EVENTS [7] = '{"frame start", "SOF_EARLY", "LINE_LENGTH", "early line",
+                                        "overdue line", "frame start with eol",
+                                        "frame start with eol in an open frame"};
+
+  task automatic check_frames(logic [31:0] data, longint handshake, string what);
+    logic [31:0] value;
+    value = frames_at(handshake);
+    if (data !== value)
+      fail($sformatf("%s: FRAMES reads %h at cycle %0d, expected %h", what, data, handshake, value));
+    fold_frame_ledger(handshake);
+  endtask
+
+  task automatic expect_frames(string what, bit immediate = 1'b0);
+    logic [31:0] data;
+    axi_read(ADDRESS_FRAMES, data, immediate);
+    check_frames(data, last_read_cycle, what);
+  endtask
+
+  // ARVALID is raised before the edge two cycles ahead of the aimed one, where
+  // the bank registers ARREADY for the aimed edge.
+  task automatic read_frames_at(longint target, output logic [31:0] data);
+    int waited;
+    data = 32'h0;
+    if (target % 2 != 1 || cycle >= target - 3) begin
+      fail($sformatf("FRAMES read aimed at cycle %0d, which is no later axi_clk edge", target));
+      return;
+    end
+    wait_until(target - 3);
+    @(negedge clk);
+    axi_arvalid = 1'b1;
+    axi_araddr  = ADDRESS_FRAMES;
+    wait_until(target);
+    @(negedge clk);
+    if (last_read_cycle != target) begin
+      fail($sformatf("FRAMES read not taken at cycle %0d", target));
+      waited = 0;
+      while (axi_arready !== 1'b1 && waited < 64) begin
+        axi_slot();
+        waited++;
+      end
+      @(posedge axi_clk);
+      @(negedge clk);
+    end
+    axi_arvalid = 1'b0;
+    waited      = 0;
+    while (axi_rvalid !== 1'b1 && waited < 64) begin
+      @(negedge clk);
+      waited++;
+    end
+    data = axi_rdata;
+    @(posedge axi_clk);
+  endtask
+
+  task automatic expect_frames_at(longint target, string what);
+    logic [31:0] data;
+    read_frames_at(target, data);
+    check_frames(data, target, what);
+  endtask
+
+  // Plays the stream so that beat index is sampled at an axi_clk edge or
+  // between two, and returns the cycle that samples beat 0.
+  task automatic launch_stream(int index, bit on_edge, output longint origin);
+    @(negedge clk);
+    if (((cycle + 1 + index) % 2 == 1) != on_edge)
+      @(negedge clk);
+    origin = cycle + 1;
+    fork
+      play_stream(1'b1);
+    join_none
+    #0;
+  endtask
+
+  // Frame starts with eol every second cycle, outside the bench's frame
+  // model. Each is accepted and dropped at once.
+  task automatic start_burst(int starts, bit on_edge, output longint origin);
+    @(negedge clk);
+    if (((cycle + 1) % 2 == 1) != on_edge)
+      @(negedge clk);
+    origin           = cycle + 1;
+    untracked_stream = 1'b1;
+    checking         = 1'b0;
+    stream_busy      = 1'b1;
+    for (int n = 0; n < starts; n++)
+      count_frame_start(origin + 2 * n, 1'b1);
+    fork
+      begin
+        for (int n = 0; n < starts; n++) begin
+          pix_in_valid = 1'b1;
+          pix_in_sof   = 1'b1;
+          pix_in_eol   = 1'b1;
+          pix_in_data  = 12'(n);
+          @(negedge clk);
+          drive_idle();
+          @(negedge clk);
+        end
+        stream_busy = 1'b0;
+      end
+    join_none
+    #0;
+  endtask
+
+  task automatic finish_burst();
+    finish_stream();
+    wait_cycles(DRAIN_LIMIT);
+    untracked_stream = 1'b0;
+    busy_high_from   = NEVER;
+    busy_low_from    = cycle;
+    checking         = 1'b1;
+  endtask
+
+  task automatic bank_reset_in_ledger(int axi_cycles);
+    clear_frame_ledger();
+    counts.bank_reset();
+    axi_reset(axi_cycles);
+  endtask
+
+  function automatic void set_start_eol(int index);
+    beat_t beat;
+    beat      = stream[index];
+    beat.eol  = 1'b1;
+    beat.mark = 1'b1;
+    stream[index] = beat;
+  endfunction
+
+  task automatic frames_mix(configuration_t configuration, int width, int height, int period, int row);
+    int     first;
+    int     second;
+    int     third;
+    longint origin;
+
+    // Good frame
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    finish_stream();
+    wait_drained();
+    counts.frame_end();
+    expect_frames("good frame");
+    expect_status(5'b0, 5'b0, "good frame");
+
+    // SOF_EARLY with legal geometry
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + row * period);
+    second = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(second, 1'b0, origin);
+    count_frame_start(origin + first, 1'b0);
+    count_frame_start(origin + second, 1'b0);
+    finish_stream();
+    wait_drained();
+    counts.frame_end();
+    expect_frames("SOF_EARLY with legal geometry");
+    expect_status(SOF_EARLY, 5'b0, "SOF_EARLY with legal geometry");
+    clear_status();
+
+    // SOF_EARLY with illegal committed geometry, then CONFIG outside a frame
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + row * period);
+    second = append_frame(noise_frame(width, height), width, height, period, 1);
+    truncate_stream(second + width);
+    mark_beat(second);
+    append_idle(3 * period);
+    third = append_frame(noise_frame(width, height), width, height, period, 1);
+    truncate_stream(third + width);
+    append_idle(3 * period);
+    launch_stream(second, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    count_frame_start(origin + second, 1'b0, 1'b1, 1'b0);
+    count_frame_start(origin + third, 1'b0, 1'b1, 1'b0);
+    wait_input_row(2);
+    axi_write(ADDRESS_GEOMETRY, {3'b0, 13'(height), 3'b0, 13'(width + 1)});
+    commit();
+    finish_stream();
+    wait_drained();
+    expect_frames("SOF_EARLY with illegal geometry and CONFIG");
+    expect_status(SOF_EARLY | CONFIG_ERROR, STRAY, "SOF_EARLY with illegal geometry and CONFIG");
+    clear_status();
+    program_configuration(configuration);
+
+    // Frame start with ENABLE 0
+    enable(1'b0);
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, 1'b0, origin);
+    count_frame_start(origin + first, 1'b0, 1'b0);
+    finish_stream();
+    wait_drained();
+    expect_frames("frame start with ENABLE 0");
+    expect_status(5'b0, STRAY, "frame start with ENABLE 0");
+    clear_status();
+    enable(1'b1);
+
+    // LINE_LENGTH
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + row * period + width);
+    for (int x = width - 4; x < width; x++)
+      stream[first + row * period + x] = '0;
+    stream[first + row * period + width - 4] = marked_idle();
+    append_idle(3 * period);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    count_line_error(origin + first + row * period + width - 4, LINE_LENGTH);
+    finish_stream();
+    wait_drained();
+    expect_frames("LINE_LENGTH");
+    expect_status(LINE_LENGTH, 5'b0, "LINE_LENGTH");
+    clear_status();
+
+    // LINE_PERIOD, early line
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    stream.delete(first + row * period - 1);
+    truncate_stream(first + row * period - 1 + width);
+    mark_beat(first + row * period - 1);
+    append_idle(3 * period);
+    launch_stream(first, 1'b0, origin);
+    count_frame_start(origin + first, 1'b0);
+    count_line_error(origin + first + row * period - 1, LINE_PERIOD);
+    finish_stream();
+    wait_drained();
+    expect_frames("early line");
+    expect_status(LINE_PERIOD, STRAY, "early line");
+    clear_status();
+
+    // LINE_PERIOD, overdue line
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    stream.insert(first + row * period, marked_idle());
+    truncate_stream(first + row * period + 1 + width);
+    append_idle(3 * period);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    count_line_error(origin + first + row * period, LINE_PERIOD);
+    finish_stream();
+    wait_drained();
+    expect_frames("overdue line");
+    expect_status(LINE_PERIOD, STRAY, "overdue line");
+    clear_status();
+
+    // Frame start with eol, no frame open
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + 1);
+    set_start_eol(first);
+    append_idle(3 * period);
+    launch_stream(first, 1'b0, origin);
+    count_frame_start(origin + first, 1'b1);
+    finish_stream();
+    wait_drained();
+    expect_frames("frame start with eol");
+    expect_status(LINE_LENGTH, 5'b0, "frame start with eol");
+    clear_status();
+
+    // Frame start with eol in an open frame, DROPPED adds 2
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + row * period);
+    second = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(second + 1);
+    set_start_eol(second);
+    append_idle(3 * period);
+    launch_stream(second, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    count_frame_start(origin + second, 1'b1);
+    finish_stream();
+    wait_drained();
+    expect_frames("frame start with eol in an open frame");
+    expect_status(SOF_EARLY | LINE_LENGTH, 5'b0, "frame start with eol in an open frame");
+    clear_status();
+
+    // STRAY
+    append_idle(5);
+    append_stray(4);
+    append_idle(5);
+    play_stream();
+    expect_frames("STRAY");
+    expect_status(STRAY, 5'b0, "STRAY");
+    clear_status();
+  endtask
+
+  task automatic frames_read_only();
+    logic [31:0] value;
+    value = frames_at(NEVER);
+    if (value[15:0] == 16'h0 || value[31:16] == 16'h0)
+      fail($sformatf("FRAMES %h before the write test, both counts should be nonzero", value));
+    axi_write(ADDRESS_FRAMES, 32'h0);
+    expect_frames("FRAMES written with zero");
+    axi_write(ADDRESS_FRAMES, 32'hFFFF_FFFF);
+    expect_frames("FRAMES written with ones");
+    for (int strobe = 1; strobe < 16; strobe++) begin
+      axi_write(ADDRESS_FRAMES, strobe[0] ? 32'h0 : 32'hFFFF_FFFF, 4'(strobe));
+      expect_frames($sformatf("FRAMES written with strobe %b", 4'(strobe)));
+    end
+    fork
+      axi_write(ADDRESS_FRAMES, 32'h0);
+      expect_frames("FRAMES read at the edge of a write");
+    join
+    if (last_read_cycle != last_write_cycle)
+      fail("FRAMES write and read did not meet at one edge");
+    expect_frames("FRAMES after a write and a read at one edge");
+    expect_read(ADDRESS_INFO, INFO_VALUE, "INFO");
+    axi_write(ADDRESS_INFO, 32'hFFFF_FFFF);
+    expect_read(ADDRESS_INFO, INFO_VALUE, "INFO after a write");
+    expect_read(ADDRESS_FRAMES + 12'h1, frames_at(NEVER), "FRAMES at its byte address 0x01D");
+    expect_read(ADDRESS_FRAMES + 12'h3, frames_at(NEVER), "FRAMES at its byte address 0x01F");
+  endtask
+
+  // Reads FRAMES at the edge where one count moves (old count) or at the
+  // next axi_clk edge (new count), with the event at an axi_clk edge or
+  // between two.
+  task automatic frames_edge_case(int kind, bit on_edge, int probe, bit after,
+                                  int width, int height, int period);
+    int         first;
+    int         second;
+    int         event_index;
+    longint     origin;
+    longint     event_cycle;
+    longint     edges [$];
+    logic [4:0] errors;
+    logic [4:0] ignore;
+    string      what;
+    string      place;
+    string      origin_name;
+
+    append_idle(EDGE_LEAD);
+    first  = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    second = first;
+    ignore = 5'b0;
+    case (kind)
+      1, 6: begin
+        truncate_stream(first + period);
+        second = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+        event_index = second;
+        if (kind == 1) begin
+          truncate_stream(second + 8);
+          stream.push_back(marked_idle());
+        end else begin
+          truncate_stream(second + 1);
+          set_start_eol(second);
+        end
+        errors = SOF_EARLY | LINE_LENGTH;
+      end
+      2: begin
+        truncate_stream(first + 8);
+        stream.push_back(marked_idle());
+        event_index = first + 8;
+        errors      = LINE_LENGTH;
+      end
+      3: begin
+        stream.delete(first + 2 * period - 1);
+        truncate_stream(first + 2 * period - 1 + width);
+        mark_beat(first + 2 * period - 1);
+        event_index = first + 2 * period - 1;
+        errors      = LINE_PERIOD;
+        ignore      = STRAY;
+      end
+      5: begin
+        truncate_stream(first + 1);
+        set_start_eol(first);
+        event_index = first;
+        errors      = LINE_LENGTH;
+      end
+      default: begin
+        truncate_stream(first + 2 * period);
+        stream.push_back(marked_idle());
+        event_index = kind == 0 ? first : first + 2 * period;
+        errors      = LINE_PERIOD;
+      end
+    endcase
+    append_idle(3 * period);
+
+    launch_stream(event_index, on_edge, origin);
+    event_cycle = origin + event_index;
+    case (kind)
+      1: begin
+        count_frame_start(origin + first, 1'b0);
+        count_frame_start(event_cycle, 1'b0);
+        count_line_error(event_cycle + 8, LINE_LENGTH);
+      end
+      6: begin
+        count_frame_start(origin + first, 1'b0);
+        count_frame_start(event_cycle, 1'b1);
+      end
+      5: count_frame_start(event_cycle, 1'b1);
+      0: begin
+        count_frame_start(event_cycle, 1'b0);
+        count_line_error(event_cycle + 2 * period, LINE_PERIOD);
+      end
+      default: begin
+        count_frame_start(origin + first, 1'b0);
+        count_line_error(event_cycle, errors);
+      end
+    endcase
+
+    // ACCEPTED moves at the axi_clk edge after F, a drop at the one after G.
+    if (kind == 0 || kind == 1 || kind == 5 || kind == 6)
+      edges.push_back(axi_edge_from(event_cycle + 1) + 2);
+    if (kind != 0)
+      edges.push_back(axi_edge_from(event_cycle + 2) + 2);
+    if (edges.size() == 2 && edges[0] == edges[1])
+      void'(edges.pop_back());
+    if (on_edge)
+      place = "at an axi_clk edge";
+    else
+      place = "between axi_clk edges";
+    if (kind >= 2 && kind <= 4)
+      origin_name = "X";
+    else
+      origin_name = "E";
+    if (probe < edges.size()) begin
+      what = $sformatf("%s %s, count edge %s+%0d, read at %s+%0d", EDGE_EVENTS[kind], place, origin_name,
+                       edges[probe] - event_cycle, origin_name, edges[probe] + (after ? 2 : 0) - event_cycle);
+      expect_frames_at(edges[probe] + (after ? 2 : 0), what);
+    end
+    finish_stream();
+    wait_drained();
+    expect_status(errors, ignore, EDGE_EVENTS[kind]);
+    clear_status();
+  endtask
+
+  task automatic frames_edges(int width, int height, int period);
+    for (int kind = 0; kind < 7; kind++)
+      for (int phase = 0; phase < 2; phase++)
+        for (int probe = 0; probe < ((kind == 1 || kind == 5 || kind == 6) && phase == 0 ? 2 : 1); probe++)
+          for (int after = 0; after < 2; after++)
+            frames_edge_case(kind, phase == 1, probe, after == 1, width, height, period);
+  endtask
+
+  // Checks the change of FRAMES over a case against the counts that the
+  // interface gives for it, then against the bank.
+  task automatic expect_frames_step(logic [31:0] earlier, logic [15:0] accepted, logic [15:0] dropped,
+                                    string what);
+    logic [31:0] value;
+    value = frames_at(NEVER);
+    if (value[15:0] - earlier[15:0] !== accepted || value[31:16] - earlier[31:16] !== dropped)
+      fail($sformatf("bench plans FRAMES %h after %h for %s, not +%0d accepted and +%0d dropped",
+                     value, earlier, what, accepted, dropped));
+    expect_frames(what);
+  endtask
+
+  // A run of k frame starts in consecutive clk cycles. The last one opens a
+  // whole frame, and each earlier one is dropped by the next with SOF_EARLY.
+  task automatic frames_start_run(int starts, bit on_edge, int width, int height, int period);
+    int          first;
+    int          last;
+    longint      origin;
+    logic [31:0] earlier;
+    logic [15:0] accepted;
+    logic [15:0] dropped;
+    string       what;
+
+    earlier = frames_at(NEVER);
+    append_idle(EDGE_LEAD);
+    first = stream.size();
+    for (int n = 0; n < starts - 1; n++) begin
+      last = append_frame(noise_frame(width, height), width, height, period, 1);
+      truncate_stream(last + 1);
+    end
+    last = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, on_edge, origin);
+    for (int n = 0; n < starts; n++)
+      count_frame_start(origin + first + n, 1'b0);
+
+    // The k+1 edges of the start pulses begin at E+1, those of the k-1
+    // SOF_EARLY pulses at E+3, so both runs begin in the same phase.
+    if (on_edge) begin
+      accepted = 16'((starts + 1) / 2);
+      dropped  = 16'(starts / 2);
+    end else begin
+      accepted = 16'((starts + 2) / 2);
+      dropped  = 16'((starts + 1) / 2);
+    end
+    what = $sformatf("%0d frame starts in consecutive cycles from %s", starts,
+                     on_edge ? "an axi_clk edge" : "between axi_clk edges");
+    finish_stream();
+    wait_drained();
+    counts.frame_end();
+    expect_frames_step(earlier, accepted, dropped, what);
+    expect_status(SOF_EARLY, 5'b0, what);
+    clear_status();
+  endtask
+
+  // LINE_LENGTH at X and an accepted frame start with eol at X+1, whose own
+  // LINE_LENGTH pulse overlaps the first.
+  task automatic frames_length_then_start(bit on_edge, int width, int height, int period);
+    int          first;
+    int          second;
+    longint      origin;
+    longint      error_cycle;
+    logic [31:0] earlier;
+    string       what;
+
+    earlier = frames_at(NEVER);
+    append_idle(EDGE_LEAD);
+    first = append_frame(noise_frame(width, height), width, height, period, 1);
+    truncate_stream(first + 8);
+    stream.push_back(marked_idle());
+    second = append_frame(noise_frame(width, height), width, height, period, 1);
+    truncate_stream(second + 1);
+    set_start_eol(second);
+    append_idle(3 * period);
+    launch_stream(first + 8, on_edge, origin);
+    error_cycle = origin + first + 8;
+    count_frame_start(origin + first, 1'b0);
+    count_line_error(error_cycle, LINE_LENGTH);
+    count_frame_start(origin + second, 1'b1);
+    if (origin + second != error_cycle + 1)
+      fail("frame start with eol not in the cycle after the LINE_LENGTH error");
+
+    what = $sformatf("LINE_LENGTH and a frame start with eol in the next cycle, from %s",
+                     on_edge ? "an axi_clk edge" : "between axi_clk edges");
+    finish_stream();
+    wait_drained();
+    expect_frames_step(earlier, 16'd2, on_edge ? 16'd2 : 16'd1, what);
+    expect_status(LINE_LENGTH, 5'b0, what);
+    clear_status();
+  endtask
+
+  // pix_in_sof with ENABLE 0 in the gap after a row, a mistimed line start,
+  // and in the flush, where it is ignored.
+  task automatic frames_disabled_starts(int width, int height, int period, int row);
+    int          first;
+    int          second;
+    longint      origin;
+    logic [31:0] earlier;
+
+    earlier = frames_at(NEVER);
+    first  = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + row * period + width + 4);
+    second = append_frame(noise_frame(width, height), width, height, period, 1);
+    truncate_stream(second + 1);
+    mark_beat(second);
+    append_idle(3 * period);
+    launch_stream(first, 1'b0, origin);
+    count_frame_start(origin + first, 1'b0);
+    wait_input_row(1);
+    enable(1'b0);
+    count_frame_start(origin + second, 1'b0, 1'b0);
+    count_line_error(origin + second, LINE_PERIOD);
+    finish_stream();
+    wait_drained();
+    expect_frames_step(earlier, 16'd1, 16'd1, "ENABLE 0 frame start between rows");
+    expect_status(LINE_PERIOD, 5'b0, "ENABLE 0 frame start between rows");
+    clear_status();
+    enable(1'b1);
+
+    earlier = frames_at(NEVER);
+    first  = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + (height + 1) * period + 5);
+    second = append_frame(noise_frame(width, height), width, height, period, 1);
+    truncate_stream(second + 1);
+    append_idle((TAPS + 3) * period);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    wait_input_row(1);
+    enable(1'b0);
+    count_frame_start(origin + second, 1'b0, 1'b0);
+    finish_stream();
+    wait_drained();
+    counts.frame_end();
+    expect_frames_step(earlier, 16'd1, 16'd0, "ENABLE 0 frame start in the flush");
+    expect_status(5'b0, 5'b0, "ENABLE 0 frame start in the flush");
+    enable(1'b1);
+  endtask
+
+  // One error for one pixel: an early line start with eol raises LINE_PERIOD
+  // alone, and a frame start after pixel W of a row without eol raises
+  // SOF_EARLY alone.
+  task automatic frames_error_priority(int width, int height, int period, int row);
+    int          first;
+    int          second;
+    int          start;
+    longint      origin;
+    logic [31:0] earlier;
+    beat_t       beat;
+
+    earlier = frames_at(NEVER);
+    first  = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    start  = first + row * period - 1;
+    stream.delete(start);
+    truncate_stream(start + 1);
+    set_start_eol(start);
+    append_idle(3 * period);
+    launch_stream(start, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    count_line_error(origin + start, LINE_PERIOD);
+    finish_stream();
+    wait_drained();
+    expect_frames_step(earlier, 16'd1, 16'd1, "early line start with eol");
+    expect_status(LINE_PERIOD, 5'b0, "early line start with eol");
+    clear_status();
+
+    earlier = frames_at(NEVER);
+    first  = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + row * period + width);
+    beat     = stream[first + row * period + width - 1];
+    beat.eol = 1'b0;
+    stream[first + row * period + width - 1] = beat;
+    second = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(second, 1'b0, origin);
+    count_frame_start(origin + first, 1'b0);
+    count_frame_start(origin + second, 1'b0);
+    finish_stream();
+    wait_drained();
+    counts.frame_end();
+    expect_frames_step(earlier, 16'd2, 16'd1, "frame start after pixel W of a row");
+    expect_status(SOF_EARLY, 5'b0, "frame start after pixel W of a row");
+    clear_status();
+  endtask
+
+  // The bank leaves reset at the fourth axi_clk edge after axi_rst_n rises
+  // between two edges, so a line error taken at that edge is lost and one
+  // taken at the fifth counts.
+  task automatic frames_bank_release(configuration_t configuration, int taken_edge,
+                                     int width, int height, int period, int row);
+    int          first;
+    longint      origin;
+    longint      error_cycle;
+    longint      taken;
+    longint      release_after;
+    string       what;
+
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + row * period + width);
+    for (int x = width - 4; x < width; x++)
+      stream[first + row * period + x] = '0;
+    stream[first + row * period + width - 4] = marked_idle();
+    append_idle(3 * period);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    error_cycle   = origin + first + row * period + width - 4;
+    taken         = axi_edge_from(error_cycle + 2);
+    release_after = taken - 2 * taken_edge + 1;
+    what          = $sformatf("line error taken at axi_clk edge %0d after axi_rst_n", taken_edge);
+
+    // Released on the falling edge after release_after, so the first axi_clk
+    // edge after the release is release_after + 1.
+    wait_until(release_after - 10);
+    @(negedge clk);
+    clear_frame_ledger();
+    counts.bank_reset();
+    axi_rst_n = 1'b0;
+    wait_until(release_after);
+    @(negedge clk);
+    axi_rst_n = 1'b1;
+    if (taken_edge >= 5) begin
+      count_line_error(error_cycle, LINE_LENGTH);
+      expect_frames_at(taken + 2, {what, ", read at the edge it moves"});
+    end else begin
+      counts.frame_end();
+    end
+    finish_stream();
+    wait_drained();
+    expect_frames(what);
+    expect_status(taken_edge >= 5 ? LINE_LENGTH : 5'b0, 5'b0, what);
+    clear_status();
+    program_configuration(configuration);
+  endtask
+
+  task automatic frames_resets(configuration_t configuration, int width, int height, int period, int row);
+    int     first;
+    longint origin;
+
+    // rst_n alone
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    wait_input_row(4);
+    fork
+      core_reset(24);
+      begin
+        wait_cycles(3);
+        expect_frames("during rst_n");
+      end
+    join
+    expect_frames("first cycle after rst_n", 1'b1);
+    counts.frame_end();
+    finish_stream();
+    wait_isolation_released();
+    expect_frames("after rst_n");
+    expect_status(5'b0, 5'b0, "frame cut by rst_n");
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, 1'b0, origin);
+    count_frame_start(origin + first, 1'b0);
+    finish_stream();
+    wait_drained();
+    counts.frame_end();
+    expect_frames("frame after rst_n");
+
+    // pwr_pix_rst_n alone
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, 1'b0, origin);
+    count_frame_start(origin + first, 1'b0);
+    wait_input_row(4);
+    fork
+      pixel_reset(24);
+      begin
+        wait_cycles(3);
+        expect_frames("during pwr_pix_rst_n");
+      end
+    join
+    expect_frames("first cycle after pwr_pix_rst_n", 1'b1);
+    counts.frame_end();
+    finish_stream();
+    wait_cycles(RESET_SLACK);
+    expect_frames("after pwr_pix_rst_n");
+    expect_status(5'b0, 5'b0, "frame cut by pwr_pix_rst_n");
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    finish_stream();
+    wait_drained();
+    counts.frame_end();
+    expect_frames("frame after pwr_pix_rst_n");
+
+    // axi_rst_n alone: the frame goes on and its drop still counts
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + row * period + width);
+    for (int x = width - 4; x < width; x++)
+      stream[first + row * period + x] = '0;
+    stream[first + row * period + width - 4] = marked_idle();
+    append_idle(3 * period);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    wait_input_row(2);
+    bank_reset_in_ledger(4);
+    expect_frames("first cycle after axi_rst_n", 1'b1);
+    count_line_error(origin + first + row * period + width - 4, LINE_LENGTH);
+    finish_stream();
+    wait_drained();
+    expect_frames("drop after axi_rst_n of a frame accepted before it");
+    if (frames_at(NEVER) !== 32'h0001_0000)
+      fail($sformatf("bench expects FRAMES %h after axi_rst_n, not 00010000", frames_at(NEVER)));
+    expect_status(LINE_LENGTH, 5'b0, "drop after axi_rst_n");
+    clear_status();
+    program_configuration(configuration);
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, 1'b0, origin);
+    count_frame_start(origin + first, 1'b0);
+    finish_stream();
+    wait_drained();
+    counts.frame_end();
+    expect_frames("frame after axi_rst_n");
+  endtask
+
+  // The clamps close in mid-frame. The sensor stops, so the overdue line
+  // raises LINE_PERIOD behind the clamps, where it must be lost.
+  task automatic frames_power(int width, int height, int period);
+    int     first;
+    longint origin;
+
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    wait_input_row(4);
+    @(negedge clk);
+    pwr_iso_en   = 1'b1;
+    stream_abort = stream_busy;
+    drop_frame(cycle, RESET_SLACK, RESET_SLACK);
+    pixel_available_from = NEVER;
+    counts.frame_end();
+    finish_stream();
+    wait_cycles(2 * period);
+    expect_frames("power-down in mid-frame");
+
+    // Frame start while isolated
+    first = append_frame(noise_frame(width, height), width, height, period, 1);
+    truncate_stream(first + width);
+    play_stream();
+    wait_cycles(20);
+    expect_frames("frame start while isolated");
+
+    release_isolation();
+    expect_frames("first cycle after the isolation release", 1'b1);
+    wait_isolation_released();
+    expect_frames("after power-up");
+    expect_status(5'b0, 5'b0, "after power-up");
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, 1'b0, origin);
+    count_frame_start(origin + first, 1'b0);
+    finish_stream();
+    wait_drained();
+    counts.frame_end();
+    expect_frames("frame after power-up");
+  endtask
+
+  task automatic expect_planned(longint target, logic [31:0] value, string what);
+    if (frames_at(target) !== value)
+      fail($sformatf("bench plans FRAMES %h for %s, not %h", frames_at(target), what, value));
+    expect_frames_at(target, what);
+  endtask
+
+  task automatic frames_wrap(configuration_t configuration, int width, int height, int period);
+    int     first;
+    longint origin;
+
+    bank_reset_in_ledger(4);
+    program_configuration(configuration);
+    expect_frames("after axi_rst_n with the pipe idle");
+
+    // Both counters through their wrap at one edge
+    start_burst(WRAP_STARTS - 1, 1'b1, origin);
+    finish_burst();
+    expect_frames("both counts at 0xFFFF");
+    append_idle(EDGE_LEAD);
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + 1);
+    set_start_eol(first);
+    append_idle(3 * period);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b1);
+    expect_planned(axi_edge_from(origin + first + 1) + 2, 32'hFFFF_FFFF, "both counts at their wrap edge");
+    finish_stream();
+    wait_drained();
+    expect_frames("both counts after their wrap");
+    if (frames_at(NEVER) !== 32'h0)
+      fail($sformatf("bench expects FRAMES %h after the wrap, not 0", frames_at(NEVER)));
+    expect_status(LINE_LENGTH, 5'b0, "frame starts with eol");
+    clear_status();
+
+    // A frame cut by the pixel reset leaves ACCEPTED one ahead
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    wait_input_row(1);
+    pixel_reset(4);
+    counts.frame_end();
+    finish_stream();
+    wait_cycles(RESET_SLACK);
+    start_burst(WRAP_STARTS - 2, 1'b0, origin);
+    finish_burst();
+    expect_frames("ACCEPTED at 0xFFFF, DROPPED at 0xFFFE");
+    expect_status(LINE_LENGTH, 5'b0, "frame starts with eol");
+    clear_status();
+
+    // ACCEPTED alone
+    append_idle(EDGE_LEAD);
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    launch_stream(first, 1'b0, origin);
+    count_frame_start(origin + first, 1'b0);
+    expect_planned(axi_edge_from(origin + first + 1) + 2, 32'hFFFE_FFFF, "ACCEPTED at its wrap edge");
+    finish_stream();
+    wait_drained();
+    counts.frame_end();
+    expect_frames("ACCEPTED after its wrap");
+
+    // DROPPED to 0xFFFF by an overdue line, then alone through its wrap
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + 2 * period);
+    stream.push_back(marked_idle());
+    append_idle(3 * period);
+    launch_stream(first, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    count_line_error(origin + first + 2 * period, LINE_PERIOD);
+    finish_stream();
+    wait_drained();
+    expect_frames("DROPPED at 0xFFFF");
+    append_idle(EDGE_LEAD);
+    first = append_frame(noise_frame(width, height), width, height, period, TAPS + 3);
+    truncate_stream(first + 8);
+    stream.push_back(marked_idle());
+    append_idle(3 * period);
+    launch_stream(first + 8, 1'b1, origin);
+    count_frame_start(origin + first, 1'b0);
+    count_line_error(origin + first + 8, LINE_LENGTH);
+    expect_planned(axi_edge_from(origin + first + 10) + 2, 32'hFFFF_0002, "DROPPED at its wrap edge");
+    finish_stream();
+    wait_drained();
+    expect_frames("DROPPED after its wrap");
+    if (frames_at(NEVER) !== 32'h0000_0002)
+      fail($sformatf("bench expects FRAMES %h after the wrap of DROPPED, not 00000002", frames_at(NEVER)));
+    expect_status(LINE_PERIOD | LINE_LENGTH, 5'b0, "drops around the wrap");
+    clear_status();
+  endtask
+
+  task automatic test_frames();
+    configuration_t configuration;
+    int             vertical_offset [4];
+    int             horizontal_offset [4];
+    int             width;
+    int             height;
+    int             period;
+    int             row;
+    width             = 16;
+    height            = 11;
+    period            = 32;
+    row               = 6;
+    vertical_offset   = '{-60, 25, 110, -85};
+    horizontal_offset = '{45, -120, 5, 70};
+    configuration     = phase_configuration(width, height, 2, 3, 2, vertical_offset, horizontal_offset);
+
+    expect_read(ADDRESS_INFO, INFO_VALUE, "INFO after reset");
+    expect_frames("after reset");
+    program_configuration(configuration);
+
+    frames_mix(configuration, width, height, period, row);
+    frames_read_only();
+    for (int starts = 2; starts <= 3; starts++)
+      for (int phase = 0; phase < 2; phase++)
+        frames_start_run(starts, phase == 1, width, height, period);
+    for (int phase = 0; phase < 2; phase++)
+      frames_length_then_start(phase == 1, width, height, period);
+    frames_disabled_starts(width, height, period, row);
+    frames_error_priority(width, height, period, row);
+    frames_resets(configuration, width, height, period, row);
+    frames_bank_release(configuration, 4, width, height, period, row);
+    frames_bank_release(configuration, 5, width, height, period, row);
+    frames_power(width, height, period);
+    frames_wrap(configuration, width, height, period);
+    frames_edges(width, height, period);
+
+    expect_frames("end of the frame counter test");
+    if (counts.value() !== frames_at(NEVER))
+      fail($sformatf("bench ledger %h differs from the counting rule %h", frames_at(NEVER), counts.value()));
+  endtask
+
+  // Totals of a run whose only drops are the bench's own SOF_EARLY starts and
+  // marked line errors, with no bank reset.
+  task automatic check_frame_totals();
+    logic [31:0] data;
+    logic [15:0] dropped;
+    axi_read(ADDRESS_FRAMES, data);
+    $display("NOTE FRAMES reads %h at the end of the run", data);
+    if (test_name == "errors")
+      dropped = 16'(early_count + line_drop_count);
+    else if (test_name == "workload" || test_name == "patterns" || test_name == "random"
+             || test_name == "config" || test_name == "axi" || test_name == "power")
+      dropped = 16'h0;
+    else
+      return;
+    if (data !== {dropped, 16'(accepted_count)})
+      fail($sformatf("FRAMES reads %h at the end of the run, expected %h", data, {dropped, 16'(accepted_count)}));
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2534,11 +3614,13 @@
       "axi":      test_axi();
       "power":    test_power();
       "disable":  test_disable();
+      "frames":   test_frames();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     wait_drained();
     if (expected.num() != 0)
       fail($sformatf("%0d expected pixels never appeared", expected.num()));
+    check_frame_totals();
     report_figures(test_name == "workload");
     $display("NOTE frames started %0d, accepted %0d, ignored %0d, rejected %0d, early %0d, pixels checked %0d",
              sof_count, accepted_count, ignored_count, rejected_count, early_count, matched_pixels);
--- a/model/binned_demosaic_model.sv
+++ b/model/binned_demosaic_model.sv
@@ -312,4 +312,85 @@
     return result;
   endfunction
 
+  // ==========================================================================
+  // Frame counters
+  // ==========================================================================
+
+  // Increments of FRAMES from one event, in the register's layout.
+  typedef struct packed {
+    logic [15:0] dropped;
+    logic [15:0] accepted;
+  } frame_counts_t;
+
+  // Untimed counting rule of ACCEPTED and DROPPED. The caller reports every
+  // frame start and line error in stream order, and places each increment at
+  // its own axi_clk edge.
+  class frame_counter;
+    int unsigned accepted;
+    int unsigned dropped;
+    bit          open;
+
+    function new();
+      accepted = 0;
+      dropped  = 0;
+      open     = 1'b0;
+    endfunction
+
+    // A bank reset clears the counts but not the pipe, so an open frame can
+    // still be dropped afterwards.
+    function void bank_reset();
+      accepted = 0;
+      dropped  = 0;
+    endfunction
+
+    // Completed, or cut by a reset or a power-down without a stream error.
+    function void frame_end();
+      open = 1'b0;
+    endfunction
+
+    function frame_counts_t frame_start(bit enable, bit legal, bit eol);
+      frame_counts_t step;
+      step = '0;
+      if (!enable)
+        return step;
+      if (open) begin
+        step.dropped++;
+        open = 1'b0;
+      end
+      if (legal) begin
+        step.accepted++;
+        if (eol)
+          step.dropped++;
+        else
+          open = 1'b1;
+      end
+      accepted += step.accepted;
+      dropped  += step.dropped;
+      return step;
+    endfunction
+
+    // LINE_LENGTH or LINE_PERIOD
+    function frame_counts_t line_error();
+      frame_counts_t step;
+      step = '0;
+      if (open) begin
+        step.dropped++;
+        open = 1'b0;
+      end
+      dropped += step.dropped;
+      return step;
+    endfunction
+
+    // Increments that the bank never sees, because the event's pulse
+    // overlapped an earlier pulse of the same kind.
+    function void merged(frame_counts_t step);
+      accepted -= step.accepted;
+      dropped  -= step.dropped;
+    endfunction
+
+    function logic [31:0] value();
+      return {16'(dropped), 16'(accepted)};
+    endfunction
+  endclass
+
 endpackage
