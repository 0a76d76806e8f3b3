// Testbench of the channel control: search, decode, flush, disable and reset.
`timescale 1ns/1ps

module channel_control_tb;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  logic        rst_n;
  logic        enable;
  logic        active_page;
  logic        found;
  logic [2:0]  found_set;
  logic [8:0]  found_addr;
  logic [7:0]  found_mu;
  logic [15:0] found_freq;
  logic        packet_done;
  logic        end_request;
  logic        gate_enable;
  logic        arm;
  logic        start;
  logic        clear;
  logic        drop;
  logic [2:0]  set_index;
  logic        latched_page;
  logic [8:0]  start_addr;
  logic [7:0]  start_mu;
  logic [15:0] freq_init;
  logic [1:0]  state;
  logic        in_packet;

  channel_control u_dut (.*);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] DECODE = 2'd2;
  localparam logic [1:0] FLUSH  = 2'd3;

  int errors;

  // INVARIANTS
  // The gated units must see every clear and start, and arm only in search.
  // In reset and in the first cycle after it the gate is open with clear
  // high, so that the gated units take the reset and then a clear. These are
  // sampled at the falling edge, after the first rising edge has reset the
  // control.
  int   clear_run;
  logic after_reset;

  always @(negedge clk) begin
    if (!rst_n || after_reset) begin
      if (!gate_enable || !clear || arm || start || in_packet || state != IDLE) begin
        $display("ERROR %s: gate %0d, clear %0d, arm %0d, start %0d, in_packet %0d, state %0d at %0t",
                 rst_n ? "first cycle after reset" : "reset", gate_enable, clear, arm, start, in_packet, state, $time);
        errors++;
      end
    end
  end

  always_ff @(posedge clk) begin
    after_reset <= !rst_n;
    if (!rst_n || after_reset) begin
      clear_run <= 0;
    end else begin
      if ((clear || start || arm) && !gate_enable) begin
        $display("ERROR clear, start or arm with the clock gate closed at %0t", $time);
        errors++;
      end
      if (arm != (state == SEARCH) || clear != (state == FLUSH) || in_packet != (state == DECODE)) begin
        $display("ERROR outputs disagree with state %0d at %0t", state, $time);
        errors++;
      end
      if (gate_enable != (state != IDLE)) begin
        $display("ERROR gate enable %0d in state %0d", gate_enable, state);
        errors++;
      end
      if (clear) begin
        clear_run <= clear_run + 1;
      end else if (clear_run != 0) begin
        if (clear_run != 4) begin
          $display("ERROR clear lasted %0d cycles", clear_run);
          errors++;
        end
        clear_run <= 0;
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk) #1;
  endtask

  task automatic expect_state(string name, logic [1:0] want);
    if (state !== want) begin
      $display("ERROR %s: state %0d, expected %0d", name, state, want);
      errors++;
    end
  endtask

  task automatic pulse_found(logic [2:0] set, logic [8:0] addr, logic [7:0] mu, logic [15:0] freq);
    found      <= 1'b1;
    found_set  <= set;
    found_addr <= addr;
    found_mu   <= mu;
    found_freq <= freq;
    @(posedge clk) #1;
    found      <= 1'b0;
    found_set  <= 3'($urandom);
    found_addr <= 9'($urandom);
    found_mu   <= 8'($urandom);
    found_freq <= 16'($urandom);
  endtask

  task automatic expect_start(logic [2:0] set, logic page, logic [8:0] addr, logic [7:0] mu, logic [15:0] freq);
    if (!start) begin
      $display("ERROR no start the cycle after found");
      errors++;
    end
    if (set_index !== set || latched_page !== page || start_addr !== addr || start_mu !== mu || freq_init !== freq) begin
      $display("ERROR start values %0d %0d %h %h %h", set_index, latched_page, start_addr, start_mu, freq_init);
      errors++;
    end
    @(posedge clk) #1;
    if (start) begin
      $display("ERROR start longer than one cycle");
      errors++;
    end
  endtask

  initial begin
    errors      = 0;
    clear_run   = 0;
    after_reset = 1'b0;
    rst_n       = 1'b0;
    enable      = 1'b0;
    active_page = 1'b0;
    found       = 1'b0;
    found_set   = '0;
    found_addr  = '0;
    found_mu    = '0;
    found_freq  = '0;
    packet_done = 1'b0;
    end_request = 1'b0;
    cycles(2);
    rst_n = 1'b1;
    cycles(1);
    expect_state("reset", IDLE);
    if (!drop || gate_enable) begin
      $display("ERROR a disabled channel must drop its output and close its gate");
      errors++;
    end

    // Enable, found, decode
    enable <= 1'b1;
    cycles(2);
    expect_state("enable", SEARCH);
    if (drop) begin
      $display("ERROR drop held while enabled");
      errors++;
    end
    active_page <= 1'b1;
    pulse_found(3'd5, 9'h1a3, 8'h7e, 16'hfe12);
    active_page <= 1'b0;
    expect_start(3'd5, 1'b1, 9'h1a3, 8'h7e, 16'hfe12);
    expect_state("found", DECODE);
    cycles(50);
    expect_state("decode holds", DECODE);

    // MAX_BITS or overflow: flush, then search again with the set kept
    packet_done <= 1'b1;
    @(posedge clk) #1;
    packet_done <= 1'b0;
    @(posedge clk) #1;
    expect_state("packet_done", FLUSH);
    cycles(4);
    expect_state("after flush", SEARCH);
    if (set_index !== 3'd5 || latched_page !== 1'b1) begin
      $display("ERROR status fields must hold until the next packet");
      errors++;
    end

    // bit_end while decoding
    pulse_found(3'd2, 9'h004, 8'h01, 16'h0100);
    expect_start(3'd2, 1'b0, 9'h004, 8'h01, 16'h0100);
    cycles(10);
    end_request <= 1'b1;
    @(posedge clk) #1;
    end_request <= 1'b0;
    @(posedge clk) #1;
    expect_state("end_request", FLUSH);
    cycles(4);
    expect_state("after end_request", SEARCH);

    // Disable while decoding: drop at once, the gate closes after the flush
    pulse_found(3'd7, 9'h1ff, 8'hff, 16'h8000);
    expect_start(3'd7, 1'b0, 9'h1ff, 8'hff, 16'h8000);
    cycles(20);
    enable <= 1'b0;
    @(posedge clk) #1;
    @(posedge clk) #1;
    expect_state("disable", FLUSH);
    if (!drop || !gate_enable) begin
      $display("ERROR disable must drop the output while the gate stays open");
      errors++;
    end
    cycles(4);
    expect_state("disabled", IDLE);
    cycles(10);
    expect_state("disabled stays", IDLE);

    // Found and disable in the same cycle: the disable wins
    enable <= 1'b1;
    cycles(3);
    enable <= 1'b0;
    pulse_found(3'd1, 9'h000, 8'h00, 16'h0000);
    if (start) begin
      $display("ERROR a packet started in the cycle of a disable");
      errors++;
    end
    expect_state("disable over found", FLUSH);

    // Enable again during the flush: search follows it
    enable <= 1'b1;
    cycles(5);
    expect_state("enable during flush", SEARCH);

    // Core reset in mid-packet, and a found in the first cycle after it
    pulse_found(3'd3, 9'h020, 8'h10, 16'h0010);
    cycles(5);
    #1 rst_n = 1'b0;
    #1;
    expect_state("reset", IDLE);
    if (!gate_enable || !clear || start || in_packet) begin
      $display("ERROR reset must open the gate, clear the gated units and end the packet");
      errors++;
    end
    @(posedge clk) #1;
    #1 rst_n = 1'b1;
    pulse_found(3'd4, 9'h040, 8'h20, 16'h0020);
    if (start) begin
      $display("ERROR found accepted before the search was armed");
      errors++;
    end
    expect_state("first cycle after reset", SEARCH);
    pulse_found(3'd4, 9'h040, 8'h20, 16'h0020);
    expect_start(3'd4, 1'b0, 9'h040, 8'h20, 16'h0020);

    cycles(5);
    $display("channel_control_tb: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "FAILED");
    end
    $finish;
  end

endmodule
