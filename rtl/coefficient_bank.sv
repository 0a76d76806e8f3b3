// One coefficient SRAM with registered pins, shared by two channels and the loader.
module coefficient_bank
  import gfsk_demod_pkg::*;
#(
  parameter bit PORT1_USED = 1'b1                          // no channel on port 1: tie it off
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // CHANNEL PORTS
  input  logic                       port0_read_en,
  input  logic [COEF_ADDR_WIDTH-1:0] port0_read_addr,
  output logic [31:0]                port0_read_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       port1_read_en,        // unused when PORT1_USED is 0
  input  logic [COEF_ADDR_WIDTH-1:0] port1_read_addr,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                port1_read_data,

  // LOADER PORT
  input  logic                       load_req,             // held until load_ack
  input  logic                       load_write,
  input  logic [COEF_ADDR_WIDTH-1:0] load_addr,
  input  logic [31:0]                load_wdata,
  input  logic [3:0]                 load_wmask,
  output logic                       load_ack,             // write done or read data valid
  output logic [31:0]                load_rdata
);

  // MACRO PINS
  logic                       macro_enable0;
  logic                       macro_write0;
  logic [3:0]                 macro_mask0;
  logic [COEF_ADDR_WIDTH-1:0] macro_addr0;
  logic [31:0]                macro_wdata0;
  logic [31:0]                macro_rdata0;
  logic                       macro_enable1;
  logic [COEF_ADDR_WIDTH-1:0] macro_addr1;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]                macro_rdata1;
  // verilator lint_on UNUSEDSIGNAL

  // PORT 0 ARBITRATION
  // The channel has priority. A granted load blocks the next grant until its
  // acknowledge, which comes with the read data three cycles later.
  logic       load_grant;
  logic [2:0] load_stage;

  assign load_grant = load_req && !port0_read_en && load_stage == 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_stage <= 3'b000;
    end else begin
      load_stage <= {load_stage[1:0], load_grant};
    end
  end

  assign load_ack = load_stage[2];

  // PORT 0 PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable0 <= 1'b0;
      macro_write0 <= 1'b0;
    end else begin
      macro_enable0 <= port0_read_en || load_grant;
      macro_write0 <= load_grant && load_write;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr0 <= port0_read_en ? port0_read_addr : load_addr;
    macro_wdata0 <= load_wdata;
    macro_mask0 <= load_wmask;
  end

  // PORT 0 READ DATA
  // The macro drives its data from after the falling edge until the next rising edge
  always_ff @(posedge clk) begin
    port0_read_data <= macro_rdata0;
  end

  assign load_rdata = port0_read_data;

  // PORT 1
  if (PORT1_USED) begin : g_port1
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_enable1 <= 1'b0;
      end else begin
        macro_enable1 <= port1_read_en;
      end
    end

    always_ff @(posedge clk) begin
      macro_addr1 <= port1_read_addr;
      port1_read_data <= macro_rdata1;
    end
  end else begin : g_port1_unused
    assign macro_enable1 = 1'b0;
    assign macro_addr1 = '0;
    assign port1_read_data = '0;
  end

  // MACRO
  sram_512x32 #(
    .PORT1_USED (PORT1_USED)
  ) u_sram (
    .clk          (clk),
    .clock_enable (1'b1),
    .test_mode    (test_mode),
    .port0_enable (macro_enable0),
    .port0_write  (macro_write0),
    .port0_mask   (macro_mask0),
    .port0_addr   (macro_addr0),
    .port0_wdata  (macro_wdata0),
    .port0_rdata  (macro_rdata0),
    .port1_enable (macro_enable1),
    .port1_addr   (macro_addr1),
    .port1_rdata  (macro_rdata1)
  );

endmodule
