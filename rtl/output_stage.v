// ----------------------------------------------------------------------------
// output_stage.v
// Isolation clamps, output registers and power sequencing
// ----------------------------------------------------------------------------

module output_stage (
    input  wire        clock,
    input  wire        reset,
    input  wire        pwr_iso_en,
    input  wire        pwr_pix_rst_n,
    input  wire        scan_en,

    input  wire        pixel_valid,
    input  wire        pixel_sof,
    input  wire        pixel_eol,
    input  wire [35:0] pixel_data,
    input  wire        pixel_busy,
    input  wire [5:0]  pixel_events,
    input  wire [16:0] pixel_scan_out,
    input  wire        scan_in,

    output reg         pix_out_valid,
    output reg         pix_out_sof,
    output reg         pix_out_eol,
    output reg  [35:0] pix_out_data,
    output reg         pwr_pix_busy,
    output wire [5:0]  events,
    output wire        busy,
    output reg         isolated,
    output reg         pixel_reset,
    output wire [16:0] scan_out_pixel,
    output wire        scan_out
);

    // Sequencer lengths
    localparam [2:0] RESET_CYCLES   = 3'd7;
    localparam [1:0] RELEASE_CYCLES = 2'd3;

    // ------------------------------------------------------------------------
    // Isolation clamps
    // ------------------------------------------------------------------------

    reg iso_hold;

    // The hold term is masked in shift mode, so that iso_hold shifting along
    // its own chain cannot close the clamps on the pixel scan outputs.
    wire clamp_open = ~(pwr_iso_en | (iso_hold & ~scan_en));

    wire        valid_clamped  = pixel_valid & clamp_open;
    wire        sof_clamped    = pixel_sof & clamp_open;
    wire        eol_clamped    = pixel_eol & clamp_open;
    wire [35:0] data_clamped   = pixel_data & {36{clamp_open}};
    wire        busy_clamped   = pixel_busy & clamp_open;

    assign events         = pixel_events & {6{clamp_open}};
    assign scan_out_pixel = pixel_scan_out & {17{clamp_open}};

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    always @(posedge clock) begin
        if (reset) begin
            pix_out_valid <= 1'b0;
            pix_out_sof   <= 1'b0;
            pix_out_eol   <= 1'b0;
            pwr_pix_busy  <= 1'b0;
        end else begin
            pix_out_valid <= valid_clamped;
            pix_out_sof   <= sof_clamped & valid_clamped;
            pix_out_eol   <= eol_clamped & valid_clamped;
            pwr_pix_busy  <= busy_clamped;
        end
    end

    // Data is forced to zero while valid is low, reset included
    wire data_open = valid_clamped & ~reset;

    always @(posedge clock) begin
        pix_out_data <= data_clamped & {36{data_open}};
    end

    assign busy = pwr_pix_busy;

    always @(posedge clock) begin
        isolated <= ~clamp_open;
    end

    // ------------------------------------------------------------------------
    // Power sequencing
    // ------------------------------------------------------------------------

    reg       power_reset_n;
    reg       reset_done;
    reg [2:0] reset_count;
    reg [1:0] release_count;

    always @(posedge clock) begin
        power_reset_n <= pwr_pix_rst_n;
    end

    // Once isolation is released with iso_hold still set, the sequencer
    // resets the pixel domain itself for eight cycles, then keeps the clamps
    // closed until the root has been low for four cycles, which is the reset
    // tree depth plus two. Raising pwr_iso_en again starts over.
    wire hold_active    = iso_hold & ~pwr_iso_en;
    wire sequence_reset = hold_active & ~reset_done;

    always @(posedge clock) begin
        if (reset || pwr_iso_en) begin
            iso_hold      <= 1'b1;
            reset_done    <= 1'b0;
            reset_count   <= 3'd0;
            release_count <= 2'd0;
        end else if (iso_hold) begin
            if (!reset_done) begin
                reset_count <= reset_count + 3'd1;
                if (reset_count == RESET_CYCLES)
                    reset_done <= 1'b1;
            end else if (pixel_reset) begin
                release_count <= 2'd0;
            end else if (release_count == RELEASE_CYCLES) begin
                iso_hold <= 1'b0;
            end else begin
                release_count <= release_count + 2'd1;
            end
        end
    end

    // Pixel reset root
    always @(posedge clock) begin
        pixel_reset <= reset | ~power_reset_n | sequence_reset;
    end

    // ------------------------------------------------------------------------
    // Scan feedthrough
    // ------------------------------------------------------------------------

    assign scan_out = scan_in;

endmodule
