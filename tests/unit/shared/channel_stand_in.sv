// Channel with the ports of demod_channel whose status and coefficient reads the unit bench sets.
module demod_channel
  import gfsk_demod_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       enable,
  input  logic                       active_page,
  input  logic [11:0]                max_bits,
  input  logic                       iq_valid,
  input  logic [IQ_WIDTH-1:0]        iq_i,
  input  logic [IQ_WIDTH-1:0]        iq_q,
  output logic                       bit_data,
  output logic                       bit_valid,
  output logic                       bit_sync,
  output logic [2:0]                 bit_index,
  input  logic                       bit_ready,
  input  logic                       bit_end,
  output logic                       coef_read_en,
  output logic [COEF_ADDR_WIDTH-1:0] coef_read_addr,
  input  logic [31:0]                coef_read_data,
  output logic [1:0]                 state,
  output logic [2:0]                 set_index,
  output logic                       latched_page,
  output logic                       in_packet,
  output logic                       overflow
);

  // SET BY THE BENCH
  int                         read_mode = 0;               // 0 none, 1 every cycle, 2 32 of 40 cycles, 3 read_base only
  logic [COEF_ADDR_WIDTH-1:0] read_base = '0;
  logic [1:0]                 state_value = 2'd0;
  logic [2:0]                 set_value = 3'd0;
  logic                       page_value = 1'b0;
  logic                       in_packet_value = 1'b0;
  logic                       overflow_pulse = 1'b0;

  // SEEN BY THE BENCH
  logic [COEF_ADDR_WIDTH-1:0] read_pipe [3];
  logic [2:0]                 read_valid_pipe;
  logic [COEF_ADDR_WIDTH-1:0] last_read_addr;
  logic [31:0]                last_read_data;
  int                         reads_done = 0;
  int                         symbol_cycle = 0;

  assign bit_data = 1'b0;
  assign bit_valid = 1'b0;
  assign bit_sync = 1'b0;
  assign bit_index = 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_en <= 1'b0;
      coef_read_addr <= '0;
      state <= 2'd0;
      set_index <= 3'd0;
      latched_page <= 1'b0;
      in_packet <= 1'b0;
      overflow <= 1'b0;
      read_valid_pipe <= 3'b000;
      symbol_cycle <= 0;
    end else begin
      state <= state_value;
      set_index <= set_value;
      latched_page <= page_value;
      in_packet <= in_packet_value;
      overflow <= overflow_pulse;
      symbol_cycle <= symbol_cycle == 39 ? 0 : symbol_cycle + 1;
      coef_read_en <= read_mode == 1 || read_mode == 3 || (read_mode == 2 && symbol_cycle < 32);
      coef_read_addr <= read_mode == 3 ? read_base : read_base + COEF_ADDR_WIDTH'(symbol_cycle % 32);

      // Read data comes three cycles after the registered enable
      read_valid_pipe <= {read_valid_pipe[1:0], coef_read_en};
      read_pipe[0] <= coef_read_addr;
      read_pipe[1] <= read_pipe[0];
      read_pipe[2] <= read_pipe[1];
      if (read_valid_pipe[2]) begin
        last_read_addr <= read_pipe[2];
        last_read_data <= coef_read_data;
        reads_done <= reads_done + 1;
      end
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{test_mode, enable, active_page, max_bits, iq_valid, iq_i, iq_q, bit_ready, bit_end};
  // verilator lint_on UNUSEDSIGNAL

endmodule
