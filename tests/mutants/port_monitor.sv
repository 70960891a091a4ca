// ----------------------------------------------------------------------------
// port_monitor.sv
// Running hash of every output port of the block
// ----------------------------------------------------------------------------

module port_monitor (
  input wire        clk,
  input wire        pix_out_valid,
  input wire        pix_out_sof,
  input wire        pix_out_eol,
  input wire [35:0] pix_out_data,
  input wire        axi_awready,
  input wire        axi_wready,
  input wire        axi_bvalid,
  input wire [1:0]  axi_bresp,
  input wire        axi_arready,
  input wire        axi_rvalid,
  input wire [31:0] axi_rdata,
  input wire [1:0]  axi_rresp,
  input wire        pwr_pix_busy,
  input wire [23:0] scan_out
);

  localparam int          INTERVAL = 1024;
  localparam longint      PRIME    = 64'h0000_0100_0000_01b3;
  localparam int          WIDTH    = 105;

  logic [WIDTH-1:0] ports;
  bit   [WIDTH-1:0] value;
  bit   [WIDTH-1:0] known;
  bit   [223:0]     words;
  longint unsigned  hash  = 64'hcbf2_9ce4_8422_2325;
  longint unsigned  edges = 0;

  // Sampled at the rising edge, before any register of the block changes.
  // A bit that is x or z is 0 in value and 0 in known.
  always @(posedge clk) begin
    ports = {pix_out_valid, pix_out_sof, pix_out_eol, pix_out_data,
             axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp,
             pwr_pix_busy, scan_out};
    value = ports;
    known = ports | ~ports;
    words = {7'd0, known, 7'd0, value};
    for (int word = 0; word < 7; word++)
      hash = (hash ^ longint'(words[word*32 +: 32])) * PRIME;
    edges++;
    if (edges % INTERVAL == 0)
      $display("PORTS %0d %016h", edges, hash);
  end

  final
    $display("PORTS end %0d %016h", edges, hash);

endmodule

bind binned_demosaic port_monitor u_port_monitor (.*);
