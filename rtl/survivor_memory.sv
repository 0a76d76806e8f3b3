// Survivor memory: stores the trellis decisions, traces back from the best state and queues the decided bits.
module survivor_memory
  import gfsk_demod_pkg::*;
(
  input  logic        clk,                 // gated core clock: decision store and traceback
  input  logic        free_clk,            // free-running core clock: FIFO and output
  input  logic        clock_enable,        // enable of the gate in front of clk
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        start,
  input  logic [2:0]  set_index,
  input  logic        decision_valid,
  input  logic [15:0] decisions,
  input  logic [3:0]  best_state,
  input  logic        drop,
  input  logic [11:0] max_bits,
  output logic        packet_done,
  output logic        overflow,
  output logic        bit_data,
  output logic        bit_valid,
  output logic        bit_sync,
  output logic [2:0]  bit_index,
  input  logic        bit_ready,
  input  logic        bit_end,
  output logic        end_request
);

  localparam int TRACE_WORDS = (TRACEBACK_DEPTH + TRACEBACK_BLOCK) / 2;
  localparam int GROUP_WORDS = TRACEBACK_BLOCK / 2;

  // DECISION WRITES
  // Step i goes to half i[0] of word i[8:1], through the byte mask.
  logic [8:0]                     step;
  logic                           primed;
  logic                           write_enable;
  logic [SURVIVOR_ADDR_WIDTH-1:0] write_addr;
  logic [3:0]                     write_mask;
  logic [15:0]                    write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= '0;
      primed       <= 1'b0;
      write_enable <= 1'b0;
    end else if (clear || start) begin
      step         <= '0;
      primed       <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= decision_valid;
      if (decision_valid) begin
        step <= step + 9'd1;
        if (step == 9'(TRACEBACK_DEPTH + TRACEBACK_BLOCK - 2)) begin
          primed <= 1'b1;
        end
      end
    end
  end

  // One step a symbol, so the write registers and the traceback's start state are clocked
  // only in the cycle that takes the decisions.
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (free_clk),
    .enable      (clock_enable && decision_valid),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    write_addr <= step[8:1];
    write_mask <= step[0] ? 4'b1100 : 4'b0011;
    write_data <= decisions;
  end

  // TRACEBACK REQUEST
  // The first read of a traceback is the word written by the same step, so
  // it is issued one cycle after the write reaches the macro's pins.
  logic       trace_request;
  logic [3:0] trace_start_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_request <= 1'b0;
    end else if (clear || start) begin
      trace_request <= 1'b0;
    end else begin
      trace_request <= decision_valid && step[3:0] == 4'd15 && primed;
    end
  end

  always_ff @(posedge step_clk) begin
    trace_start_state <= best_state;
  end

  // TRACEBACK READS
  // The words are read newest first at one a cycle. The address never depends
  // on the read data, so nothing crosses the macro inside a loop.
  logic                           read_enable;
  logic [SURVIVOR_ADDR_WIDTH-1:0] read_addr;
  logic [4:0]                     reads_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_addr   <= '0;
      reads_left  <= '0;
    end else if (clear || start) begin
      read_enable <= 1'b0;
      reads_left  <= '0;
    end else if (trace_request) begin
      read_enable <= 1'b1;
      read_addr   <= write_addr;
      reads_left  <= 5'(TRACE_WORDS - 1);
    end else if (read_enable) begin
      read_enable <= reads_left != '0;
      read_addr   <= read_addr - 1'b1;
      reads_left  <= reads_left - 5'd1;
    end
  end

  // DECISION STORE
  logic [31:0] read_data;

  sram_256x32 u_sram (
    .clk          (free_clk),
    .clock_enable (clock_enable),
    .test_mode    (test_mode),
    .port0_enable (write_enable),
    .port0_write  (1'b1),
    .port0_mask   (write_mask),
    .port0_addr   (write_addr),
    .port0_wdata  ({write_data, write_data}),
    .port0_rdata  (),
    .port1_enable (read_enable),
    .port1_addr   (read_addr),
    .port1_rdata  (read_data)
  );

  // The macro leaves a write and a read of one word in the same cycle undefined. The pins are
  // checked at the falling edge of the free-running clock, because at power-up the gated clock
  // can fall, and the first rising edge can come, before the reset has reached these flops.
  // verilator lint_off SYNCASYNCNET
  assert property (@(negedge free_clk) disable iff (!rst_n) !(write_enable && read_enable && write_addr == read_addr));
  // verilator lint_on SYNCASYNCNET

  // TRACEBACK
  logic        data_capture;
  logic        data_valid;
  logic [31:0] data_word;
  logic [4:0]  data_count;
  logic [3:0]  trace_state;
  logic [3:0]  odd_state;
  logic [3:0]  even_state;
  logic [15:0] group_shift;
  logic        group_valid;

  // Each word holds an odd step (upper half) and the even step before it
  assign odd_state  = {data_word[{1'b1, trace_state}], trace_state[3:1]};
  assign even_state = {data_word[{1'b0, odd_state}], odd_state[3:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_capture <= 1'b0;
      data_valid   <= 1'b0;
      data_count   <= '0;
      group_valid  <= 1'b0;
    end else if (clear || start) begin
      data_capture <= 1'b0;
      data_valid   <= 1'b0;
      data_count   <= '0;
      group_valid  <= 1'b0;
    end else begin
      data_capture <= read_enable;
      data_valid   <= data_capture;
      group_valid  <= data_valid && data_count == 5'(TRACE_WORDS - 1);
      if (data_valid) begin
        data_count <= data_count + 5'd1;
      end
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (free_clk),
    .enable      (clock_enable && data_capture),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_word <= read_data;
  end

  always_ff @(posedge clk) begin
    if (trace_request) begin
      trace_state <= trace_start_state;
    end else if (data_valid) begin
      trace_state <= even_state;
    end
  end

  // Bit j of a packet is bit 0 of the state after step j. The last eight
  // words give the states after steps N-48 to N-63, newest first, which
  // leaves the oldest bit in bit 0.
  always_ff @(posedge clk) begin
    if (data_valid && data_count >= 5'(TRACE_WORDS - GROUP_WORDS)) begin
      group_shift <= {group_shift[13:0], trace_state[0], odd_state[0]};
    end
  end

  // OUTPUT FIFO
  output_fifo u_output_fifo (
    .clk         (free_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (start),
    .set_index   (set_index),
    .drop        (drop),
    .group_valid (group_valid),
    .group_bits  (group_shift),
    .max_bits    (max_bits),
    .packet_done (packet_done),
    .overflow    (overflow),
    .end_request (end_request),
    .bit_data    (bit_data),
    .bit_valid   (bit_valid),
    .bit_sync    (bit_sync),
    .bit_index   (bit_index),
    .bit_ready   (bit_ready),
    .bit_end     (bit_end)
  );

endmodule
