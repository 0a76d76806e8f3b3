// Testbench of the sample buffer and the Farrow interpolator against reference vectors.
`timescale 1ns/1ps

module farrow_tb;

  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_SYMBOLS = 1024;
  localparam int MAX_LAG     = 300;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  logic        rst_n;
  logic        clear;
  logic        sample_valid;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        live_valid;
  logic [9:0]  live_i;
  logic [9:0]  live_q;
  logic [8:0]  live_addr;
  logic [8:0]  write_addr;
  logic        read_en;
  logic [8:0]  read_addr;
  logic        read_valid;
  logic [9:0]  read_i;
  logic [9:0]  read_q;
  logic        start;
  logic [8:0]  start_addr;
  logic [7:0]  start_mu;
  logic        y_valid;
  logic [2:0]  y_index;
  logic [11:0] y_i;
  logic [11:0] y_q;
  logic        disc_valid;
  logic [15:0] disc;
  logic        timing_valid;
  logic [11:0] timing_error;

  sample_buffer u_buffer (
    .clk, .rst_n, .clear,
    .sample_valid, .sample_i, .sample_q,
    .live_valid, .live_i, .live_q, .live_addr, .write_addr,
    .read_en, .read_addr, .read_valid, .read_i, .read_q
  );

  farrow_interpolator u_interpolator (
    .clk, .rst_n, .clear,
    .start, .start_addr, .start_mu, .write_addr,
    .read_en, .read_addr, .read_valid, .read_i, .read_q,
    .y_valid, .y_index, .y_i, .y_q, .disc_valid, .disc,
    .timing_valid, .timing_error
  );

  // VECTORS
  string       vectors;
  logic [19:0] samples [MAX_SAMPLES];
  logic [11:0] timing [MAX_SAMPLES];
  logic [23:0] expected [MAX_SYMBOLS * 8];
  logic [15:0] expected_disc [MAX_SYMBOLS];
  logic [19:0] settings [11];
  int          sample_count;
  int          start_after;
  int          symbol_count;
  int          timing_lag;
  int          clear_at;          // sample fed with a clear, or none
  int          restart_after;
  int          segment;           // 1 after the clear
  int          segment_base;      // symbols of the segments before
  int          segment_symbols;
  int          cut_outputs;       // outputs of the first segment before the clear

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "farrow_tb: no +vectors=DIR");
    end
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/timing.hex"}, timing);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/disc.hex"}, expected_disc);
    $readmemh({vectors, "/config.hex"}, settings);
    sample_count = int'(settings[0]);
    start_after  = int'(settings[1]);
    symbol_count = int'(settings[4]);
    timing_lag   = int'(settings[5]);
    clear_at        = int'(settings[6]);
    restart_after   = int'(settings[7]);
    segment         = 0;
    segment_base    = 0;
    segment_symbols = symbol_count;
    if (symbol_count < 4) begin
      $fatal(1, "farrow_tb: only %0d symbols in %s", symbol_count, vectors);
    end
  end

  // STIMULUS
  // One sample every 5 cycles, the start after start_after samples, and the
  // timing error of symbol k a few cycles after the discriminator value of
  // symbol k + timing_lag. A clear drops the sample fed with it, and the
  // second segment starts after restart_after samples with its own errors.
  int fed;
  int errors_sent;
  int failures;

  initial begin
    rst_n        = 1'b0;
    clear        = 1'b0;
    sample_valid = 1'b0;
    sample_i     = '0;
    sample_q     = '0;
    start        = 1'b0;
    start_addr   = '0;
    start_mu     = '0;
    timing_valid = 1'b0;
    timing_error = '0;
    fed          = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    while (fed < sample_count) begin
      #1;
      sample_valid = 1'b1;
      sample_i     = samples[fed][9:0];
      sample_q     = samples[fed][19:10];
      clear        = (fed == clear_at);
      start        = (fed == start_after) || (fed == restart_after);
      start_addr   = (fed == restart_after) ? settings[8][8:0] : settings[2][8:0];
      start_mu     = (fed == restart_after) ? settings[9][7:0] : settings[3][7:0];
      @(posedge clk);
      #1;
      sample_valid = 1'b0;
      start        = 1'b0;
      if (clear) begin
        clear = 1'b0;
        next_segment();
      end
      fed++;
      repeat (4) @(posedge clk);
    end
  end

  int discs_returned;
  int error_segment;

  initial begin
    errors_sent    = 0;
    discs_returned = 0;
    forever begin
      @(posedge clk);
      if (disc_valid) begin
        discs_returned++;
      end
      if (disc_valid && discs_returned > timing_lag) begin
        error_segment = segment;
        repeat (3) @(posedge clk);
        #1;
        if (error_segment == segment) begin
          timing_valid = 1'b1;
          timing_error = timing[errors_sent];
          errors_sent++;
        end
        @(posedge clk);
        #1;
        timing_valid = 1'b0;
      end
    end
  end

  // SHADOW OF THE BUFFER
  logic [19:0] shadow [512];
  logic [19:0] pending_reads [$];
  int          lag;

  always @(posedge clk) begin
    if (live_valid) begin
      shadow[live_addr] <= {live_q, live_i};
    end
    if (read_en) begin
      lag = int'(9'(write_addr - read_addr));
      if (lag == 0 || lag > MAX_LAG) begin
        $error("farrow_tb: read of address %0d with write address %0d", read_addr, write_addr);
        failures++;
      end
      pending_reads.push_back(shadow[read_addr]);
    end
  end

  // The read port answers exactly three cycles after the request.
  logic [2:0] request_delay = '0;

  always @(posedge clk) begin
    request_delay <= {request_delay[1:0], read_en};
    if (rst_n && read_valid !== request_delay[2]) begin
      $error("farrow_tb: read_valid %b, three cycles after read_en %b", read_valid, request_delay[2]);
      failures++;
    end
    if (read_valid) begin
      if (pending_reads.size() == 0) begin
        $error("farrow_tb: read data without a request");
        failures++;
      end else if ({read_q, read_i} !== pending_reads.pop_front()) begin
        $error("farrow_tb: read data %h differs from the written sample", {read_q, read_i});
        failures++;
      end
    end
  end

  // OUTPUT CHECKS
  // Each segment is checked against its own part of the vectors. The first
  // segment of a run with a clear may end early, since the clear cuts it.
  int     outputs_seen;
  int     discs_seen;
  int     output_index;
  longint cycle;
  longint last_first_output;

  task automatic next_segment();
    segment         = 1;
    segment_base    = symbol_count;
    cut_outputs     = outputs_seen;
    segment_symbols = int'(settings[10]);
    outputs_seen    = 0;
    discs_seen      = 0;
    errors_sent     = 0;
    discs_returned  = 0;
    request_delay   = '0;
    pending_reads.delete();
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (y_valid) begin
      output_index = segment_base * 8 + outputs_seen;
      if (outputs_seen >= segment_symbols * 8) begin
        $error("farrow_tb: output %0d beyond the %0d symbols expected", outputs_seen, segment_symbols);
        failures++;
      end else if ({y_q, y_i} !== expected[output_index] || y_index !== 3'(outputs_seen % 8)) begin
        $error("farrow_tb: segment %0d symbol %0d output %0d is (%0d, %0d) index %0d, expected (%0d, %0d)",
               segment, outputs_seen / 8, outputs_seen % 8, $signed(y_i), $signed(y_q), y_index,
               $signed(expected[output_index][11:0]), $signed(expected[output_index][23:12]));
        failures++;
      end
      if (y_index == 3'd0) begin
        if (outputs_seen > 0 && cycle - last_first_output < 40) begin
          $error("farrow_tb: symbols %0d cycles apart", cycle - last_first_output);
          failures++;
        end
        last_first_output = cycle;
      end
      outputs_seen++;
    end
    if (disc_valid) begin
      if (discs_seen >= segment_symbols || disc !== expected_disc[segment_base + discs_seen]) begin
        $error("farrow_tb: segment %0d symbol %0d discriminator %0d, expected %0d", segment,
               discs_seen, $signed(disc), $signed(expected_disc[segment_base + discs_seen]));
        failures++;
      end
      discs_seen++;
    end
  end

  // END
  initial begin
    failures        = 0;
    outputs_seen    = 0;
    discs_seen      = 0;
    cycle           = 0;
    wait (rst_n);
    wait (fed == sample_count);
    repeat (MAX_LAG * 5 + 400) @(posedge clk);
    if (outputs_seen != segment_symbols * 8 || discs_seen != segment_symbols) begin
      $error("farrow_tb: %0d outputs and %0d discriminator values, expected %0d symbols",
             outputs_seen, discs_seen, segment_symbols);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "farrow_tb: %s FAILED with %0d errors", vectors, failures);
    end
    if (segment == 1) begin
      $display("farrow_tb: %s passed, %0d outputs before the clear and %0d symbols after it bit-exact",
               vectors, cut_outputs, segment_symbols);
    end else begin
      $display("farrow_tb: %s passed, %0d symbols bit-exact", vectors, segment_symbols);
    end
    $finish;
  end

endmodule
