// Wrapper of the 256x32 two-port SRAM macro (one read-write port, one read port).
module sram_256x32 (
  input  logic        clk,
  input  logic        clock_enable,      // enable of the clock that the users' registers take
  input  logic        test_mode,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [7:0]  port0_addr,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  input  logic        port1_enable,
  input  logic [7:0]  port1_addr,
  output logic [31:0] port1_rdata
);

  // PORT CLOCK GATES
  // The macro's clock power is the same whether a port is selected or not, so each port
  // is clocked only in the cycles that access it. The gates take the free clock with the
  // users' clock enable folded in, so that no gate stands behind another.
  logic port0_clk;
  logic port1_clk;

  clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (clock_enable && port0_enable),
    .test_enable (test_mode),
    .gated_clk   (port0_clk)
  );

  clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (clock_enable && port1_enable),
    .test_enable (test_mode),
    .gated_clk   (port1_clk)
  );

  // Read data is valid from after the falling edge until the next rising edge,
  // so every user registers it at the next rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (port0_mask),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_rdata),
    .clk1   (port1_clk),
    .csb1   (~port1_enable),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

endmodule
