// Testbench of the preamble correlator behind the sample buffer, against the model's estimates.
`timescale 1ns/1ps

module correlator_tb;

  localparam int MAX_SAMPLES   = 32768;
  localparam int MAX_ESTIMATES = 64;
  localparam int FOUND_LIMIT   = 80;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  logic        rst_n;
  logic        arm;
  logic        sample_valid;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        live_valid;
  logic [9:0]  live_i;
  logic [9:0]  live_q;
  logic [8:0]  live_addr;
  logic [8:0]  write_addr;
  logic        read_valid;
  logic [9:0]  read_i;
  logic [9:0]  read_q;
  logic        found;
  logic [2:0]  set_index;
  logic [8:0]  start_addr;
  logic [7:0]  start_mu;
  logic [15:0] freq_init;

  sample_buffer u_buffer (
    .clk, .rst_n, .clear (1'b0),
    .sample_valid, .sample_i, .sample_q,
    .live_valid, .live_i, .live_q, .live_addr, .write_addr,
    .read_en (1'b0), .read_addr (9'd0), .read_valid, .read_i, .read_q
  );

  preamble_correlator u_correlator (
    .clk, .rst_n, .clear (1'b0), .arm,
    .live_valid, .live_i, .live_q, .live_addr,
    .found, .set_index, .start_addr, .start_mu, .freq_init
  );

  // VECTORS
  string       vectors;
  logic [23:0] samples [MAX_SAMPLES];       // {gap to the next sample, q, i}
  logic [59:0] expected [MAX_ESTIMATES];    // {sample, set, start_addr, start_mu, freq_init}
  logic [19:0] disarms [MAX_ESTIMATES];
  logic [19:0] settings [3];
  int          sample_count;
  int          estimate_count;
  int          rearm_gap;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "correlator_tb: no +vectors=DIR");
    end
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/found.hex"}, expected);
    $readmemh({vectors, "/disarm.hex"}, disarms);
    $readmemh({vectors, "/config.hex"}, settings);
    sample_count   = int'(settings[0]);
    estimate_count = int'(settings[1]);
    rearm_gap      = int'(settings[2]);
  end

  // STIMULUS
  // The arm falls at each found and rises again with the sample rearm_gap
  // after the expected one, as the model is re-armed. A listed sample is
  // also fed with the arm low.
  int     fed;
  int     next_disarm;
  int     failures;
  int     founds_seen;
  bit     waiting;
  int     rearm_at;
  longint cycle;
  longint live_cycle [MAX_SAMPLES];
  int     block_end;
  longint delay;
  longint worst_delay = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    rst_n        = 1'b0;
    arm          = 1'b0;
    sample_valid = 1'b0;
    sample_i     = '0;
    sample_q     = '0;
    fed          = 0;
    next_disarm  = 0;
    waiting      = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    while (fed < sample_count) begin
      #1;
      if (waiting && fed >= rearm_at) begin
        waiting = 1'b0;
      end
      arm          = !waiting && (fed != int'(disarms[next_disarm]));
      sample_valid = 1'b1;
      sample_i     = samples[fed][9:0];
      sample_q     = samples[fed][19:10];
      live_cycle[fed] = cycle + 1;
      if (fed == int'(disarms[next_disarm])) begin
        next_disarm++;
      end
      @(posedge clk);
      #1;
      sample_valid = 1'b0;
      repeat (int'(samples[fed][23:20]) - 1) @(posedge clk);
      fed++;
    end
    repeat (4 * FOUND_LIMIT) @(posedge clk);
    if (founds_seen != estimate_count) begin
      $error("correlator_tb: %0d estimates, expected %0d", founds_seen, estimate_count);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "correlator_tb: %s FAILED with %0d errors", vectors, failures);
    end
    $display("correlator_tb: %s passed, %0d estimates bit-exact, found at most %0d cycles after the block end",
             vectors, estimate_count, worst_delay);
    $finish;
  end

  // ESTIMATE CHECKS

  always @(posedge clk) begin
    if (rst_n && found !== 1'b0) begin
      if (founds_seen >= estimate_count) begin
        $error("correlator_tb: estimate %0d beyond the %0d expected", founds_seen, estimate_count);
        failures++;
      end else begin
        block_end = int'(expected[founds_seen][59:40]);
        delay     = cycle - live_cycle[block_end];
        if (set_index !== expected[founds_seen][38:36] || start_addr !== expected[founds_seen][32:24] ||
            start_mu !== expected[founds_seen][23:16] || freq_init !== expected[founds_seen][15:0] ||
            delay < 0 || delay > FOUND_LIMIT) begin
          $error("correlator_tb: estimate %0d is set %0d, start %0d, mu %0d, frequency %0d, %0d cycles after sample %0d; expected set %0d, start %0d, mu %0d, frequency %0d",
                 founds_seen, set_index, start_addr, start_mu, $signed(freq_init), delay, block_end,
                 expected[founds_seen][38:36], expected[founds_seen][32:24], expected[founds_seen][23:16],
                 $signed(expected[founds_seen][15:0]));
          failures++;
        end
        worst_delay = (delay > worst_delay) ? delay : worst_delay;
        rearm_at    = block_end + rearm_gap;
      end
      waiting = 1'b1;
      founds_seen++;
    end
  end

  initial begin
    failures    = 0;
    founds_seen = 0;
    cycle       = 0;
  end

endmodule
