// ----------------------------------------------------------------------------
// pixel_domain.v
// Switched pixel pipeline with its reset tree and clock gates
// ----------------------------------------------------------------------------

module pixel_domain #(
    parameter TAPS        = 4,
    parameter CONFIG_BITS = 100 + 120 * TAPS
) (
    input  wire                   clk,
    input  wire                   scan_en,
    input  wire                   pixel_reset,

    input  wire                   pix_in_valid,
    input  wire                   pix_in_sof,
    input  wire                   pix_in_eol,
    input  wire [11:0]            pix_in_data,

    input  wire                   enable,
    input  wire [CONFIG_BITS-1:0] configuration,

    output wire                   pixel_valid,
    output wire                   pixel_sof,
    output wire                   pixel_eol,
    output wire [35:0]            pixel_data,
    output wire                   busy,
    output wire [5:0]             events,

    input  wire [16:0]            scan_in,
    output wire [16:0]            scan_out
);

    localparam ROWS         = 2 * TAPS + 3;
    localparam DRAIN_CYCLES = 6'd63;

    // ------------------------------------------------------------------------
    // Reset tree
    // ------------------------------------------------------------------------

    // One stage on the ungated clock below the root in the output stage,
    // so the units see the reset two cycles after the root.
    reg unit_reset;
    reg reset_trailing;

    always @(posedge clk) begin
        unit_reset     <= pixel_reset;
        reset_trailing <= unit_reset;
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire frame_start;
    wire frame_active;
    reg  busy_state;

    wire line_buffer_clock;
    wire vertical_clock;
    wire horizontal_clock;
    wire demosaic_clock;
    wire shadow_clock;

    // The units reset synchronously, so their clocks run while the root or
    // the tree stage is asserted and for the tree depth after the release.
    wire reset_window    = pixel_reset | unit_reset | reset_trailing;
    wire pipeline_enable = frame_start | frame_active | busy_state | reset_window;

    // The shadow also loads during reset, which leaves it holding the
    // committed set rather than unknown values until the first frame.
    wire shadow_load     = frame_start | unit_reset;

    clock_gate u_gate_line_buffer (
        .clock       (clk),
        .enable      (pipeline_enable),
        .test_enable (scan_en),
        .gated_clock (line_buffer_clock)
    );

    clock_gate u_gate_vertical (
        .clock       (clk),
        .enable      (pipeline_enable),
        .test_enable (scan_en),
        .gated_clock (vertical_clock)
    );

    clock_gate u_gate_horizontal (
        .clock       (clk),
        .enable      (pipeline_enable),
        .test_enable (scan_en),
        .gated_clock (horizontal_clock)
    );

    clock_gate u_gate_demosaic (
        .clock       (clk),
        .enable      (pipeline_enable),
        .test_enable (scan_en),
        .gated_clock (demosaic_clock)
    );

    clock_gate u_gate_shadow (
        .clock       (clk),
        .enable      (shadow_load),
        .test_enable (scan_en),
        .gated_clock (shadow_clock)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    wire [CONFIG_BITS-1:0] frame_configuration;

    configuration_shadow #(
        .CONFIG_BITS (CONFIG_BITS)
    ) u_shadow (
        .clock             (shadow_clock),
        .load              (shadow_load),
        .configuration_in  (configuration),
        .configuration_out (frame_configuration)
    );

    // Committed geometry for frame acceptance
    wire [12:0] committed_width  = configuration[12:0];
    wire [12:0] committed_height = configuration[25:13];

    // Shadow fields
    wire [12:0]        frame_width        = frame_configuration[12:0];
    wire [12:0]        frame_height       = frame_configuration[25:13];
    wire               cfa_x              = frame_configuration[26];
    wire               cfa_y              = frame_configuration[27];
    wire [3:0]         vertical_shift     = frame_configuration[31:28];
    wire [3:0]         horizontal_shift   = frame_configuration[35:32];
    wire [31:0]        vertical_offsets   = frame_configuration[67:36];
    wire [31:0]        horizontal_offsets = frame_configuration[99:68];
    wire [80*TAPS-1:0] vertical_kernels   = frame_configuration[100 +: 80*TAPS];
    wire [40*TAPS-1:0] horizontal_kernels = frame_configuration[100 + 80*TAPS +: 40*TAPS];

    // ------------------------------------------------------------------------
    // Line buffer
    // ------------------------------------------------------------------------

    wire             error_sof_early;
    wire             error_line_length;
    wire             error_line_period;
    wire             error_stray;
    wire             error_config;

    wire             column_valid;
    wire             column_first;
    wire             column_last;
    wire             column_odd;
    wire             column_row_odd;
    wire             column_row_first;
    wire             column_row_last;
    wire [ROWS*12-1:0] column_data;

    line_buffer_controller #(
        .TAPS (TAPS)
    ) u_line_buffer (
        .clock             (clk),
        .datapath_clock    (line_buffer_clock),
        .reset             (unit_reset),
        .pix_in_valid      (pix_in_valid),
        .pix_in_sof        (pix_in_sof),
        .pix_in_eol        (pix_in_eol),
        .pix_in_data       (pix_in_data),
        .enable            (enable),
        .committed_width   (committed_width),
        .committed_height  (committed_height),
        .frame_width       (frame_width),
        .frame_height      (frame_height),
        .cfa_x             (cfa_x),
        .cfa_y             (cfa_y),
        .frame_start       (frame_start),
        .frame_active      (frame_active),
        .error_sof_early   (error_sof_early),
        .error_line_length (error_line_length),
        .error_line_period (error_line_period),
        .error_stray       (error_stray),
        .error_config      (error_config),
        .column_valid      (column_valid),
        .column_first      (column_first),
        .column_last       (column_last),
        .column_odd        (column_odd),
        .column_row_odd    (column_row_odd),
        .column_row_first  (column_row_first),
        .column_row_last   (column_row_last),
        .column_data       (column_data)
    );

    // ------------------------------------------------------------------------
    // Vertical resampler
    // ------------------------------------------------------------------------

    wire        sample_valid;
    wire        sample_first;
    wire        sample_last;
    wire        sample_odd;
    wire        sample_row_odd;
    wire        sample_row_first;
    wire        sample_row_last;
    wire [59:0] sample_data;
    wire [59:0] sample_gradient;

    vertical_resampler #(
        .TAPS (TAPS)
    ) u_vertical (
        .clock            (vertical_clock),
        .reset            (unit_reset),
        .vertical_kernels (vertical_kernels),
        .vertical_offsets (vertical_offsets),
        .vertical_shift   (vertical_shift),
        .column_valid     (column_valid),
        .column_first     (column_first),
        .column_last      (column_last),
        .column_odd       (column_odd),
        .column_row_odd   (column_row_odd),
        .column_row_first (column_row_first),
        .column_row_last  (column_row_last),
        .column_data      (column_data),
        .sample_valid     (sample_valid),
        .sample_first     (sample_first),
        .sample_last      (sample_last),
        .sample_odd       (sample_odd),
        .sample_row_odd   (sample_row_odd),
        .sample_row_first (sample_row_first),
        .sample_row_last  (sample_row_last),
        .sample_data      (sample_data),
        .sample_gradient  (sample_gradient)
    );

    // ------------------------------------------------------------------------
    // Horizontal resampler
    // ------------------------------------------------------------------------

    wire         window_valid;
    wire         window_first;
    wire         window_last;
    wire         window_odd;
    wire         window_row_odd;
    wire         window_row_first;
    wire         window_row_last;
    wire [299:0] window_data;

    horizontal_resampler #(
        .TAPS (TAPS)
    ) u_horizontal (
        .clock              (horizontal_clock),
        .reset              (unit_reset),
        .horizontal_kernels (horizontal_kernels),
        .horizontal_offsets (horizontal_offsets),
        .horizontal_shift   (horizontal_shift),
        .sample_valid       (sample_valid),
        .sample_first       (sample_first),
        .sample_last        (sample_last),
        .sample_odd         (sample_odd),
        .sample_row_odd     (sample_row_odd),
        .sample_row_first   (sample_row_first),
        .sample_row_last    (sample_row_last),
        .sample_data        (sample_data),
        .sample_gradient    (sample_gradient),
        .window_valid       (window_valid),
        .window_first       (window_first),
        .window_last        (window_last),
        .window_odd         (window_odd),
        .window_row_odd     (window_row_odd),
        .window_row_first   (window_row_first),
        .window_row_last    (window_row_last),
        .window_data        (window_data)
    );

    // ------------------------------------------------------------------------
    // Demosaic
    // ------------------------------------------------------------------------

    wire pixel_eof;

    edge_demosaic u_demosaic (
        .clock            (demosaic_clock),
        .reset            (unit_reset),
        .window_valid     (window_valid),
        .window_first     (window_first),
        .window_last      (window_last),
        .window_odd       (window_odd),
        .window_row_odd   (window_row_odd),
        .window_row_first (window_row_first),
        .window_row_last  (window_row_last),
        .window_data      (window_data),
        .pixel_valid      (pixel_valid),
        .pixel_sof        (pixel_sof),
        .pixel_eol        (pixel_eol),
        .pixel_eof        (pixel_eof),
        .pixel_data       (pixel_data)
    );

    // ------------------------------------------------------------------------
    // Busy
    // ------------------------------------------------------------------------

    reg [5:0] drain_count;

    // An end of frame seen while a frame is active belongs to a dropped
    // earlier frame and is ignored. A frame that ends without one (a drop)
    // is timed out once the pipeline has drained.
    always @(posedge clk) begin
        if (unit_reset) begin
            busy_state  <= 1'b0;
            drain_count <= 6'd0;
        end else if (frame_start) begin
            busy_state  <= 1'b1;
            drain_count <= 6'd0;
        end else if (frame_active) begin
            drain_count <= 6'd0;
        end else if (pixel_eof || drain_count == DRAIN_CYCLES) begin
            busy_state  <= 1'b0;
        end else if (busy_state) begin
            drain_count <= drain_count + 6'd1;
        end
    end

    // The frame start is added to bring pwr_pix_busy up a cycle earlier
    assign busy = busy_state | frame_start;

    // ------------------------------------------------------------------------
    // Event stretch
    // ------------------------------------------------------------------------

    // Each event is held for two clk cycles, so that exactly one axi_clk
    // edge samples it in the register bank.
    wire [5:0] event_pulses = {frame_start, error_config, error_stray,
                               error_line_period, error_line_length, error_sof_early};
    reg  [5:0] event_delayed;

    always @(posedge clk) begin
        event_delayed <= event_pulses;
    end

    assign events = event_pulses | event_delayed;

    // ------------------------------------------------------------------------
    // Scan feedthrough
    // ------------------------------------------------------------------------

    assign scan_out = scan_in;

endmodule
