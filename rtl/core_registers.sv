// Core-domain copies of the control registers, the overflow flags, and the core status that the register file reads.
module core_registers #(
  parameter int NUM_CHANNELS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // FROM THE REGISTER FILE
  input  logic [NUM_CHANNELS-1:0]   ctrl_enable,
  input  logic                      active_page,
  input  logic [11:0]               max_bits,
  input  logic                      overflow_clear,
  input  logic [NUM_CHANNELS-1:0]   overflow_clear_mask,

  // CORE STATE
  input  logic [1:0]                page_valid,
  input  logic [1:0]                page_in_use,
  input  logic [NUM_CHANNELS-1:0]   channel_overflow,      // one-cycle pulses
  input  logic [NUM_CHANNELS-1:0]   channel_latched_page,
  input  logic [2*NUM_CHANNELS-1:0] channel_state,
  input  logic [3*NUM_CHANNELS-1:0] channel_set,
  output logic [NUM_CHANNELS-1:0]   channel_enable,
  output logic                      core_active_page,
  output logic [11:0]               core_max_bits,

  // TO THE REGISTER FILE
  output logic                      core_ready,
  output logic [1:0]                status_page_valid,
  output logic [1:0]                status_page_in_use,
  output logic [NUM_CHANNELS-1:0]   status_overflow_flags,
  output logic [NUM_CHANNELS-1:0]   status_running,
  output logic [NUM_CHANNELS-1:0]   status_latched_page,
  output logic [2*NUM_CHANNELS-1:0] status_state,
  output logic [3*NUM_CHANNELS-1:0] status_set
);

  logic [NUM_CHANNELS-1:0] core_ctrl_enable;
  logic [NUM_CHANNELS-1:0] overflow_flags;
  logic                    overflow_clear_seen;
  logic                    overflow_clear_start;

  // REGISTER FILE VIEW
  // No asynchronous reset: the register file samples these flops, so they must change only
  // on clock edges. They follow the core one cycle late, and core_ready takes the reset one
  // cycle after the units do.
  always_ff @(posedge clk) begin
    core_ready <= rst_n;
    status_page_valid <= page_valid;
    status_page_in_use <= page_in_use;
    status_overflow_flags <= overflow_flags;
    status_running <= channel_enable;
    status_latched_page <= channel_latched_page;
    status_state <= channel_state;
    status_set <= channel_set;
  end

  // CONTROL COPIES
  // The copies follow the registers on every cycle, so they reload by themselves when either reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ctrl_enable <= '0;
      core_active_page <= 1'b0;
      core_max_bits <= '0;
    end else begin
      core_ctrl_enable <= ctrl_enable;
      core_active_page <= active_page;
      core_max_bits <= max_bits;
    end
  end

  assign channel_enable = core_ctrl_enable & {NUM_CHANNELS{page_valid[core_active_page]}};

  // OVERFLOW FLAGS
  // The clear strobe lasts a register cycle, two or more core cycles, so only its
  // first cycle clears. A new overflow in that cycle wins over the clear.
  assign overflow_clear_start = overflow_clear && !overflow_clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_clear_seen <= 1'b0;
      overflow_flags <= '0;
    end else begin
      overflow_clear_seen <= overflow_clear;
      if (overflow_clear_start) begin
        overflow_flags <= (overflow_flags & ~overflow_clear_mask) | channel_overflow;
      end else begin
        overflow_flags <= overflow_flags | channel_overflow;
      end
    end
  end

endmodule
