// ----------------------------------------------------------------------------
// edge_demosaic.v
// Edge-directed demosaic with colour-difference red and blue
// ----------------------------------------------------------------------------

module edge_demosaic (
    input  wire             clock,
    input  wire             reset,

    input  wire             window_valid,
    input  wire             window_first,
    input  wire             window_last,
    input  wire             window_odd,
    input  wire             window_row_odd,
    input  wire             window_row_first,
    input  wire             window_row_last,
    input  wire [25*12-1:0] window_data,

    output wire             pixel_valid,
    output wire             pixel_sof,
    output wire             pixel_eol,
    output wire             pixel_eof,
    output reg  [35:0]      pixel_data
);

    // Cycles from the neighbourhood on the input to the pixel on the output
    localparam LD = 7;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function integer position;
        input integer dx;
        input integer dy;
        begin
            position = (dy + 2) * 5 + dx + 2;
        end
    endfunction

    function [11:0] distance;
        input [11:0] a;
        input [11:0] b;
        begin
            distance = (a > b) ? a - b : b - a;
        end
    endfunction

    // 4 near + 2 middle - far_a - far_b
    function signed [15:0] estimate;
        input [11:0] near;
        input [11:0] middle;
        input [11:0] far_a;
        input [11:0] far_b;
        begin
            estimate = $signed({2'b00, near, 2'b00}) + $signed({3'b000, middle, 1'b0})
                     - $signed({4'b0000, far_a}) - $signed({4'b0000, far_b});
        end
    endfunction

    // Z(d) - Gh(d), with the rounding of Gh folded into one shift
    function signed [12:0] excess;
        input [11:0] value;
        input [11:0] left;
        input [11:0] right;
        input [11:0] above;
        input [11:0] below;
        reg   [14:0] total;
        begin
            total  = {1'b0, value, 2'b00} - {3'd0, left} - {3'd0, right} - {3'd0, above} - {3'd0, below} + 15'd1;
            excess = total[14:2];
        end
    endfunction

    // min(D >> 4, 63)
    function [5:0] level;
        input [11:0] a;
        input [11:0] b;
        reg   [12:0] total;
        begin
            total = {1'b0, a} + {1'b0, b};
            level = (total[12:10] != 3'd0) ? 6'd63 : total[9:4];
        end
    endfunction

    function [11:0] clamp;
        input signed [15:0] value;
        begin
            if (value < 0)
                clamp = 12'd0;
            else if (value > 4095)
                clamp = 12'd4095;
            else
                clamp = value[11:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    wire [10:0] weight_table [0:63];
    wire [16:0] reciprocal_table [0:127];

    genvar entry;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_weight
            assign weight_table[entry] = 1024 / (entry + 1);
        end

        for (entry = 0; entry < 128; entry = entry + 1) begin : g_reciprocal
            assign reciprocal_table[entry] = ((1 << 24) / (128 + entry) + 1) >> 1;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Neighbourhood
    // ------------------------------------------------------------------------

    wire [11:0] z [0:24];

    generate
        for (entry = 0; entry < 25; entry = entry + 1) begin : g_z
            assign z[entry] = window_data[entry*12 +: 12];
        end
    endgenerate

    wire [11:0] centre    = z[position(0, 0)];
    wire [11:0] north     = z[position(0, -1)];
    wire [11:0] south     = z[position(0, 1)];
    wire [11:0] west      = z[position(-1, 0)];
    wire [11:0] east      = z[position(1, 0)];
    wire [11:0] far_north = z[position(0, -2)];
    wire [11:0] far_south = z[position(0, 2)];
    wire [11:0] far_west  = z[position(-2, 0)];
    wire [11:0] far_east  = z[position(2, 0)];

    // ------------------------------------------------------------------------
    // Stage 1: gradients, estimates and colour differences
    // ------------------------------------------------------------------------

    reg [11:0]        vertical_gradient;
    reg [11:0]        horizontal_gradient;
    reg [11:0]        north_gradient;
    reg [11:0]        south_gradient;
    reg [11:0]        west_gradient;
    reg [11:0]        east_gradient;
    reg signed [15:0] north_estimate;
    reg signed [15:0] south_estimate;
    reg signed [15:0] west_estimate;
    reg signed [15:0] east_estimate;
    reg signed [12:0] northwest_excess;
    reg signed [12:0] northeast_excess;
    reg signed [12:0] southwest_excess;
    reg signed [12:0] southeast_excess;
    reg signed [12:0] west_excess;
    reg signed [12:0] east_excess;
    reg signed [12:0] north_excess;
    reg signed [12:0] south_excess;
    reg [11:0]        centre_1;
    reg [1:0]         plane_1;

    always @(posedge clock) begin
        vertical_gradient   <= distance(north, south);
        horizontal_gradient <= distance(west, east);
        north_gradient      <= distance(centre, far_north);
        south_gradient      <= distance(centre, far_south);
        west_gradient       <= distance(centre, far_west);
        east_gradient       <= distance(centre, far_east);

        north_estimate      <= estimate(north, centre, far_north, far_south);
        south_estimate      <= estimate(south, centre, far_north, far_south);
        west_estimate       <= estimate(west, centre, far_west, far_east);
        east_estimate       <= estimate(east, centre, far_west, far_east);

        northwest_excess    <= excess(z[position(-1, -1)], z[position(-2, -1)], z[position(0, -1)], z[position(-1, -2)], z[position(-1, 0)]);
        northeast_excess    <= excess(z[position(1, -1)], z[position(0, -1)], z[position(2, -1)], z[position(1, -2)], z[position(1, 0)]);
        southwest_excess    <= excess(z[position(-1, 1)], z[position(-2, 1)], z[position(0, 1)], z[position(-1, 0)], z[position(-1, 2)]);
        southeast_excess    <= excess(z[position(1, 1)], z[position(0, 1)], z[position(2, 1)], z[position(1, 0)], z[position(1, 2)]);
        west_excess         <= excess(west, far_west, centre, z[position(-1, -1)], z[position(-1, 1)]);
        east_excess         <= excess(east, centre, far_east, z[position(1, -1)], z[position(1, 1)]);
        north_excess        <= excess(north, z[position(-1, -1)], z[position(1, -1)], far_north, centre);
        south_excess        <= excess(south, z[position(-1, 1)], z[position(1, 1)], centre, far_south);

        centre_1            <= centre;
        plane_1             <= {window_row_odd, window_odd};
    end

    // ------------------------------------------------------------------------
    // Stage 2: weights, deviations and red and blue terms
    // ------------------------------------------------------------------------

    wire               green_site_1 = plane_1[1] ^ plane_1[0];

    wire signed [17:0] north_wide   = {{2{north_estimate[15]}}, north_estimate};
    wire signed [17:0] south_wide   = {{2{south_estimate[15]}}, south_estimate};
    wire signed [17:0] west_wide    = {{2{west_estimate[15]}}, west_estimate};
    wire signed [17:0] east_wide    = {{2{east_estimate[15]}}, east_estimate};
    wire signed [17:0] estimate_sum = north_wide + south_wide + west_wide + east_wide;

    wire signed [14:0] diagonal_sum = {{2{northwest_excess[12]}}, northwest_excess}
                                    + {{2{northeast_excess[12]}}, northeast_excess}
                                    + {{2{southwest_excess[12]}}, southwest_excess}
                                    + {{2{southeast_excess[12]}}, southeast_excess}
                                    + 15'sd2;
    wire signed [15:0] row_pair     = {3'b000, centre_1, 1'b0}
                                    + {{3{west_excess[12]}}, west_excess}
                                    + {{3{east_excess[12]}}, east_excess}
                                    + 16'sd1;
    wire signed [15:0] column_pair  = {3'b000, centre_1, 1'b0}
                                    + {{3{north_excess[12]}}, north_excess}
                                    + {{3{south_excess[12]}}, south_excess}
                                    + 16'sd1;
    wire [11:0]        row_value    = clamp(row_pair >>> 1);
    wire [11:0]        column_value = clamp(column_pair >>> 1);

    reg [10:0]        north_weight;
    reg [10:0]        south_weight;
    reg [10:0]        west_weight;
    reg [10:0]        east_weight;
    reg signed [17:0] north_deviation;
    reg signed [17:0] south_deviation;
    reg signed [17:0] west_deviation;
    reg signed [17:0] east_deviation;
    reg signed [17:0] estimate_total;

    // Red and blue carry three words to the end: the centre, then either the
    // diagonal term (red or blue centre) or the row value (green centre), then
    // the column value, which only a green centre uses.
    reg [11:0]        centre_2;
    reg signed [12:0] row_or_diagonal_2;
    reg [11:0]        column_2;
    reg [1:0]         plane_2;

    always @(posedge clock) begin
        north_weight      <= weight_table[level(vertical_gradient, north_gradient)];
        south_weight      <= weight_table[level(vertical_gradient, south_gradient)];
        west_weight       <= weight_table[level(horizontal_gradient, west_gradient)];
        east_weight       <= weight_table[level(horizontal_gradient, east_gradient)];

        north_deviation   <= (north_wide <<< 1) + north_wide - south_wide - west_wide - east_wide;
        south_deviation   <= (south_wide <<< 1) + south_wide - north_wide - west_wide - east_wide;
        west_deviation    <= (west_wide <<< 1) + west_wide - north_wide - south_wide - east_wide;
        east_deviation    <= (east_wide <<< 1) + east_wide - north_wide - south_wide - west_wide;
        estimate_total    <= estimate_sum;

        centre_2          <= centre_1;
        row_or_diagonal_2 <= green_site_1 ? {1'b0, row_value} : diagonal_sum[14:2];
        column_2          <= column_value;
        plane_2           <= plane_1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: weighted products and denominator
    // ------------------------------------------------------------------------

    // Weights are split at bit 6 so each product is a short signed-by-small
    // multiply. The high part is at most 16.
    reg signed [23:0] north_low;
    reg signed [23:0] south_low;
    reg signed [23:0] west_low;
    reg signed [23:0] east_low;
    reg signed [22:0] north_high;
    reg signed [22:0] south_high;
    reg signed [22:0] west_high;
    reg signed [22:0] east_high;
    reg [12:0]        denominator;
    reg signed [17:0] estimate_3;
    reg [11:0]        centre_3;
    reg signed [12:0] row_or_diagonal_3;
    reg [11:0]        column_3;
    reg [1:0]         plane_3;

    always @(posedge clock) begin
        north_low         <= north_deviation * $signed({1'b0, north_weight[5:0]});
        south_low         <= south_deviation * $signed({1'b0, south_weight[5:0]});
        west_low          <= west_deviation * $signed({1'b0, west_weight[5:0]});
        east_low          <= east_deviation * $signed({1'b0, east_weight[5:0]});
        north_high        <= north_deviation * $signed({1'b0, north_weight[10:6]});
        south_high        <= south_deviation * $signed({1'b0, south_weight[10:6]});
        west_high         <= west_deviation * $signed({1'b0, west_weight[10:6]});
        east_high         <= east_deviation * $signed({1'b0, east_weight[10:6]});
        denominator       <= {2'b00, north_weight} + {2'b00, south_weight} + {2'b00, west_weight} + {2'b00, east_weight};

        estimate_3        <= estimate_total;
        centre_3          <= centre_2;
        row_or_diagonal_3 <= row_or_diagonal_2;
        column_3          <= column_2;
        plane_3           <= plane_2;
    end

    // ------------------------------------------------------------------------
    // Stage 4: numerator and reciprocal
    // ------------------------------------------------------------------------

    wire signed [29:0] numerator_sum = {{6{north_low[23]}}, north_low}
                                     + {{6{south_low[23]}}, south_low}
                                     + {{6{west_low[23]}}, west_low}
                                     + {{6{east_low[23]}}, east_low}
                                     + {north_high[22], north_high, 6'd0}
                                     + {south_high[22], south_high, 6'd0}
                                     + {west_high[22], west_high, 6'd0}
                                     + {east_high[22], east_high, 6'd0};

    // Leading one of the denominator (64..4096) and the seven bits below it
    reg [2:0] scale_next;
    reg [6:0] index_next;

    always @(*) begin
        casez (denominator[12:6])
            7'b1??????: scale_next = 3'd6;
            7'b01?????: scale_next = 3'd5;
            7'b001????: scale_next = 3'd4;
            7'b0001???: scale_next = 3'd3;
            7'b00001??: scale_next = 3'd2;
            7'b000001?: scale_next = 3'd1;
            default:    scale_next = 3'd0;
        endcase
    end

    always @(*) begin
        case (scale_next)
            3'd6:    index_next = denominator[11:5];
            3'd5:    index_next = denominator[10:4];
            3'd4:    index_next = denominator[9:3];
            3'd3:    index_next = denominator[8:2];
            3'd2:    index_next = denominator[7:1];
            3'd1:    index_next = denominator[6:0];
            default: index_next = {denominator[5:0], 1'b0};
        endcase
    end

    // The numerator is shifted by e >= 6 in the next stage, so its low six
    // bits are not kept.
    reg signed [23:0] numerator;
    reg [2:0]         scale;
    reg [16:0]        reciprocal;
    reg signed [17:0] estimate_4;
    reg [11:0]        centre_4;
    reg signed [12:0] row_or_diagonal_4;
    reg [11:0]        column_4;
    reg [1:0]         plane_4;

    always @(posedge clock) begin
        numerator         <= numerator_sum[29:6];
        scale             <= scale_next;
        reciprocal        <= reciprocal_table[index_next];

        estimate_4        <= estimate_3;
        centre_4          <= centre_3;
        row_or_diagonal_4 <= row_or_diagonal_3;
        column_4          <= column_3;
        plane_4           <= plane_3;
    end

    // ------------------------------------------------------------------------
    // Stage 5: normalised numerator times reciprocal
    // ------------------------------------------------------------------------

    // scale holds e - 6. The shifted numerator stays within 19 bits,
    // because it is at most twice the largest deviation.
    reg signed [18:0] quotient;

    always @(*) begin
        case (scale)
            3'd0:    quotient = numerator[18:0];
            3'd1:    quotient = numerator[19:1];
            3'd2:    quotient = numerator[20:2];
            3'd3:    quotient = numerator[21:3];
            3'd4:    quotient = numerator[22:4];
            3'd5:    quotient = numerator[23:5];
            default: quotient = {numerator[23], numerator[23:6]};
        endcase
    end

    reg signed [27:0] correction_low;
    reg signed [26:0] correction_high;
    reg signed [17:0] estimate_5;
    reg [11:0]        centre_5;
    reg signed [12:0] row_or_diagonal_5;
    reg [11:0]        column_5;
    reg [1:0]         plane_5;

    always @(posedge clock) begin
        correction_low    <= quotient * $signed({1'b0, reciprocal[8:0]});
        correction_high   <= quotient * $signed({1'b0, reciprocal[16:9]});

        estimate_5        <= estimate_4;
        centre_5          <= centre_4;
        row_or_diagonal_5 <= row_or_diagonal_4;
        column_5          <= column_4;
        plane_5           <= plane_4;
    end

    // ------------------------------------------------------------------------
    // Stage 6: green
    // ------------------------------------------------------------------------

    // The roundings of the correction and of G fold into one sum shifted by 20
    wire signed [35:0] green_sum = {{8{correction_low[27]}}, correction_low}
                                 + {correction_high, 9'd0}
                                 + {{2{estimate_5[17]}}, estimate_5, 16'd0}
                                 + 36'sd32768
                                 + (36'sd8 <<< 16);
    wire signed [15:0] green_raw = green_sum[35:20];

    reg [11:0]        green_6;
    reg [11:0]        centre_6;
    reg signed [12:0] row_or_diagonal_6;
    reg [11:0]        column_6;
    reg [1:0]         plane_6;

    always @(posedge clock) begin
        green_6           <= clamp(green_raw);

        centre_6          <= centre_5;
        row_or_diagonal_6 <= row_or_diagonal_5;
        column_6          <= column_5;
        plane_6           <= plane_5;
    end

    // ------------------------------------------------------------------------
    // Stage 7: red and blue
    // ------------------------------------------------------------------------

    wire [11:0] diagonal_value = clamp({4'b0000, green_6} + {{3{row_or_diagonal_6[12]}}, row_or_diagonal_6});

    always @(posedge clock) begin
        case (plane_6)
            2'd0:    pixel_data <= {centre_6, green_6, diagonal_value};
            2'd1:    pixel_data <= {row_or_diagonal_6[11:0], centre_6, column_6};
            2'd2:    pixel_data <= {column_6, centre_6, row_or_diagonal_6[11:0]};
            default: pixel_data <= {diagonal_value, green_6, centre_6};
        endcase
    end

    // ------------------------------------------------------------------------
    // Stream control
    // ------------------------------------------------------------------------

    reg [LD-1:0] valid_line;
    reg [LD-1:0] sof_line;
    reg [LD-1:0] eol_line;
    reg [LD-1:0] eof_line;

    always @(posedge clock) begin
        if (reset) begin
            valid_line <= {LD{1'b0}};
            sof_line   <= {LD{1'b0}};
            eol_line   <= {LD{1'b0}};
            eof_line   <= {LD{1'b0}};
        end else begin
            valid_line <= {valid_line[LD-2:0], window_valid};
            sof_line   <= {sof_line[LD-2:0], window_valid & window_first & window_row_first};
            eol_line   <= {eol_line[LD-2:0], window_valid & window_last};
            eof_line   <= {eof_line[LD-2:0], window_valid & window_last & window_row_last};
        end
    end

    assign pixel_valid = valid_line[LD-1];
    assign pixel_sof   = sof_line[LD-1];
    assign pixel_eol   = eol_line[LD-1];
    assign pixel_eof   = eof_line[LD-1];

endmodule
