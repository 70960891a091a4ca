// ----------------------------------------------------------------------------
// register_bank.v
// AXI4-Lite slave, configuration and committed set
// ----------------------------------------------------------------------------

module register_bank #(
    parameter TAPS        = 4,
    parameter CONFIG_BITS = 100 + 120 * TAPS
) (
    input  wire                   clock,
    input  wire                   reset,

    input  wire                   axi_awvalid,
    output wire                   axi_awready,
    input  wire [11:0]            axi_awaddr,
    input  wire                   axi_wvalid,
    output wire                   axi_wready,
    input  wire [31:0]            axi_wdata,
    input  wire [3:0]             axi_wstrb,
    output reg                    axi_bvalid,
    input  wire                   axi_bready,
    output wire [1:0]             axi_bresp,
    input  wire                   axi_arvalid,
    output wire                   axi_arready,
    input  wire [11:0]            axi_araddr,
    output reg                    axi_rvalid,
    input  wire                   axi_rready,
    output reg  [31:0]            axi_rdata,
    output wire [1:0]             axi_rresp,

    input  wire                   event_sof_early,
    input  wire                   event_line_length,
    input  wire                   event_line_period,
    input  wire                   event_stray,
    input  wire                   event_config,
    input  wire                   event_frame_start,
    input  wire                   busy,
    input  wire                   isolated,

    output reg                    enable,
    output reg  [CONFIG_BITS-1:0] configuration,

    input  wire [2:0]             scan_in,
    output wire [2:0]             scan_out
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    // Word addresses, byte address divided by four
    localparam [9:0] WORD_CONTROL   = 10'h000;
    localparam [9:0] WORD_COMMIT    = 10'h001;
    localparam [9:0] WORD_STATUS    = 10'h002;
    localparam [9:0] WORD_GEOMETRY  = 10'h003;
    localparam [9:0] WORD_CFA       = 10'h004;
    localparam [9:0] WORD_STEER     = 10'h005;
    localparam [9:0] WORD_INFO      = 10'h006;
    localparam [9:0] WORD_OFFSET    = 10'h008;
    localparam [9:0] WORD_VKERNEL   = 10'h040;
    localparam [9:0] WORD_HKERNEL   = 10'h080;

    localparam       VKERNEL_COUNT  = 8 * TAPS;
    localparam       HKERNEL_COUNT  = 4 * TAPS;
    localparam [9:0] KERNEL_DEFAULT = 10'd256;

    localparam [12:0] WIDTH_DEFAULT  = 13'd3840;
    localparam [12:0] HEIGHT_DEFAULT = 13'd2160;
    localparam [3:0]  SHIFT_DEFAULT  = 4'd4;

    localparam [3:0]  INFO_TAPS      = TAPS;
    localparam [3:0]  INFO_MEMORIES  = 2 * TAPS + 2;
    localparam [15:0] INFO_VERSION   = 16'h0001;
    localparam [31:0] INFO_VALUE     = {INFO_VERSION, 4'd0, INFO_MEMORIES, 4'd0, INFO_TAPS};

    localparam [1:0]  RESPONSE_OKAY  = 2'b00;

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------

    // Addresses, data and strobes are taken every cycle. AXI holds them
    // stable while the valids are high, so the copy taken at the edge that
    // raises a ready is the one used at the handshake, and no decode runs
    // from the input pins.
    reg  [9:0]  write_address;
    reg  [28:0] write_data;
    reg  [3:0]  write_strobe;
    reg  [9:0]  read_address;

    always @(posedge clock) begin
        write_address <= axi_awaddr[11:2];
        write_data    <= axi_wdata[28:0];
        write_strobe  <= axi_wstrb;
        read_address  <= axi_araddr[11:2];
    end

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------

    reg         write_ready;

    always @(posedge clock) begin
        if (reset)
            write_ready <= 1'b0;
        else if (write_ready)
            write_ready <= 1'b0;
        else if (axi_awvalid && axi_wvalid && !axi_bvalid)
            write_ready <= 1'b1;
    end

    always @(posedge clock) begin
        if (reset)
            axi_bvalid <= 1'b0;
        else if (write_ready)
            axi_bvalid <= 1'b1;
        else if (axi_bready)
            axi_bvalid <= 1'b0;
    end

    assign axi_awready = write_ready;
    assign axi_wready  = write_ready;
    assign axi_bresp   = RESPONSE_OKAY;

    // Handshake strobes
    wire write_word_0 = write_ready & write_strobe[0];
    wire write_word_1 = write_ready & write_strobe[1];
    wire write_word_2 = write_ready & write_strobe[2];
    wire write_word_3 = write_ready & write_strobe[3];

    // ------------------------------------------------------------------------
    // Control and status
    // ------------------------------------------------------------------------

    reg        pending;
    reg        commit_delayed;
    reg  [4:0] status;

    wire commit_write = write_word_0 & (write_address == WORD_COMMIT) & write_data[0];
    wire status_write = write_word_0 & (write_address == WORD_STATUS);

    wire [4:0] status_events = {event_config, event_stray, event_line_period,
                                event_line_length, event_sof_early};
    wire [4:0] status_clear  = status_write ? write_data[4:0] : 5'd0;

    always @(posedge clock) begin
        if (reset)
            enable <= 1'b0;
        else if (write_word_0 && write_address == WORD_CONTROL)
            enable <= write_data[0];
    end

    always @(posedge clock) begin
        if (reset)
            commit_delayed <= 1'b0;
        else
            commit_delayed <= commit_write;
    end

    // A frame start seen in the cycle of a COMMIT write or in the next one
    // belongs to a pix_in_sof at or before the commit, so that frame keeps the
    // previous set and PENDING stays set for the following frame.
    always @(posedge clock) begin
        if (reset)
            pending <= 1'b0;
        else if (commit_write)
            pending <= 1'b1;
        else if (event_frame_start && !commit_delayed)
            pending <= 1'b0;
    end

    // Sticky errors, an event wins over a clear at the same edge
    always @(posedge clock) begin
        if (reset)
            status <= 5'd0;
        else
            status <= (status & ~status_clear) | status_events;
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    reg  [12:0]           frame_width;
    reg  [12:0]           frame_height;
    reg                   cfa_x;
    reg                   cfa_y;
    reg  [3:0]            vertical_shift;
    reg  [3:0]            horizontal_shift;
    reg  [31:0]           vertical_offsets;
    reg  [31:0]           horizontal_offsets;
    wire [80*TAPS-1:0]    vertical_kernels;
    wire [40*TAPS-1:0]    horizontal_kernels;
    wire [80*TAPS-1:0]    vertical_kernels_default;
    wire [40*TAPS-1:0]    horizontal_kernels_default;
    wire [80*TAPS-1:0]    vertical_reads;
    wire [40*TAPS-1:0]    horizontal_reads;

    always @(posedge clock) begin
        if (reset) begin
            frame_width  <= WIDTH_DEFAULT;
            frame_height <= HEIGHT_DEFAULT;
        end else if (write_address == WORD_GEOMETRY) begin
            if (write_word_0)
                frame_width[7:0]   <= write_data[7:0];
            if (write_word_1)
                frame_width[12:8]  <= write_data[12:8];
            if (write_word_2)
                frame_height[7:0]  <= write_data[23:16];
            if (write_word_3)
                frame_height[12:8] <= write_data[28:24];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            cfa_x <= 1'b0;
            cfa_y <= 1'b0;
        end else if (write_word_0 && write_address == WORD_CFA) begin
            cfa_x <= write_data[0];
            cfa_y <= write_data[1];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            vertical_shift   <= SHIFT_DEFAULT;
            horizontal_shift <= SHIFT_DEFAULT;
        end else if (write_address == WORD_STEER) begin
            if (write_word_0)
                vertical_shift   <= write_data[3:0];
            if (write_word_1)
                horizontal_shift <= write_data[11:8];
        end
    end

    // Plane offsets
    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : offset
            always @(posedge clock) begin
                if (reset) begin
                    vertical_offsets[plane*8 +: 8]   <= 8'd0;
                    horizontal_offsets[plane*8 +: 8] <= 8'd0;
                end else if (write_address == WORD_OFFSET + plane) begin
                    if (write_word_0)
                        vertical_offsets[plane*8 +: 8]   <= write_data[7:0];
                    if (write_word_1)
                        horizontal_offsets[plane*8 +: 8] <= write_data[15:8];
                end
            end
        end
    endgenerate

    // Vertical kernels
    // Index n = (p*2 + s)*TAPS + i is both the bus position and, split into
    // group n/TAPS and tap n%TAPS, the address 0x100 + 0x20*group + 4*i.
    // The unit tap sits on S(0), which is tap TAPS/2 of an upward support
    // and tap TAPS/2-1 of a downward one.
    genvar index;
    generate
        for (index = 0; index < VKERNEL_COUNT; index = index + 1) begin : vertical_kernel
            localparam       GROUP  = index / TAPS;
            localparam       TAP    = index % TAPS;
            localparam       CENTER = (GROUP % 2 == 0) ? TAPS / 2 : TAPS / 2 - 1;
            localparam [9:0] WORD   = WORD_VKERNEL + 8 * GROUP + TAP;

            reg [9:0] coefficient;

            assign vertical_kernels_default[index*10 +: 10] = (TAP == CENTER) ? KERNEL_DEFAULT : 10'd0;
            assign vertical_kernels[index*10 +: 10]         = coefficient;
            assign vertical_reads[index*10 +: 10]           = (read_address == WORD) ? coefficient : 10'd0;

            always @(posedge clock) begin
                if (reset) begin
                    coefficient <= vertical_kernels_default[index*10 +: 10];
                end else if (write_address == WORD) begin
                    if (write_word_0)
                        coefficient[7:0] <= write_data[7:0];
                    if (write_word_1)
                        coefficient[9:8] <= write_data[9:8];
                end
            end
        end
    endgenerate

    // Horizontal kernels
    generate
        for (index = 0; index < HKERNEL_COUNT; index = index + 1) begin : horizontal_kernel
            localparam       GROUP  = index / TAPS;
            localparam       TAP    = index % TAPS;
            localparam       CENTER = TAPS / 2 - 1;
            localparam [9:0] WORD   = WORD_HKERNEL + 8 * GROUP + TAP;

            reg [9:0] coefficient;

            assign horizontal_kernels_default[index*10 +: 10] = (TAP == CENTER) ? KERNEL_DEFAULT : 10'd0;
            assign horizontal_kernels[index*10 +: 10]         = coefficient;
            assign horizontal_reads[index*10 +: 10]           = (read_address == WORD) ? coefficient : 10'd0;

            always @(posedge clock) begin
                if (reset) begin
                    coefficient <= horizontal_kernels_default[index*10 +: 10];
                end else if (write_address == WORD) begin
                    if (write_word_0)
                        coefficient[7:0] <= write_data[7:0];
                    if (write_word_1)
                        coefficient[9:8] <= write_data[9:8];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Committed set
    // ------------------------------------------------------------------------

    wire [CONFIG_BITS-1:0] working = {horizontal_kernels, vertical_kernels,
                                      horizontal_offsets, vertical_offsets,
                                      horizontal_shift, vertical_shift,
                                      cfa_y, cfa_x, frame_height, frame_width};

    wire [CONFIG_BITS-1:0] working_default = {horizontal_kernels_default, vertical_kernels_default,
                                              32'd0, 32'd0, SHIFT_DEFAULT, SHIFT_DEFAULT,
                                              1'b0, 1'b0, HEIGHT_DEFAULT, WIDTH_DEFAULT};

    // The copy is taken one cycle after the COMMIT write. The pixel domain
    // reads the committed set in the clk cycle after the edge that samples
    // pix_in_sof, so a commit at that edge or at the clk edge before it goes
    // to the next frame, which is exactly where PENDING ignores the frame
    // start. No register is written in between, because the next write waits
    // for the response to this one.
    always @(posedge clock) begin
        if (reset)
            configuration <= working_default;
        else if (commit_delayed)
            configuration <= working;
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    reg         read_ready;
    reg  [31:0] read_value;
    reg  [9:0]  kernel_read;
    integer     term;

    wire [1:0]  read_plane  = read_address[1:0];

    always @(posedge clock) begin
        if (reset)
            read_ready <= 1'b0;
        else if (read_ready)
            read_ready <= 1'b0;
        else if (axi_arvalid && !axi_rvalid)
            read_ready <= 1'b1;
    end

    always @(posedge clock) begin
        if (reset)
            axi_rvalid <= 1'b0;
        else if (read_ready)
            axi_rvalid <= 1'b1;
        else if (axi_rready)
            axi_rvalid <= 1'b0;
    end

    // Read multiplexer
    always @(*) begin
        read_value = 32'd0;
        case (read_address)
            WORD_CONTROL: begin
                read_value[0] = enable;
            end
            WORD_COMMIT: begin
                read_value[0] = pending;
            end
            WORD_STATUS: begin
                read_value[4:0] = status;
                read_value[8]   = busy;
                read_value[9]   = isolated;
            end
            WORD_GEOMETRY: begin
                read_value[12:0]  = frame_width;
                read_value[28:16] = frame_height;
            end
            WORD_CFA: begin
                read_value[0] = cfa_x;
                read_value[1] = cfa_y;
            end
            WORD_STEER: begin
                read_value[3:0]  = vertical_shift;
                read_value[11:8] = horizontal_shift;
            end
            WORD_INFO: begin
                read_value = INFO_VALUE;
            end
            WORD_OFFSET,
            WORD_OFFSET + 10'd1,
            WORD_OFFSET + 10'd2,
            WORD_OFFSET + 10'd3: begin
                read_value[7:0]  = vertical_offsets[read_plane*8 +: 8];
                read_value[15:8] = horizontal_offsets[read_plane*8 +: 8];
            end
            default: begin
                read_value[9:0] = kernel_read;
            end
        endcase
    end

    // Kernel reads, each coefficient gated by its own address
    always @(*) begin
        kernel_read = 10'd0;
        for (term = 0; term < VKERNEL_COUNT; term = term + 1)
            kernel_read = kernel_read | vertical_reads[term*10 +: 10];
        for (term = 0; term < HKERNEL_COUNT; term = term + 1)
            kernel_read = kernel_read | horizontal_reads[term*10 +: 10];
    end

    // The value is taken at the handshake edge, before any write at that edge
    always @(posedge clock) begin
        if (read_ready)
            axi_rdata <= read_value;
    end

    assign axi_arready = read_ready;
    assign axi_rresp   = RESPONSE_OKAY;

    // ------------------------------------------------------------------------
    // Scan feedthrough
    // ------------------------------------------------------------------------

    assign scan_out = scan_in;

endmodule
