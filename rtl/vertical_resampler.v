// ----------------------------------------------------------------------------
// vertical_resampler.v
// Steered vertical polyphase filter for five neighbourhood rows
// ----------------------------------------------------------------------------

module vertical_resampler #(
    parameter TAPS = 4
) (
    input  wire                     clock,
    input  wire                     reset,

    input  wire [4*2*TAPS*10-1:0]   vertical_kernels,
    input  wire [31:0]              vertical_offsets,
    input  wire [3:0]               vertical_shift,

    input  wire                     column_valid,
    input  wire                     column_first,
    input  wire                     column_last,
    input  wire                     column_odd,
    input  wire                     column_row_odd,
    input  wire                     column_row_first,
    input  wire                     column_row_last,
    input  wire [(2*TAPS+3)*12-1:0] column_data,

    output wire                     sample_valid,
    output wire                     sample_first,
    output wire                     sample_last,
    output wire                     sample_odd,
    output wire                     sample_row_odd,
    output wire                     sample_row_first,
    output wire                     sample_row_last,
    output wire [5*12-1:0]          sample_data,
    output wire [5*12-1:0]          sample_gradient
);

    // Output column x leaves LV cycles after raw column x+2 entered.
    localparam LV = 5;

    // ------------------------------------------------------------------------
    // Supported size
    // ------------------------------------------------------------------------

    // Only the four-tap filter is built. Any other size stops elaboration on a
    // missing module whose name states the reason.
    generate
        if (TAPS != 4) begin : g_unsupported
            vertical_resampler_supports_only_taps_4 u_stop ();
        end
    endgenerate

    genvar row;
    genvar tap;

    // ------------------------------------------------------------------------
    // Column window control
    // ------------------------------------------------------------------------

    // Columns seen in this row, saturating at 5. An output needs two columns
    // on either side, so the fifth column of a row yields the first output.
    reg  [2:0] seen_columns;
    wire       window_valid = column_valid & ~column_first & (seen_columns >= 3'd4);
    wire       window_first = column_valid & ~column_first & (seen_columns == 3'd4);

    always @(posedge clock) begin
        if (reset) begin
            seen_columns <= 3'd0;
        end else if (~column_valid | column_last) begin
            seen_columns <= 3'd0;
        end else if (column_first) begin
            seen_columns <= 3'd1;
        end else if (seen_columns != 3'd5) begin
            seen_columns <= seen_columns + 3'd1;
        end
    end

    // Sideband delay
    reg [LV-1:0] valid_delay;
    reg [LV-1:0] first_delay;
    reg [LV-1:0] last_delay;
    reg [LV-1:0] odd_delay;
    reg [LV-1:0] row_odd_delay;
    reg [LV-1:0] row_first_delay;
    reg [LV-1:0] row_last_delay;

    always @(posedge clock) begin
        if (reset) begin
            valid_delay     <= {LV{1'b0}};
            first_delay     <= {LV{1'b0}};
            last_delay      <= {LV{1'b0}};
            odd_delay       <= {LV{1'b0}};
            row_odd_delay   <= {LV{1'b0}};
            row_first_delay <= {LV{1'b0}};
            row_last_delay  <= {LV{1'b0}};
        end else begin
            valid_delay     <= {valid_delay[LV-2:0], window_valid};
            first_delay     <= {first_delay[LV-2:0], window_first};
            last_delay      <= {last_delay[LV-2:0], window_valid & column_last};
            odd_delay       <= {odd_delay[LV-2:0], column_odd};
            row_odd_delay   <= {row_odd_delay[LV-2:0], column_row_odd};
            row_first_delay <= {row_first_delay[LV-2:0], column_row_first};
            row_last_delay  <= {row_last_delay[LV-2:0], column_row_last};
        end
    end

    assign sample_valid     = valid_delay[LV-1];
    assign sample_first     = first_delay[LV-1];
    assign sample_last      = last_delay[LV-1];
    assign sample_odd       = odd_delay[LV-1];
    assign sample_row_odd   = row_odd_delay[LV-1];
    assign sample_row_first = row_first_delay[LV-1];
    assign sample_row_last  = row_last_delay[LV-1];

    // ------------------------------------------------------------------------
    // Raw rows r-4 .. r+4
    // ------------------------------------------------------------------------

    reg [9*12-1:0] raw_rows;

    always @(posedge clock) begin
        raw_rows <= column_data[10*12-1:12];
    end

    // ------------------------------------------------------------------------
    // Coefficients of each plane
    // ------------------------------------------------------------------------

    // Everything that depends on the offset alone is settled per plane, so
    // the parity of the entering column only drives the final choice.
    wire [4*40-1:0] plane_up;
    wire [4*40-1:0] plane_down;
    wire [4*40-1:0] plane_centre;
    wire [4*8-1:0]  plane_size;
    wire [3:0]      plane_negative;

    genvar plane_index;

    generate
        for (plane_index = 0; plane_index < 4; plane_index = plane_index + 1) begin : g_plane
            wire [7:0]  offset = vertical_offsets[plane_index*8 +: 8];
            wire [39:0] up     = vertical_kernels[(plane_index*2)*40 +: 40];
            wire [39:0] down   = vertical_kernels[(plane_index*2+1)*40 +: 40];

            assign plane_up[plane_index*40 +: 40]     = up;
            assign plane_down[plane_index*40 +: 40]   = down;
            assign plane_centre[plane_index*40 +: 40] = offset[7] ? up : down;
            assign plane_size[plane_index*8 +: 8]     = offset[7] ? (~offset + 8'd1) : offset;
            assign plane_negative[plane_index]        = offset[7];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // One neighbourhood row per k = row - 2
    // ------------------------------------------------------------------------

    generate
        for (row = 0; row < 5; row = row + 1) begin : g_row

            // Slot of raw row r+k+2m in raw_rows, counted from row r-4
            localparam integer CENTRE = row + 2;
            localparam integer ABOVE  = row;
            localparam integer BELOW  = row + 4;
            localparam [0:0]   FLIP   = (row == 1) || (row == 3);

            // Coefficient choice, registered with the raw rows
            wire [1:0]  plane        = {column_row_odd ^ FLIP, column_odd};
            wire        negative     = plane_negative[plane];
            wire        down_support = (row < 2) ? 1'b1 : (row > 2) ? 1'b0 : ~negative;
            wire [39:0] kernel       = (row < 2) ? plane_down[plane*40 +: 40] : (row > 2) ? plane_up[plane*40 +: 40] : plane_centre[plane*40 +: 40];
            wire [7:0]  offset_size  = plane_size[plane*8 +: 8];

            reg [39:0] coef_kernel;
            reg [7:0]  coef_size;
            reg        coef_negative;
            reg        coef_down;

            always @(posedge clock) begin
                coef_kernel   <= kernel;
                coef_size     <= offset_size;
                coef_negative <= negative;
                coef_down     <= down_support;
            end

            // Stage 1: partial products, linear step, gradient along. Each
            // 12x10 product is split on the coefficient into a signed high
            // and an unsigned low 5-bit half, which stage 2 adds up.

            wire [11:0] centre = raw_rows[CENTRE*12 +: 12];
            wire [11:0] above  = raw_rows[ABOVE*12 +: 12];
            wire [11:0] below  = raw_rows[BELOW*12 +: 12];

            wire [11:0]        neighbour  = coef_negative ? above : below;
            wire signed [12:0] step       = $signed({1'b0, neighbour}) - $signed({1'b0, centre});
            wire signed [12:0] along_diff = $signed({1'b0, below}) - $signed({1'b0, above});
            wire [11:0]        along      = along_diff[12] ? (~along_diff[11:0] + 12'd1) : along_diff[11:0];

            reg signed [17:0] product_high [0:3];
            reg        [16:0] product_low  [0:3];
            reg signed [12:0] stage1_step;
            reg        [7:0]  stage1_size;
            reg        [11:0] stage1_centre;
            reg        [11:0] stage1_along;

            for (tap = 0; tap < 4; tap = tap + 1) begin : g_tap
                // Down support starts at m = -1, up support at m = -2
                localparam integer DOWN_SLOT = (row <= 2) ? row + 2 * tap : row + 2 * tap - 2;
                localparam integer UP_SLOT   = (row >= 2) ? row + 2 * tap - 2 : row + 2 * tap;

                wire [11:0]        sample      = coef_down ? raw_rows[DOWN_SLOT*12 +: 12] : raw_rows[UP_SLOT*12 +: 12];
                wire [9:0]         coefficient = coef_kernel[tap*10 +: 10];
                wire signed [12:0] sample_ext  = $signed({1'b0, sample});
                wire signed [4:0]  coef_high   = $signed(coefficient[9:5]);
                wire [4:0]         coef_low    = coefficient[4:0];

                always @(posedge clock) begin
                    product_high[tap] <= sample_ext * coef_high;
                    product_low[tap]  <= sample * coef_low;
                end
            end

            always @(posedge clock) begin
                stage1_step   <= step;
                stage1_size   <= coef_size;
                stage1_centre <= centre;
                stage1_along  <= along;
            end

            // Stage 2: sums of partial products, linear step products

            wire signed [19:0] high_0   = {{2{product_high[0][17]}}, product_high[0]};
            wire signed [19:0] high_1   = {{2{product_high[1][17]}}, product_high[1]};
            wire signed [19:0] high_2   = {{2{product_high[2][17]}}, product_high[2]};
            wire signed [19:0] high_3   = {{2{product_high[3][17]}}, product_high[3]};
            wire signed [19:0] sum_high = high_0 + high_1 + high_2 + high_3;
            wire        [18:0] sum_low  = {2'd0, product_low[0]} + {2'd0, product_low[1]} + {2'd0, product_low[2]} + {2'd0, product_low[3]};
            wire signed [4:0]  size_low  = $signed({1'b0, stage1_size[3:0]});
            wire signed [4:0]  size_high = $signed({1'b0, stage1_size[7:4]});

            reg signed [19:0] stage2_high;
            reg        [18:0] stage2_low;
            reg signed [17:0] stage2_step_low;
            reg signed [17:0] stage2_step_high;
            reg        [11:0] stage2_centre;
            reg        [11:0] stage2_along;

            always @(posedge clock) begin
                stage2_high      <= sum_high;
                stage2_low       <= sum_low;
                stage2_step_low  <= stage1_step * size_low;
                stage2_step_high <= stage1_step * size_high;
                stage2_centre    <= stage1_centre;
                stage2_along     <= stage1_along;
            end

            // Stage 3: rounded programmed and linear results

            wire signed [24:0] programmed_sum = {stage2_high, 5'd0} + {6'd0, stage2_low} + 25'sd128;
            wire signed [21:0] linear_sum     = {stage2_step_high, 4'd0} + {{4{stage2_step_low[17]}}, stage2_step_low} + 22'sd128;

            reg signed [16:0] stage3_programmed;
            reg signed [13:0] stage3_linear_step;
            reg        [11:0] stage3_centre;
            reg        [11:0] stage3_along;

            always @(posedge clock) begin
                stage3_programmed  <= programmed_sum[24:8];
                stage3_linear_step <= linear_sum[21:8];
                stage3_centre      <= stage2_centre;
                stage3_along       <= stage2_along;
            end

            // Stage 4: linear result and its distance to the programmed one

            wire signed [17:0] programmed = {stage3_programmed[16], stage3_programmed};
            wire signed [17:0] centre_ext = {6'd0, stage3_centre};
            wire signed [17:0] step_ext   = {{4{stage3_linear_step[13]}}, stage3_linear_step};
            wire        [11:0] linear     = stage3_centre + stage3_linear_step[11:0];
            wire signed [17:0] excess     = programmed - centre_ext - step_ext;

            reg signed [17:0] stage4_excess;
            reg        [11:0] stage4_linear;
            reg        [11:0] stage4_centre;
            reg        [11:0] stage4_along;

            always @(posedge clock) begin
                stage4_excess <= excess;
                stage4_linear <= linear;
                stage4_centre <= stage3_centre;
                stage4_along  <= stage3_along;
            end

            // Steering weight, from raw columns x+2 (entering) and x-2 (stage 4)

            wire signed [12:0] across_diff = $signed({1'b0, centre}) - $signed({1'b0, stage4_centre});
            wire [11:0]        across      = across_diff[12] ? (~across_diff[11:0] + 12'd1) : across_diff[11:0];

            reg [11:0] gradient_across;

            always @(posedge clock) begin
                gradient_across <= across;
            end

            wire signed [12:0] contrast = $signed({1'b0, gradient_across}) - $signed({1'b0, stage3_along});
            wire signed [12:0] shifted  = contrast >>> vertical_shift;
            wire signed [13:0] biased   = shifted + 14'sd8;
            wire [4:0]         weight   = biased[13] ? 5'd0 : (biased > 14'sd16) ? 5'd16 : biased[4:0];

            reg [4:0] stage4_weight;

            always @(posedge clock) begin
                stage4_weight <= weight;
            end

            // Stage 5: blend product

            reg signed [22:0] stage5_blend;
            reg        [11:0] stage5_linear;
            reg        [11:0] stage5_along;

            always @(posedge clock) begin
                stage5_blend  <= $signed({1'b0, stage4_weight}) * stage4_excess;
                stage5_linear <= stage4_linear;
                stage5_along  <= stage4_along;
            end

            // Stage 6: rounded blend and output clamp

            wire signed [22:0] blend_round = stage5_blend + 23'sd8;
            wire signed [18:0] blend_step  = blend_round[22:4];
            wire signed [19:0] result      = {8'd0, stage5_linear} + {blend_step[18], blend_step};
            wire [11:0]        value       = result[19] ? 12'd0 : (result > 20'sd4095) ? 12'd4095 : result[11:0];

            reg [11:0] output_value;
            reg [11:0] output_gradient;

            always @(posedge clock) begin
                output_value    <= value;
                output_gradient <= stage5_along;
            end

            assign sample_data[row*12 +: 12]     = output_value;
            assign sample_gradient[row*12 +: 12] = output_gradient;
        end
    endgenerate

endmodule
