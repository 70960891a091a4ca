// ----------------------------------------------------------------------------
// horizontal_resampler.v
// Horizontal polyphase resampler and 5x5 neighbourhood window
// ----------------------------------------------------------------------------

module horizontal_resampler #(
    parameter TAPS = 4
) (
    input  wire                 clock,
    input  wire                 reset,

    input  wire [4*TAPS*10-1:0] horizontal_kernels,
    input  wire [31:0]          horizontal_offsets,
    input  wire [3:0]           horizontal_shift,

    input  wire                 sample_valid,
    input  wire                 sample_first,
    input  wire                 sample_last,
    input  wire                 sample_odd,
    input  wire                 sample_row_odd,
    input  wire                 sample_row_first,
    input  wire                 sample_row_last,
    input  wire [5*12-1:0]      sample_data,
    input  wire [5*12-1:0]      sample_gradient,

    output wire                 window_valid,
    output wire                 window_first,
    output wire                 window_last,
    output wire                 window_odd,
    output reg                  window_row_odd,
    output reg                  window_row_first,
    output reg                  window_row_last,
    output wire [25*12-1:0]     window_data
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    // Cycles from V column c+6 on the input to the neighbourhood of c
    localparam LH          = 5;

    // Column index of c = 0 counted from the first column (x = -6)
    localparam LEAD        = 12;

    localparam SUM_WIDTH   = (TAPS > 4) ? 25 : 24;
    localparam PROG_WIDTH  = SUM_WIDTH - 8;

    // Window positions of the first tap (position j holds V(x+4-j)). The
    // nine-column window holds the supports of 3 to 5 taps.
    localparam FIRST_DOWN  = 4 + 2 * ((TAPS - 1) / 2);
    localparam FIRST_UP    = 4 + 2 * (TAPS / 2);

    // ------------------------------------------------------------------------
    // Coefficient select
    // ------------------------------------------------------------------------

    // The taps of column x are filled when column x+4 enters, and x+4 has
    // the parity of x, so the coefficients of x are chosen from the input
    // flags and land in the same edge as the newest window column.
    wire [1:0] plane_even  = {sample_row_odd, sample_odd};
    wire [1:0] plane_odd   = {~sample_row_odd, sample_odd};
    wire [7:0] offset_even = horizontal_offsets[plane_even*8 +: 8];
    wire [7:0] offset_odd  = horizontal_offsets[plane_odd*8 +: 8];

    reg [TAPS*10-1:0] kernel_even;
    reg [TAPS*10-1:0] kernel_odd;
    reg               down_even;
    reg               down_odd;
    reg [7:0]         amount_even;
    reg [7:0]         amount_odd;
    reg [7:0]         amount_even_late;
    reg [7:0]         amount_odd_late;

    always @(posedge clock) begin
        kernel_even      <= horizontal_kernels[plane_even*TAPS*10 +: TAPS*10];
        kernel_odd       <= horizontal_kernels[plane_odd*TAPS*10 +: TAPS*10];
        down_even        <= ~offset_even[7];
        down_odd         <= ~offset_odd[7];
        amount_even      <= offset_even[7] ? -offset_even : offset_even;
        amount_odd       <= offset_odd[7] ? -offset_odd : offset_odd;
        amount_even_late <= amount_even;
        amount_odd_late  <= amount_odd;
    end

    // ------------------------------------------------------------------------
    // Resampling lanes
    // ------------------------------------------------------------------------

    genvar lane;
    genvar tap;
    genvar column;

    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane

            // Rows r-1 and r+1 lie on the other row parity
            localparam ODD = (lane % 2 == 1);

            wire [TAPS*10-1:0] kernel = ODD ? kernel_odd : kernel_even;
            wire               down   = ODD ? down_odd : down_even;
            wire [7:0]         amount = ODD ? amount_odd_late : amount_even_late;

            // Column window
            reg [9*12-1:0] samples;
            reg [4*12-1:0] gradients;

            always @(posedge clock) begin
                samples   <= {samples[8*12-1:0], sample_data[lane*12 +: 12]};
                gradients <= {gradients[3*12-1:0], sample_gradient[lane*12 +: 12]};
            end

            // Steering weight
            // It is formed while V(x+2) is the newest column, two cycles
            // before the taps of x are complete, to keep the gradient delay short.
            wire [12:0]        along_step = {1'b0, samples[0 +: 12]} - {1'b0, samples[4*12 +: 12]};
            reg  [11:0]        along;
            wire signed [12:0] contrast   = $signed({1'b0, gradients[3*12 +: 12]}) - $signed({1'b0, along});
            wire signed [12:0] scaled     = contrast >>> horizontal_shift;
            wire signed [13:0] biased     = scaled + 14'sd8;
            reg  [4*5-1:0]     weights;

            always @(posedge clock) begin
                along <= along_step[12] ? -along_step[11:0] : along_step[11:0];
                if (biased < 0)
                    weights <= {weights[3*5-1:0], 5'd0};
                else if (biased > 16)
                    weights <= {weights[3*5-1:0], 5'd16};
                else
                    weights <= {weights[3*5-1:0], biased[4:0]};
            end

            // Kernel products
            // Each coefficient is split into its low five bits and its signed
            // high part, so a product takes one short stage and the sum the next.
            wire [TAPS*17-1:0] low_next;
            wire [TAPS*17-1:0] high_next;

            for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
                wire [11:0] sample      = down ? samples[(FIRST_DOWN-2*tap)*12 +: 12] : samples[(FIRST_UP-2*tap)*12 +: 12];
                wire [9:0]  coefficient = kernel[tap*10 +: 10];

                assign low_next[tap*17 +: 17]  = sample * coefficient[4:0];
                assign high_next[tap*17 +: 17] = $signed({1'b0, sample}) * $signed(coefficient[9:5]);
            end

            reg [TAPS*17-1:0] low_products;
            reg [TAPS*17-1:0] high_products;

            always @(posedge clock) begin
                low_products  <= low_next;
                high_products <= high_next;
            end

            // Kernel sum
            wire signed [SUM_WIDTH-1:0] partial [0:TAPS];

            assign partial[0] = 128;

            for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_sum
                wire [16:0] low  = low_products[tap*17 +: 17];
                wire [16:0] high = high_products[tap*17 +: 17];

                assign partial[tap+1] = partial[tap]
                                      + $signed({{(SUM_WIDTH-17){1'b0}}, low})
                                      + $signed({{(SUM_WIDTH-22){high[16]}}, high, 5'd0});
            end

            reg signed [PROG_WIDTH-1:0] programmed;

            always @(posedge clock) begin
                programmed <= partial[TAPS][SUM_WIDTH-1:8];
            end

            // Linear step
            // The result always lies between T(0) and T(n), so twelve bits
            // of the rounded sum are exact.
            wire [11:0]        near        = down ? samples[2*12 +: 12] : samples[6*12 +: 12];
            reg  signed [12:0] step;
            wire signed [19:0] step_scaled = $signed({1'b0, amount}) * step + 20'sd128;
            reg  [11:0]        linear;

            always @(posedge clock) begin
                step   <= {1'b0, near} - {1'b0, samples[4*12 +: 12]};
                linear <= samples[5*12 +: 12] + step_scaled[19:8];
            end

            // Blend
            reg signed [PROG_WIDTH:0]    difference;
            reg [11:0]                   linear_late;
            wire signed [PROG_WIDTH+5:0] blend      = $signed({1'b0, weights[3*5 +: 5]}) * difference + 8;
            wire signed [PROG_WIDTH+1:0] blend_step = blend[PROG_WIDTH+5:4];
            wire signed [PROG_WIDTH+2:0] result     = {{(PROG_WIDTH-9){1'b0}}, linear_late}
                                                    + {blend_step[PROG_WIDTH+1], blend_step};
            reg [5*12-1:0]               resampled;

            always @(posedge clock) begin
                difference  <= {programmed[PROG_WIDTH-1], programmed} - {{(PROG_WIDTH-11){1'b0}}, linear};
                linear_late <= linear;
                if (result < 0)
                    resampled <= {resampled[4*12-1:0], 12'd0};
                else if (result > 4095)
                    resampled <= {resampled[4*12-1:0], 12'd4095};
                else
                    resampled <= {resampled[4*12-1:0], result[11:0]};
            end

            // Neighbourhood row
            for (column = 0; column < 5; column = column + 1) begin : g_column
                assign window_data[(lane*5+column)*12 +: 12] = resampled[(4-column)*12 +: 12];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stream control
    // ------------------------------------------------------------------------

    reg [3:0] lead;

    wire [3:0] index       = sample_first ? 4'd0 : lead;
    wire       in_range    = sample_valid & (index >= LEAD);
    wire       range_first = in_range & (index == LEAD);

    always @(posedge clock) begin
        if (reset)
            lead <= 4'd0;
        else if (sample_valid && index <= LEAD)
            lead <= index + 4'd1;
    end

    reg [LH-1:0] valid_line;
    reg [LH-1:0] first_line;
    reg [LH-1:0] last_line;
    reg [LH-1:0] odd_line;

    always @(posedge clock) begin
        if (reset) begin
            valid_line <= {LH{1'b0}};
            first_line <= {LH{1'b0}};
            last_line  <= {LH{1'b0}};
        end else begin
            valid_line <= {valid_line[LH-2:0], in_range};
            first_line <= {first_line[LH-2:0], range_first};
            last_line  <= {last_line[LH-2:0], in_range & sample_last};
        end
    end

    always @(posedge clock) begin
        odd_line <= {odd_line[LH-2:0], sample_odd};
    end

    // Row flags are taken at column 6 and held for the row. The previous
    // row has left by then, because column 6 comes twelve columns after a first.
    always @(posedge clock) begin
        if (range_first) begin
            window_row_odd   <= sample_row_odd;
            window_row_first <= sample_row_first;
            window_row_last  <= sample_row_last;
        end
    end

    assign window_valid = valid_line[LH-1];
    assign window_first = first_line[LH-1];
    assign window_last  = last_line[LH-1];
    assign window_odd   = odd_line[LH-1];

endmodule
