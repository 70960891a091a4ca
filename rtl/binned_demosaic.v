// ----------------------------------------------------------------------------
// binned_demosaic.v
// Top level of the binned demosaic block
// ----------------------------------------------------------------------------

module binned_demosaic (
    input  wire        clk,
    input  wire        axi_clk,
    input  wire        rst_n,
    input  wire        axi_rst_n,

    input  wire        pix_in_valid,
    input  wire        pix_in_sof,
    input  wire        pix_in_eol,
    input  wire [11:0] pix_in_data,

    output wire        pix_out_valid,
    output wire        pix_out_sof,
    output wire        pix_out_eol,
    output wire [35:0] pix_out_data,

    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [11:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [11:0] axi_araddr,
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,

    input  wire        pwr_iso_en,
    input  wire        pwr_pix_rst_n,
    output wire        pwr_pix_busy,

    input  wire        scan_en,
    input  wire [20:0] scan_in,
    output wire [20:0] scan_out
);

    localparam TAPS        = 4;
    localparam CONFIG_BITS = 100 + 120 * TAPS;

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    wire core_reset;
    wire axi_reset;

    reset_synchronizer u_reset_core (
        .clock      (clk),
        .reset_n_in (rst_n),
        .reset      (core_reset)
    );

    reset_synchronizer u_reset_axi (
        .clock      (axi_clk),
        .reset_n_in (axi_rst_n),
        .reset      (axi_reset)
    );

    // ------------------------------------------------------------------------
    // Pixel domain
    // ------------------------------------------------------------------------

    wire                   pixel_reset;
    wire                   enable;
    wire [CONFIG_BITS-1:0] configuration;

    wire                   pixel_valid;
    wire                   pixel_sof;
    wire                   pixel_eol;
    wire [35:0]            pixel_data;
    wire                   pixel_busy;
    wire [5:0]             pixel_events;
    wire [16:0]            pixel_scan_out;

    pixel_domain #(
        .TAPS        (TAPS),
        .CONFIG_BITS (CONFIG_BITS)
    ) u_pixel (
        .clk           (clk),
        .scan_en       (scan_en),
        .pixel_reset   (pixel_reset),
        .pix_in_valid  (pix_in_valid),
        .pix_in_sof    (pix_in_sof),
        .pix_in_eol    (pix_in_eol),
        .pix_in_data   (pix_in_data),
        .enable        (enable),
        .configuration (configuration),
        .pixel_valid   (pixel_valid),
        .pixel_sof     (pixel_sof),
        .pixel_eol     (pixel_eol),
        .pixel_data    (pixel_data),
        .busy          (pixel_busy),
        .events        (pixel_events),
        .scan_in       (scan_in[16:0]),
        .scan_out      (pixel_scan_out)
    );

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    wire [5:0] events;
    wire       busy;
    wire       isolated;

    output_stage u_output (
        .clock          (clk),
        .reset          (core_reset),
        .pwr_iso_en     (pwr_iso_en),
        .pwr_pix_rst_n  (pwr_pix_rst_n),
        .scan_en        (scan_en),
        .pixel_valid    (pixel_valid),
        .pixel_sof      (pixel_sof),
        .pixel_eol      (pixel_eol),
        .pixel_data     (pixel_data),
        .pixel_busy     (pixel_busy),
        .pixel_events   (pixel_events),
        .pixel_scan_out (pixel_scan_out),
        .scan_in        (scan_in[20]),
        .pix_out_valid  (pix_out_valid),
        .pix_out_sof    (pix_out_sof),
        .pix_out_eol    (pix_out_eol),
        .pix_out_data   (pix_out_data),
        .pwr_pix_busy   (pwr_pix_busy),
        .events         (events),
        .busy           (busy),
        .isolated       (isolated),
        .pixel_reset    (pixel_reset),
        .scan_out_pixel (scan_out[16:0]),
        .scan_out       (scan_out[20])
    );

    // ------------------------------------------------------------------------
    // Register bank
    // ------------------------------------------------------------------------

    register_bank #(
        .TAPS        (TAPS),
        .CONFIG_BITS (CONFIG_BITS)
    ) u_registers (
        .clock             (axi_clk),
        .reset             (axi_reset),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .event_sof_early   (events[0]),
        .event_line_length (events[1]),
        .event_line_period (events[2]),
        .event_stray       (events[3]),
        .event_config      (events[4]),
        .event_frame_start (events[5]),
        .busy              (busy),
        .isolated          (isolated),
        .enable            (enable),
        .configuration     (configuration),
        .scan_in           (scan_in[19:17]),
        .scan_out          (scan_out[19:17])
    );

endmodule
