// Four-channel GFSK trellis demodulator, the derivative built from the three-channel block.
module gfsk_demod_4ch
  import gfsk_demod_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reg_clk_en,
  input  logic                      reg_rst_n,

  // SAMPLES
  input  logic [IQ_WIDTH*4-1:0]     iq_i,
  input  logic [IQ_WIDTH*4-1:0]     iq_q,
  input  logic [3:0]                iq_valid,

  // BIT STREAMS
  output logic [3:0]                bit_data,
  output logic [3:0]                bit_valid,
  input  logic [3:0]                bit_ready,
  output logic [3:0]                bit_sync,
  output logic [11:0]               bit_index,
  input  logic [3:0]                bit_end,

  // AXI4-LITE
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [AXI_ADDR_WIDTH-1:0] axi_awaddr,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [AXI_DATA_WIDTH-1:0] axi_wdata,
  input  logic [3:0]                axi_wstrb,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [AXI_ADDR_WIDTH-1:0] axi_araddr,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [AXI_DATA_WIDTH-1:0] axi_rdata,
  output logic [1:0]                axi_rresp,

  // TEST
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out
);

  gfsk_demod #(
    .NUM_CHANNELS (4)
  ) u_demod (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk_en  (reg_clk_en),
    .reg_rst_n   (reg_rst_n),
    .iq_i        (iq_i),
    .iq_q        (iq_q),
    .iq_valid    (iq_valid),
    .bit_data    (bit_data),
    .bit_valid   (bit_valid),
    .bit_ready   (bit_ready),
    .bit_sync    (bit_sync),
    .bit_index   (bit_index),
    .bit_end     (bit_end),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
