// ----------------------------------------------------------------------------
// line_buffer_controller.v
// Pixel input, line memories and extended column stream
// ----------------------------------------------------------------------------

module line_buffer_controller #(
    parameter TAPS = 4
) (
    input  wire                     clock,
    input  wire                     datapath_clock,
    input  wire                     reset,

    input  wire                     pix_in_valid,
    input  wire                     pix_in_sof,
    input  wire                     pix_in_eol,
    input  wire [11:0]              pix_in_data,

    input  wire                     enable,
    input  wire [12:0]              committed_width,
    input  wire [12:0]              committed_height,
    input  wire [12:0]              frame_width,
    input  wire [12:0]              frame_height,
    input  wire                     cfa_x,
    input  wire                     cfa_y,

    output wire                     frame_start,
    output reg                      frame_active,
    output reg                      error_sof_early,
    output reg                      error_line_length,
    output reg                      error_line_period,
    output reg                      error_stray,
    output reg                      error_config,

    output reg                      column_valid,
    output reg                      column_first,
    output reg                      column_last,
    output reg                      column_odd,
    output reg                      column_row_odd,
    output reg                      column_row_first,
    output reg                      column_row_last,
    output wire [(2*TAPS+3)*12-1:0] column_data
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    // Column x of output row r leaves at t_in(0, r+5) + x + 8 + START_OFFSET.
    // Values from -9 to +4 keep the reads of a row clear of the writes.
    localparam integer START_OFFSET = -3;

    localparam integer MEMORIES      = 2 * TAPS + 2;
    localparam integer USED_SLOTS    = 2 * TAPS + 1;

    // The reads of output row r begin LEAD cycles before input row r+5, and
    // the read sequencer is started two cycles before its first read.
    localparam integer LEAD          = 5 - START_OFFSET;
    localparam integer READ_LEAD     = LEAD + 2;

    // Reads take the line-relative cycles of parity LEAD at the macros,
    // writes the others. An odd offset issues a pair as soon as it is
    // complete, and an even one a cycle later.
    localparam         WRITE_DELAYED = (START_OFFSET % 2) == 0;

    // Word holding raw column 8, the first read of the left border
    localparam [10:0]  FIRST_WORD    = 11'd4;

    // ------------------------------------------------------------------------
    // Supported size
    // ------------------------------------------------------------------------

    // Only the four-tap window is built. Any other size stops elaboration on
    // a missing module whose name states the reason.
    generate
        if (TAPS != 4) begin : g_unsupported
            line_buffer_controller_supports_only_taps_4 u_stop ();
        end
    endgenerate

    genvar memory;
    genvar slot;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    // ENABLE is taken at the edge that samples pix_in_sof, so a write at
    // that edge or later applies to the next frame start. The committed set
    // is read in the following cycle, as the register bank expects.
    reg        in_valid;
    reg        in_sof;
    reg        in_eol;
    reg        in_enable;
    reg [11:0] in_data;

    always @(posedge clock) begin
        if (reset) begin
            in_valid  <= 1'b0;
            in_sof    <= 1'b0;
            in_eol    <= 1'b0;
            in_enable <= 1'b0;
        end else begin
            in_valid  <= pix_in_valid;
            in_sof    <= pix_in_sof;
            in_eol    <= pix_in_eol;
            in_enable <= enable;
        end
    end

    always @(posedge clock) begin
        in_data <= pix_in_data;
    end

    // ------------------------------------------------------------------------
    // Frame geometry
    // ------------------------------------------------------------------------

    wire width_legal  = ~committed_width[0] & (committed_width >= 13'd16) & (committed_width <= 13'd4096);
    wire height_legal = (committed_height >= 13'd11) & (committed_height <= 13'd4096);

    // Derived from the shadow, which holds still for the whole frame. The
    // first use of each is at least one line after the frame start.
    reg [12:0] width_blank;
    reg [12:0] width_right;
    reg [12:0] width_end;
    reg [10:0] half_last;
    reg [11:0] read_total;
    reg [12:0] height_last;

    always @(posedge clock) begin
        width_blank <= frame_width + 13'd16;
        width_right <= frame_width + 13'd8;
        width_end   <= frame_width + 13'd15;
        half_last   <= frame_width[11:1] - 11'd1;
        read_total  <= {1'b0, frame_width[11:1]} + 12'd8;
        height_last <= frame_height - 13'd1;
    end

    // ------------------------------------------------------------------------
    // Stream rules
    // ------------------------------------------------------------------------

    reg        input_open;
    reg        in_line;
    reg        measured;
    reg [15:0] phase;
    reg [15:0] period;
    reg [15:0] read_mark;
    reg [12:0] input_row;
    reg [2:0]  lines_seen;
    reg [3:0]  write_memory;
    reg [3:0]  mirror_base;

    wire [15:0] phase_next   = phase + 16'd1;

    wire sof_request  = in_valid & in_sof & in_enable;
    wire accept       = sof_request & width_legal & height_legal & ~reset;
    wire pixel        = in_valid & ~sof_request;

    // The phase counts cycles since the last line start, so inside a line
    // it equals the pixel index from pixel 1 on.
    wire blank        = input_open & ~in_line;

    // Compares of the phase are made a cycle ahead on the incremented value.
    // A line start sets the phase to 1, which matches none of them.
    reg restarted;
    reg period_hit;
    reg mark_hit;
    reg full_hit;
    reg long_hit;
    reg last_hit;
    reg over_hit;

    wire [12:0] width_last = frame_width - 13'd1;

    wire period_due   = period_hit & ~restarted;
    wire mark_due     = mark_hit & ~restarted;
    wire phase_full   = full_hit & ~restarted;
    wire phase_long   = long_hit & ~restarted;
    wire last_pixel   = last_hit & ~restarted;
    wire over_pixel   = over_hit & ~restarted;
    wire last_row     = (input_row == height_last);

    wire line_start   = blank & pixel & (measured ? period_due : phase_long);
    wire line_end     = input_open & in_line & pixel & in_eol & last_pixel;

    // A line without eol on pixel W-1 fails on the next cycle, so a pixel
    // past the end belongs to the bad line rather than counting as stray.
    wire line_fault   = (line_start & in_eol) | (input_open & in_line & ~sof_request & (~in_valid | (in_eol & ~last_pixel) | over_pixel));
    wire length_fault = line_fault | (accept & in_eol);
    wire early_fault  = pixel & (measured ? ~period_due : ~phase_long);
    wire overdue      = ~pixel & (measured ? period_due : phase_full);
    wire period_fault = blank & ~sof_request & (early_fault | overdue);
    wire stray        = in_valid & ~in_sof & ~input_open;
    wire sof_early    = sof_request & frame_active;
    wire config_fault = sof_request & ~(width_legal & height_legal);

    // A frame start while a frame runs is a drop too, and a frame whose
    // first pixel ends its line never opens, so drops alone stop the frame.
    wire drop         = line_fault | period_fault | sof_early;

    // Virtual lines of the flush keep the measured period
    wire virtual_start = frame_active & ~input_open & measured & period_due;
    wire frame_end     = column_valid & column_last & column_row_last;

    always @(posedge clock) begin
        if (reset) begin
            error_sof_early   <= 1'b0;
            error_line_length <= 1'b0;
            error_line_period <= 1'b0;
            error_stray       <= 1'b0;
            error_config      <= 1'b0;
        end else begin
            error_sof_early   <= sof_early;
            error_line_length <= length_fault;
            error_line_period <= period_fault;
            error_stray       <= stray;
            error_config      <= config_fault;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            restarted  <= 1'b0;
            period_hit <= 1'b0;
            mark_hit   <= 1'b0;
            full_hit   <= 1'b0;
            long_hit   <= 1'b0;
            last_hit   <= 1'b0;
            over_hit   <= 1'b0;
        end else begin
            restarted  <= accept | line_start | virtual_start;
            period_hit <= (phase_next == period);
            mark_hit   <= (phase_next == read_mark);
            full_hit   <= (phase_next == 16'hffff);
            long_hit   <= (phase_next >= {3'd0, width_blank});
            last_hit   <= (phase_next == {3'd0, width_last});
            over_hit   <= (phase_next == {3'd0, frame_width});
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            frame_active <= 1'b0;
            input_open   <= 1'b0;
            in_line      <= 1'b0;
            measured     <= 1'b0;
            phase        <= 16'd0;
            period       <= 16'd0;
            read_mark    <= 16'd0;
            input_row    <= 13'd0;
            lines_seen   <= 3'd0;
            write_memory <= 4'd0;
            mirror_base  <= 4'd0;
        end else if (accept & ~in_eol) begin
            frame_active <= 1'b1;
            input_open   <= 1'b1;
            in_line      <= 1'b1;
            measured     <= 1'b0;
            phase        <= 16'd1;
            input_row    <= 13'd0;
            lines_seen   <= 3'd0;
            write_memory <= 4'd0;
        end else if (drop) begin
            frame_active <= 1'b0;
            input_open   <= 1'b0;
            in_line      <= 1'b0;
        end else begin
            if (line_start | virtual_start) begin
                phase <= 16'd1;
            end else if (frame_active) begin
                phase <= phase_next;
            end

            if ((line_start | virtual_start) && (lines_seen != 3'd4)) begin
                lines_seen <= lines_seen + 3'd1;
            end

            if (line_start) begin
                in_line      <= 1'b1;
                input_row    <= input_row + 13'd1;
                write_memory <= (write_memory == 4'd9) ? 4'd0 : write_memory + 4'd1;
            end

            if (line_start & ~measured) begin
                measured  <= 1'b1;
                period    <= phase;
                read_mark <= phase - READ_LEAD[15:0];
            end

            // Bottom mirror: row y > H-1 reads memory (2(H-1) - y) mod 10
            if (line_end) begin
                in_line <= 1'b0;
                if (last_row) begin
                    input_open  <= 1'b0;
                    mirror_base <= (write_memory >= 4'd5) ? {write_memory[2:0], 1'b0} - 4'd10 : {write_memory[2:0], 1'b0};
                end
            end

            if (frame_end) begin
                frame_active <= 1'b0;
            end
        end
    end

    assign frame_start = accept;

    // ------------------------------------------------------------------------
    // Output rows
    // ------------------------------------------------------------------------

    reg        rows_started;
    reg [2:0]  out_row;
    reg        out_parity;
    reg [3:0]  out_memory;
    reg [12:0] out_remaining;

    wire rows_pending = ~rows_started | (out_remaining != 13'd0);
    wire read_start   = frame_active & measured & (lines_seen == 3'd4) & mark_due & rows_pending & ~drop;

    // out_row saturates at 4, past the reach of the top mirror
    always @(posedge clock) begin
        if (reset) begin
            rows_started  <= 1'b0;
            out_row       <= 3'd0;
            out_parity    <= 1'b0;
            out_memory    <= 4'd0;
            out_remaining <= 13'd0;
        end else if (~frame_active | sof_early) begin
            rows_started  <= 1'b0;
        end else if (read_start) begin
            rows_started <= 1'b1;
            if (~rows_started) begin
                out_row       <= 3'd0;
                out_parity    <= 1'b0;
                out_memory    <= 4'd0;
                out_remaining <= height_last;
            end else begin
                out_row       <= (out_row == 3'd4) ? 3'd4 : out_row + 3'd1;
                out_parity    <= ~out_parity;
                out_memory    <= (out_memory == 4'd9) ? 4'd0 : out_memory + 4'd1;
                out_remaining <= out_remaining - 13'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------

    // Words 4, 3, 2, 1, 0, 1, .. W/2-1, W/2-2 .. W/2-5 give the raw columns
    // of x = -8 .. W+7, one read every second cycle.
    reg        read_active;
    reg        read_phase;
    reg [11:0] read_count;
    reg [10:0] read_address;
    reg        read_down;
    reg        read_next;
    reg        tail_next;

    // The read and tail slots are decoded a cycle ahead for the issue
    // registers below, and registered for the sequencer.
    wire read_done  = (read_count == read_total);
    wire read_ahead = read_start | (~drop & read_active & ~read_phase & ~read_done);
    wire tail_ahead = ~drop & ~read_start & read_active & ~read_phase & read_done;

    always @(posedge clock) begin
        if (reset) begin
            read_next <= 1'b0;
            tail_next <= 1'b0;
        end else begin
            read_next <= read_ahead;
            tail_next <= tail_ahead;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            read_active  <= 1'b0;
            read_phase   <= 1'b0;
            read_count   <= 12'd0;
            read_address <= 11'd0;
            read_down    <= 1'b0;
        end else if (drop) begin
            read_active  <= 1'b0;
        end else if (read_start) begin
            read_active  <= 1'b1;
            read_phase   <= 1'b1;
            read_count   <= 12'd0;
            read_address <= FIRST_WORD;
            read_down    <= 1'b1;
        end else begin
            read_phase <= ~read_phase;

            if (tail_next) begin
                read_active <= 1'b0;
            end

            if (read_next) begin
                read_count <= read_count + 12'd1;
                if (read_down) begin
                    if (read_address == 11'd0) begin
                        read_address <= 11'd1;
                        read_down    <= 1'b0;
                    end else begin
                        read_address <= read_address - 11'd1;
                    end
                end else begin
                    if (read_address == half_last) begin
                        read_address <= read_address - 11'd1;
                        read_down    <= 1'b1;
                    end else begin
                        read_address <= read_address + 11'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pair packing
    // ------------------------------------------------------------------------

    // Pixel 2j+1 is on the input register when the phase is odd
    wire pair_now = input_open & in_line & pixel & phase[0];

    reg [11:0] low_pixel;
    reg [23:0] pair_word;

    always @(posedge datapath_clock) begin
        low_pixel <= in_data;
        if (pair_now) begin
            pair_word <= {in_data, low_pixel};
        end
    end

    // Write decode, a cycle ahead of the issue registers
    wire        write_ahead;
    wire [10:0] write_address;

    generate
        if (WRITE_DELAYED) begin : g_write_delayed
            reg        pair_ready;
            reg [10:0] pair_address;

            always @(posedge clock) begin
                if (reset) begin
                    pair_ready <= 1'b0;
                end else begin
                    pair_ready <= pair_now & ~drop;
                end
            end

            always @(posedge datapath_clock) begin
                if (pair_now) begin
                    pair_address <= phase[11:1];
                end
            end

            assign write_ahead   = pair_ready & ~drop;
            assign write_address = pair_address;
        end else begin : g_write_direct
            assign write_ahead   = pair_now & ~drop;
            assign write_address = phase[11:1];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Line memories
    // ------------------------------------------------------------------------

    // An operation is issued here in the cycle before the channel registers
    // of line_memory take it, and the macro runs it a cycle later. The issue
    // registers therefore load the decode of the cycle ahead, so that the run
    // to every channel starts at a flop and ends at a gate or two.
    reg [MEMORIES-1:0] issue_enable;
    reg                issue_write;
    reg [10:0]         issue_address;
    reg                read_issued;
    reg                read_returned;
    reg                shift_issued;
    reg                shift_returned;

    // Input row y is written into memory y mod 10, every memory is read
    wire [MEMORIES-1:0] enable_ahead;

    generate
        for (memory = 0; memory < MEMORIES; memory = memory + 1) begin : g_enable
            assign enable_ahead[memory] = read_ahead | (write_ahead & (write_memory == memory));
        end
    endgenerate

    always @(posedge clock) begin
        if (reset) begin
            issue_enable   <= {MEMORIES{1'b0}};
            issue_write    <= 1'b0;
            read_issued    <= 1'b0;
            read_returned  <= 1'b0;
            shift_issued   <= 1'b0;
            shift_returned <= 1'b0;
        end else begin
            issue_enable   <= enable_ahead;
            issue_write    <= write_ahead & ~read_ahead;
            read_issued    <= read_next;
            read_returned  <= read_issued;
            shift_issued   <= read_next | tail_next;
            shift_returned <= shift_issued;
        end
    end

    // A read start takes the first word, and any other read slot the
    // address the sequencer already holds.
    always @(posedge datapath_clock) begin
        if (read_ahead) begin
            issue_address <= read_start ? FIRST_WORD : read_address;
        end else if (write_ahead) begin
            issue_address <= write_address;
        end
    end

    wire [MEMORIES*24-1:0] memory_read_data;

    line_memory u_memory [MEMORIES-1:0] (
        .clock          (clock),
        .datapath_clock (datapath_clock),
        .reset          (reset),
        .chip_enable    (issue_enable),
        .write_enable   (issue_write),
        .address        (issue_address),
        .write_data     (pair_word),
        .read_data      (memory_read_data)
    );

    // ------------------------------------------------------------------------
    // Emission sequence
    // ------------------------------------------------------------------------

    reg [3:0]  start_delay;
    reg        emit_active;
    reg [12:0] emit_index;

    wire        emit_start    = start_delay[3];
    wire        emit_now      = emit_start | emit_active;
    wire [12:0] emit_position = emit_start ? 13'd0 : emit_index;
    wire        emit_final    = (emit_position == width_end);

    always @(posedge clock) begin
        if (reset) begin
            start_delay <= 4'd0;
            emit_active <= 1'b0;
            emit_index  <= 13'd0;
        end else if (drop) begin
            start_delay <= 4'd0;
            emit_active <= 1'b0;
        end else begin
            start_delay <= {start_delay[2:0], read_start};
            if (emit_now) begin
                emit_active <= ~emit_final;
                emit_index  <= emit_position + 13'd1;
            end
        end
    end

    // Column x = position - 8 takes raw column mu(x), the half given by x[0]
    // since mirroring keeps parity. The word of x sits in the newest read
    // register for x <= 0 and even x < W, and in the one before otherwise.
    reg select_valid;
    reg select_first;
    reg select_last;
    reg select_odd;
    reg select_row_odd;
    reg select_row_first;
    reg select_row_last;
    reg select_previous;
    reg select_high;

    always @(posedge clock) begin
        if (reset) begin
            select_valid     <= 1'b0;
            select_first     <= 1'b0;
            select_last      <= 1'b0;
            select_odd       <= 1'b0;
            select_row_odd   <= 1'b0;
            select_row_first <= 1'b0;
            select_row_last  <= 1'b0;
        end else begin
            select_valid <= emit_now & ~drop;
            select_first <= emit_start;
            select_last  <= emit_final;
            select_odd   <= emit_position[0] ^ cfa_x;
            if (emit_start) begin
                select_row_odd   <= out_parity ^ cfa_y;
                select_row_first <= (out_row == 3'd0);
                select_row_last  <= (out_remaining == 13'd0);
            end
        end
    end

    always @(posedge datapath_clock) begin
        select_previous <= (emit_position >= width_right) | (emit_position[0] & (emit_position > 13'd8));
        select_high     <= emit_position[0];
    end

    // ------------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------------

    wire [11:0] channel_pixel [0:MEMORIES-1];

    generate
        for (memory = 0; memory < MEMORIES; memory = memory + 1) begin : g_channel
            reg [23:0] newest;
            reg [23:0] previous;

            // Loaded only in the cycle after a read, since the macro output
            // is unknown in any other cycle.
            always @(posedge datapath_clock) begin
                if (read_returned) begin
                    newest <= memory_read_data[memory*24 +: 24];
                end
                if (shift_returned) begin
                    previous <= newest;
                end
            end

            wire [23:0] word = select_previous ? previous : newest;

            assign channel_pixel[memory] = select_high ? word[23:12] : word[11:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Row rotation, mirror and column data
    // ------------------------------------------------------------------------

    // Slot n carries raw row r-5+n. Rows above 0 or below H-1 are mirrored,
    // which only changes the memory the slot reads.
    wire [USED_SLOTS*12-1:0] column_pixels;

    generate
        for (slot = 1; slot <= USED_SLOTS; slot = slot + 1) begin : g_slot
            localparam integer DISTANCE = slot - (TAPS + 1);
            localparam integer BIAS     = DISTANCE + 10;

            wire [4:0] base_sum = {1'b0, out_memory} + BIAS[4:0];
            wire [3:0] base     = (base_sum >= 5'd20) ? base_sum[3:0] - 4'd4 : (base_sum >= 5'd10) ? base_sum[3:0] - 4'd10 : base_sum[3:0];
            wire [4:0] fold_sum = {1'b0, mirror_base} + 5'd10 - {1'b0, base};
            wire [3:0] fold     = (fold_sum >= 5'd10) ? fold_sum[3:0] - 4'd10 : fold_sum[3:0];
            wire       top      = (DISTANCE < 0) && ({29'd0, out_row} < -DISTANCE);
            wire       bottom   = (DISTANCE > 0) && ({19'd0, out_remaining} < DISTANCE);
            wire [3:0] source   = top ? 4'd10 - base : bottom ? fold : base;

            wire [MEMORIES-1:0] source_hot;
            wire [11:0]         picked [0:MEMORIES];

            reg  [3:0]          source_memory;
            reg  [MEMORIES-1:0] rotation;
            reg  [11:0]         slot_pixel;

            assign picked[0] = 12'd0;

            for (memory = 0; memory < MEMORIES; memory = memory + 1) begin : g_memory
                assign source_hot[memory] = (source_memory == memory);
                assign picked[memory+1]   = picked[memory] | (channel_pixel[memory] & {12{rotation[memory]}});
            end

            // The row state settles a cycle after the read start, and the
            // previous row keeps its rotation until this row's first column.
            always @(posedge datapath_clock) begin
                if (start_delay[0]) begin
                    source_memory <= source;
                end
                if (emit_start) begin
                    rotation <= source_hot;
                end
                slot_pixel <= picked[MEMORIES];
            end

            assign column_pixels[(slot-1)*12 +: 12] = slot_pixel;
        end
    endgenerate

    assign column_data = {12'd0, column_pixels, 12'd0};

    always @(posedge clock) begin
        if (reset) begin
            column_valid     <= 1'b0;
            column_first     <= 1'b0;
            column_last      <= 1'b0;
            column_odd       <= 1'b0;
            column_row_odd   <= 1'b0;
            column_row_first <= 1'b0;
            column_row_last  <= 1'b0;
        end else begin
            column_valid     <= select_valid & ~drop;
            column_first     <= select_first;
            column_last      <= select_last;
            column_odd       <= select_odd;
            column_row_odd   <= select_row_odd;
            column_row_first <= select_row_first;
            column_row_last  <= select_row_last;
        end
    end

endmodule
