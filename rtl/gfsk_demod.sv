// Multi-channel coherent GFSK trellis demodulator.
module gfsk_demod
  import gfsk_demod_pkg::*;
#(
  parameter int NUM_CHANNELS = 3
) (
  // CLOCKS AND RESETS
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             reg_clk_en,
  input  logic                             reg_rst_n,

  // SAMPLES
  input  logic [IQ_WIDTH*NUM_CHANNELS-1:0] iq_i,
  input  logic [IQ_WIDTH*NUM_CHANNELS-1:0] iq_q,
  input  logic [NUM_CHANNELS-1:0]          iq_valid,

  // BIT STREAMS
  output logic [NUM_CHANNELS-1:0]          bit_data,
  output logic [NUM_CHANNELS-1:0]          bit_valid,
  input  logic [NUM_CHANNELS-1:0]          bit_ready,
  output logic [NUM_CHANNELS-1:0]          bit_sync,
  output logic [3*NUM_CHANNELS-1:0]        bit_index,
  input  logic [NUM_CHANNELS-1:0]          bit_end,

  // AXI4-LITE
  input  logic                             axi_awvalid,
  output logic                             axi_awready,
  input  logic [AXI_ADDR_WIDTH-1:0]        axi_awaddr,
  input  logic                             axi_wvalid,
  output logic                             axi_wready,
  input  logic [AXI_DATA_WIDTH-1:0]        axi_wdata,
  input  logic [3:0]                       axi_wstrb,
  output logic                             axi_bvalid,
  input  logic                             axi_bready,
  output logic [1:0]                       axi_bresp,
  input  logic                             axi_arvalid,
  output logic                             axi_arready,
  input  logic [AXI_ADDR_WIDTH-1:0]        axi_araddr,
  output logic                             axi_rvalid,
  input  logic                             axi_rready,
  output logic [AXI_DATA_WIDTH-1:0]        axi_rdata,
  output logic [1:0]                       axi_rresp,

  // TEST
  input  logic                             test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                             scan_en,      // chains are stitched in layout
  input  logic [7:0]                       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                       scan_out
);

  localparam int NUM_BANKS = 2;

  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic reg_clk;
  logic core_rst_n;              // asynchronous assertion, synchronous release
  logic reg_reset_n;             // asynchronous assertion, synchronous release, AXI outputs only
  logic reg_sync_reset_n;        // synchronous assertion and release, every register-domain flop

  clock_gate u_reg_clock_gate (
    .clk         (clk),
    .enable      (reg_clk_en),
    .test_enable (test_mode),
    .gated_clk   (reg_clk)
  );

  reset_synchronizer u_core_reset_synchronizer (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_synchronizer u_reg_reset_synchronizer (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reg_reset_n)
  );

  sync_reset_synchronizer u_reg_sync_reset_synchronizer (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_sync_reset_n)
  );

  // REGISTER FILE
  logic                       core_ready;
  logic [NUM_CHANNELS-1:0]    ctrl_enable;
  logic                       active_page;
  logic [11:0]                max_bits;
  logic                       overflow_clear;
  logic                       request;
  logic                       request_write;
  logic                       request_commit;
  logic [COEF_ADDR_WIDTH-1:0] request_addr;
  logic [31:0]                request_data;
  logic [3:0]                 request_strobe;
  logic                       request_busy;
  logic                       request_done;
  logic                       request_error;
  logic [31:0]                request_rdata;
  logic [1:0]                 page_valid;
  logic [1:0]                 page_in_use;
  logic [NUM_CHANNELS-1:0]    channel_enable;
  logic [NUM_CHANNELS-1:0]    channel_latched_page;
  logic [NUM_CHANNELS-1:0]    channel_in_packet;
  logic [NUM_CHANNELS-1:0]    channel_overflow;
  logic [2*NUM_CHANNELS-1:0]  channel_state;
  logic [3*NUM_CHANNELS-1:0]  channel_set;

  // Core status as the register file sees it, one core cycle late
  logic [1:0]                 status_page_valid;
  logic [1:0]                 status_page_in_use;
  logic [NUM_CHANNELS-1:0]    status_overflow_flags;
  logic [NUM_CHANNELS-1:0]    status_running;
  logic [NUM_CHANNELS-1:0]    status_latched_page;
  logic [2*NUM_CHANNELS-1:0]  status_state;
  logic [3*NUM_CHANNELS-1:0]  status_set;

  register_file #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_register_file (
    .clk                  (reg_clk),
    .rst_n                (reg_reset_n),
    .sync_rst_n           (reg_sync_reset_n),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .ctrl_enable          (ctrl_enable),
    .active_page          (active_page),
    .max_bits             (max_bits),
    .overflow_clear       (overflow_clear),
    .core_ready           (core_ready),
    .request              (request),
    .request_write        (request_write),
    .request_commit       (request_commit),
    .request_addr         (request_addr),
    .request_data         (request_data),
    .request_strobe       (request_strobe),
    .request_busy         (request_busy),
    .request_done         (request_done),
    .request_error        (request_error),
    .request_rdata        (request_rdata),
    .page_valid           (status_page_valid),
    .page_in_use          (status_page_in_use),
    .overflow_flags       (status_overflow_flags),
    .channel_running      (status_running),
    .channel_latched_page (status_latched_page),
    .channel_state        (status_state),
    .channel_set          (status_set)
  );

  // CORE COPIES
  logic        core_active_page;
  logic [11:0] core_max_bits;

  core_registers #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_core_registers (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .ctrl_enable           (ctrl_enable),
    .active_page           (active_page),
    .max_bits              (max_bits),
    .overflow_clear        (overflow_clear),
    .overflow_clear_mask   (request_data[NUM_CHANNELS-1:0]),
    .page_valid            (page_valid),
    .page_in_use           (page_in_use),
    .channel_overflow      (channel_overflow),
    .channel_latched_page  (channel_latched_page),
    .channel_state         (channel_state),
    .channel_set           (channel_set),
    .channel_enable        (channel_enable),
    .core_active_page      (core_active_page),
    .core_max_bits         (core_max_bits),
    .core_ready            (core_ready),
    .status_page_valid     (status_page_valid),
    .status_page_in_use    (status_page_in_use),
    .status_overflow_flags (status_overflow_flags),
    .status_running        (status_running),
    .status_latched_page   (status_latched_page),
    .status_state          (status_state),
    .status_set            (status_set)
  );

  // COEFFICIENT LOADER
  logic [NUM_BANKS-1:0]       load_req;
  logic                       load_write;
  logic [COEF_ADDR_WIDTH-1:0] load_addr;
  logic [31:0]                load_wdata;
  logic [3:0]                 load_wmask;
  logic [NUM_BANKS-1:0]       load_ack;
  logic [31:0]                load_rdata [NUM_BANKS];

  coefficient_loader #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_coefficient_loader (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .request              (request),
    .request_write        (request_write),
    .request_commit       (request_commit),
    .request_addr         (request_addr),
    .request_data         (request_data),
    .request_strobe       (request_strobe),
    .request_busy         (request_busy),
    .request_done         (request_done),
    .request_error        (request_error),
    .request_rdata        (request_rdata),
    .active_page          (core_active_page),
    .channel_enable       (channel_enable),
    .channel_latched_page (channel_latched_page),
    .channel_in_packet    (channel_in_packet),
    .page_valid           (page_valid),
    .page_in_use          (page_in_use),
    .load_req             (load_req),
    .load_write           (load_write),
    .load_addr            (load_addr),
    .load_wdata           (load_wdata),
    .load_wmask           (load_wmask),
    .load_ack             (load_ack),
    .load_rdata           (load_rdata[0])
  );

  // COEFFICIENT BANKS
  // Channel 2b reads bank b through port 0 and channel 2b+1 through port 1
  logic                       coef_read_en   [NUM_BANKS*2];
  logic [COEF_ADDR_WIDTH-1:0] coef_read_addr [NUM_BANKS*2];
  logic [31:0]                coef_read_data [NUM_BANKS*2];

  for (genvar port = NUM_CHANNELS; port < NUM_BANKS * 2; port++) begin : g_no_channel
    assign coef_read_en[port] = 1'b0;
    assign coef_read_addr[port] = '0;
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : u_coefficient_bank
    coefficient_bank #(
      .PORT1_USED (2 * bank + 1 < NUM_CHANNELS)
    ) u_bank (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .port0_read_en   (coef_read_en[2*bank]),
      .port0_read_addr (coef_read_addr[2*bank]),
      .port0_read_data (coef_read_data[2*bank]),
      .port1_read_en   (coef_read_en[2*bank+1]),
      .port1_read_addr (coef_read_addr[2*bank+1]),
      .port1_read_data (coef_read_data[2*bank+1]),
      .load_req        (load_req[bank]),
      .load_write      (load_write),
      .load_addr       (load_addr),
      .load_wdata      (load_wdata),
      .load_wmask      (load_wmask),
      .load_ack        (load_ack[bank]),
      .load_rdata      (load_rdata[bank])
    );
  end

  // CHANNELS
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : u_channel
    demod_channel u_demod_channel (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .enable         (channel_enable[channel]),
      .active_page    (core_active_page),
      .max_bits       (core_max_bits),
      .iq_valid       (iq_valid[channel]),
      .iq_i           (iq_i[IQ_WIDTH*channel +: IQ_WIDTH]),
      .iq_q           (iq_q[IQ_WIDTH*channel +: IQ_WIDTH]),
      .bit_data       (bit_data[channel]),
      .bit_valid      (bit_valid[channel]),
      .bit_sync       (bit_sync[channel]),
      .bit_index      (bit_index[3*channel +: 3]),
      .bit_ready      (bit_ready[channel]),
      .bit_end        (bit_end[channel]),
      .coef_read_en   (coef_read_en[channel]),
      .coef_read_addr (coef_read_addr[channel]),
      .coef_read_data (coef_read_data[channel]),
      .state          (channel_state[2*channel +: 2]),
      .set_index      (channel_set[3*channel +: 3]),
      .latched_page   (channel_latched_page[channel]),
      .in_packet      (channel_in_packet[channel]),
      .overflow       (channel_overflow[channel])
    );
  end

endmodule
