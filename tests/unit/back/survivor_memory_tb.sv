// Testbench of the survivor memory: traceback through the kit's SRAM model against a direct trace of the decisions.
`timescale 1ns/1ps

module survivor_memory_tb;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  logic        rst_n;
  logic        clear;
  logic        start;
  logic [2:0]  set_index;
  logic        decision_valid;
  logic [15:0] decisions;
  logic [3:0]  best_state;
  logic        drop;
  logic [11:0] max_bits;
  logic        packet_done;
  logic        overflow;
  logic        bit_data;
  logic        bit_valid;
  logic        bit_sync;
  logic [2:0]  bit_index;
  logic        bit_ready;
  logic        bit_end;
  logic        end_request;

  survivor_memory u_dut (
    .clk      (clk),
    .free_clk (clk),
    .*
  );

  // REFERENCE TRACEBACK
  // Bit j of the packet is bit 0 of the state after step j, counted from 1.
  // Every 16 steps from step 64 on, a trace of 64 steps from the best state
  // releases the bits of its 16 oldest steps.
  logic [15:0] step_decisions [$];
  logic [3:0]  step_best [$];
  bit          expected [$];
  int          errors;
  int          bits_checked;

  task automatic reference_trace(int steps);
    logic [3:0] state;
    bit         path [int];
    state = step_best[steps - 1];
    for (int step = steps; step > steps - 64; step--) begin
      path[step] = state[0];
      state = {step_decisions[step - 1][state], state[3:1]};
    end
    for (int step = steps - 63; step < steps - 47; step++) begin
      expected.push_back(path[step]);
    end
  endtask

  // The decisions follow a random path closely enough that the best state
  // is sometimes on it and sometimes not.
  task automatic send_steps(int count, int spacing);
    for (int k = 0; k < count; k++) begin
      logic [15:0] word;
      logic [3:0]  best;
      word = 16'($urandom);
      best = 4'($urandom);
      step_decisions.push_back(word);
      step_best.push_back(best);
      if (step_decisions.size() >= 64 && step_decisions.size() % 16 == 0) begin
        reference_trace(step_decisions.size());
      end
      decision_valid <= 1'b1;
      decisions      <= word;
      best_state     <= best;
      @(posedge clk);
      decision_valid <= 1'b0;
      decisions      <= 16'hxxxx;
      best_state     <= 4'hx;
      repeat (spacing - 1) @(posedge clk);
    end
  endtask

  task automatic start_packet(logic [2:0] set, int limit);
    step_decisions.delete();
    step_best.delete();
    set_index <= set;
    max_bits  <= 12'(limit);
    start     <= 1'b1;
    @(posedge clk);
    start     <= 1'b0;
  endtask

  task automatic flush(int length);
    clear <= 1'b1;
    repeat (length) @(posedge clk);
    clear <= 1'b0;
  endtask

  // OUTPUT CHECKS
  logic [2:0] packet_set;
  int         packet_bits;
  int         done_count;

  always_ff @(posedge clk) begin
    if (rst_n && bit_valid && bit_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR bit delivered with none expected");
        errors++;
      end else begin
        bit want;
        want = expected.pop_front();
        if (bit_data != want) begin
          $display("ERROR bit %0d of the packet is %0d, expected %0d", packet_bits, bit_data, want);
          errors++;
        end
      end
      if (bit_index != packet_set) begin
        $display("ERROR bit_index %0d, packet set %0d", bit_index, packet_set);
        errors++;
      end
      bits_checked++;
      packet_bits++;
    end
    if (rst_n && packet_done) begin
      done_count++;
    end
  end

  task automatic expect_drained(string name, int bits);
    repeat (50) @(posedge clk);
    if (packet_bits != bits) begin
      $display("ERROR %s: %0d bits delivered, expected %0d", name, packet_bits, bits);
      errors++;
    end
  endtask

  initial begin
    errors         = 0;
    bits_checked   = 0;
    packet_bits    = 0;
    done_count     = 0;
    rst_n          = 1'b0;
    clear          = 1'b0;
    start          = 1'b0;
    set_index      = '0;
    decision_valid = 1'b0;
    decisions      = '0;
    best_state     = '0;
    drop           = 1'b1;
    max_bits       = 12'd2112;
    bit_ready      = 1'b1;
    bit_end        = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    drop <= 1'b0;
    @(posedge clk);

    // Long packet at the symbol rate, past the end of the circular store
    packet_set = 3'd4;
    start_packet(3'd4, 4095);
    send_steps(600, 40);
    expect_drained("long packet", 16 * ((600 - 64) / 16 + 1));

    // The link layer ends it, the channel flushes
    bit_end <= 1'b1;
    @(posedge clk);
    bit_end <= 1'b0;
    flush(4);
    expected.delete();

    // Next packet right after the flush, with a traceback in flight at the
    // flush: nothing of the old packet may appear
    packet_set  = 3'd1;
    packet_bits = 0;
    start_packet(3'd1, 4095);
    send_steps(63, 40);
    send_steps(1, 1);
    repeat (10) @(posedge clk);
    flush(4);
    expected.delete();
    repeat (60) @(posedge clk);
    if (packet_bits != 0 || bit_sync) begin
      $display("ERROR a traceback cut by the flush delivered bits");
      errors++;
    end
    packet_set  = 3'd6;
    packet_bits = 0;
    start_packet(3'd6, 100);
    send_steps(200, 40);
    expect_drained("MAX_BITS", 100);
    if (done_count != 1) begin
      $display("ERROR %0d packet_done pulses, expected 1", done_count);
      errors++;
    end
    expected.delete();

    // Decisions at the fastest rate that a traceback allows
    flush(4);
    packet_set  = 3'd2;
    packet_bits = 0;
    start_packet(3'd2, 4095);
    send_steps(160, 38);
    expect_drained("fast steps", 16 * ((160 - 64) / 16 + 1));

    $display("survivor_memory_tb: %0d bits checked, %0d errors", bits_checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAILED");
    end
    $finish;
  end

endmodule
