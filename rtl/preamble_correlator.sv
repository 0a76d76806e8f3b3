// Preamble detection and the modulation index, timing and carrier estimates of one channel.
module preamble_correlator
  import gfsk_demod_tables_pkg::CORR_PRODUCT_SHIFT;
  import gfsk_demod_tables_pkg::CORR_LEAK_SHIFT;
  import gfsk_demod_tables_pkg::CORR_WEIGHT_TABLE;
  import gfsk_demod_tables_pkg::DETECT_FACTOR;
  import gfsk_demod_tables_pkg::DETECT_SHIFT;
  import gfsk_demod_tables_pkg::DETECT_BLOCKS;
  import gfsk_demod_tables_pkg::DETECT_POWER_MIN;
  import gfsk_demod_tables_pkg::WARMUP_BLOCKS;
  import gfsk_demod_tables_pkg::SEARCH_BLOCKS;
  import gfsk_demod_tables_pkg::CARRIER_G_FACTOR;
  import gfsk_demod_tables_pkg::CARRIER_F_SHIFT;
  import gfsk_demod_tables_pkg::WAIT_FLOOR_FACTOR;
  import gfsk_demod_tables_pkg::ESTIMATE_BLOCKS;
  import gfsk_demod_tables_pkg::EDGE_HISTORY;
  import gfsk_demod_tables_pkg::EDGE_POWER_SHIFT;
  import gfsk_demod_tables_pkg::EDGE_POWER_FACTOR;
  import gfsk_demod_tables_pkg::EDGE_G_SHIFT;
  import gfsk_demod_tables_pkg::EDGE_BRIDGE_SHIFT;
  import gfsk_demod_tables_pkg::EDGE_CONFIRM_BLOCKS;
  import gfsk_demod_tables_pkg::WINDOW_OFFSET;
  import gfsk_demod_tables_pkg::WINDOW_HISTORY;
  import gfsk_demod_tables_pkg::RATIO_SHIFT;
  import gfsk_demod_tables_pkg::RATIO_WIDTH;
  import gfsk_demod_tables_pkg::RATIO_MIN;
  import gfsk_demod_tables_pkg::RATIO_MAX;
  import gfsk_demod_tables_pkg::SET_THRESHOLD_TABLE;
  import gfsk_demod_tables_pkg::TIMING_OFFSET;
  import gfsk_demod_tables_pkg::START_BACK;
(
  input  logic        clk,
  input  logic        free_clk,
  input  logic        clock_enable,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        arm,
  input  logic        live_valid,
  input  logic [9:0]  live_i,
  input  logic [9:0]  live_q,
  input  logic [8:0]  live_addr,
  output logic        found,
  output logic [2:0]  set_index,
  output logic [8:0]  start_addr,
  output logic [7:0]  start_mu,
  output logic [15:0] freq_init
);

  localparam int ANGLE_WIDTH      = 16;   // 65536 is one turn
  localparam int G_WIDTH          = 26;
  localparam int F_WIDTH          = 21;
  localparam int P_WIDTH          = 20;
  localparam int BLOCK_P_WIDTH    = 17;   // 16 powers of at most 4096
  localparam int EDGE_P_WIDTH     = BLOCK_P_WIDTH - EDGE_POWER_SHIFT;
  localparam int BACK_WIDTH       = $clog2(EDGE_HISTORY);
  localparam int GATHER_WIDTH     = $clog2(WINDOW_HISTORY + 1);
  localparam int SKIP_WIDTH       = $clog2(WINDOW_OFFSET);
  localparam int CONFIRM_WIDTH    = $clog2(EDGE_CONFIRM_BLOCKS + 1);
  localparam int TERM_WIDTH       = 14;   // products after CORR_PRODUCT_SHIFT
  localparam int RESULT_WIDTH     = 21;   // complex multiplier outputs
  localparam int FACTOR_WIDTH     = $clog2(DETECT_FACTOR + 1);
  localparam int THRESHOLD_WIDTH  = P_WIDTH + FACTOR_WIDTH - DETECT_SHIFT;
  localparam int WEIGHT_WIDTH     = $bits(CORR_WEIGHT_TABLE) / 16;
  localparam int SET_COUNT        = 8;
  localparam int SET_ENTRY_WIDTH  = $bits(SET_THRESHOLD_TABLE) / (SET_COUNT - 1);
  localparam int SEEN_WIDTH       = 5;
  localparam int BLOCKS_WIDTH     = $clog2(WARMUP_BLOCKS + 1);
  localparam int SEARCHED_WIDTH   = $clog2(SEARCH_BLOCKS);
  localparam int ABOVE_WIDTH      = $clog2(DETECT_BLOCKS + 1);
  localparam int COLLECT_WIDTH    = $clog2(ESTIMATE_BLOCKS + 1);
  localparam int WINDOW_WIDTH     = 2 * G_WIDTH + 2 * F_WIDTH;

  typedef enum logic [2:0] {
    SEARCH,
    COLLECT,
    ESTIMATE,
    QUIET,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    ANGLE_G,
    ANGLE_F,
    DIVIDE
  } estimate_step_t;

  state_t         state;
  estimate_step_t estimate_step;
  logic           flush;
  logic           running;

  // Arming clears the correlator, and it works on samples until it finds
  // a preamble.
  assign flush   = clear || !arm;
  assign running = (state != DONE);

  // SAMPLE HISTORY
  // Entry 16 is x[n], 8 is x[n-8] and 0 is x[n-16]. Older entries from
  // before arming are masked to zero instead of cleared.
  logic signed [9:0]     history_i [17];
  logic signed [9:0]     history_q [17];
  logic [SEEN_WIDTH-1:0] samples_seen;
  logic [3:0]            sample_phase;
  logic [4:0]            sample_block;
  logic                  middle_known;
  logic                  oldest_known;
  logic signed [9:0]     middle_i;
  logic signed [9:0]     middle_q;
  logic signed [9:0]     oldest_i;
  logic signed [9:0]     oldest_q;
  logic                  capture;
  logic                  history_clk;

  // The history holds still while the correlator is flushed. Entries 0 and
  // 8 stay masked until samples_seen shows that they were taken after the
  // flush, so no result depends on what a flush leaves in them.
  assign capture = live_valid && running && !flush;

  clock_gate u_history_gate (
    .clk         (free_clk),
    .enable      (clock_enable && capture),
    .test_enable (test_mode),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int index = 0; index < 16; index++) begin
      history_i[index] <= history_i[index + 1];
      history_q[index] <= history_q[index + 1];
    end
    history_i[16] <= live_i;
    history_q[16] <= live_q;
    sample_phase  <= live_addr[3:0];
    sample_block  <= live_addr[8:4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_seen <= '0;
    end else if (flush) begin
      samples_seen <= '0;
    end else if (live_valid && running && samples_seen != SEEN_WIDTH'(17)) begin
      samples_seen <= samples_seen + SEEN_WIDTH'(1);
    end
  end

  assign middle_known = (samples_seen > SEEN_WIDTH'(8));
  assign oldest_known = (samples_seen > SEEN_WIDTH'(16));
  assign middle_i     = middle_known ? history_i[8] : '0;
  assign middle_q     = middle_known ? history_q[8] : '0;
  assign oldest_i     = oldest_known ? history_i[0] : '0;
  assign oldest_q     = oldest_known ? history_q[0] : '0;

  // SAMPLE SCHEDULE
  // Samples come at least 5 cycles apart. Each takes steps 0 to 9 after its
  // capture, and every register is written at one fixed step, so the work
  // of two samples overlaps without conflict.
  logic [9:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (flush) begin
      step <= '0;
    end else begin
      step <= {step[8:0], live_valid && running};
    end
  end

  // COMPLEX MULTIPLIER
  // One product of an operand and a conjugated factor a cycle, in turn
  // x[n] conj(x[n-8]), x[n-8] conj(x[n-16]), x[n] conj(x[n-16]), |x[n]|^2
  // and the rotation of v[n] by the block weights.
  logic signed [14:0]               operand_real;
  logic signed [14:0]               operand_imag;
  logic signed [9:0]                factor_real;
  logic signed [9:0]                factor_imag;
  logic signed [RESULT_WIDTH-1:0]   result_real;
  logic signed [RESULT_WIDTH-1:0]   result_imag;
  logic signed [TERM_WIDTH-1:0]     term_real;
  logic signed [TERM_WIDTH-1:0]     term_imag;
  logic signed [TERM_WIDTH-1:0]     lag8_real;
  logic signed [TERM_WIDTH-1:0]     lag8_imag;
  logic signed [TERM_WIDTH:0]       change_real;
  logic signed [TERM_WIDTH:0]       change_imag;
  logic signed [WEIGHT_WIDTH-1:0]   weight_cos;
  logic signed [WEIGHT_WIDTH-1:0]   weight_sin;
  logic                             operand_clk;
  logic                             product_clk;
  logic                             lag8_clk;
  logic                             change_clk;

  assign weight_cos = CORR_WEIGHT_TABLE[sample_phase * WEIGHT_WIDTH +: WEIGHT_WIDTH];
  assign weight_sin = CORR_WEIGHT_TABLE[4'(sample_phase + 4'd12) * WEIGHT_WIDTH +: WEIGHT_WIDTH];

  clock_gate u_operand_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (|step[4:0])),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  // Step 0 unless a later step loads them
  always_ff @(posedge operand_clk) begin
    operand_real <= 15'(history_i[16]);
    operand_imag <= 15'(history_q[16]);
    factor_real  <= middle_i;
    factor_imag  <= middle_q;
    if (step[1]) begin
      operand_real <= 15'(middle_i);
      operand_imag <= 15'(middle_q);
      factor_real  <= oldest_i;
      factor_imag  <= oldest_q;
    end
    if (step[2]) begin
      operand_real <= 15'(history_i[16]);
      operand_imag <= 15'(history_q[16]);
      factor_real  <= oldest_i;
      factor_imag  <= oldest_q;
    end
    if (step[3]) begin
      operand_real <= 15'(history_i[16]);
      operand_imag <= 15'(history_q[16]);
      factor_real  <= history_i[16];
      factor_imag  <= history_q[16];
    end
    if (step[4]) begin
      operand_real <= change_real;
      operand_imag <= change_imag;
      factor_real  <= 10'(weight_cos);
      factor_imag  <= 10'(weight_sin);
    end
  end

  clock_gate u_product_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (|step[5:1])),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    result_real <= RESULT_WIDTH'(operand_real * factor_real) + RESULT_WIDTH'(operand_imag * factor_imag);
    result_imag <= RESULT_WIDTH'(operand_imag * factor_real) - RESULT_WIDTH'(operand_real * factor_imag);
  end

  clock_gate u_lag8_gate (
    .clk         (free_clk),
    .enable      (clock_enable && step[2]),
    .test_enable (test_mode),
    .gated_clk   (lag8_clk)
  );

  always_ff @(posedge lag8_clk) begin
    lag8_real <= term_real;
    lag8_imag <= term_imag;
  end

  clock_gate u_change_gate (
    .clk         (free_clk),
    .enable      (clock_enable && step[3]),
    .test_enable (test_mode),
    .gated_clk   (change_clk)
  );

  always_ff @(posedge change_clk) begin
    change_real <= (TERM_WIDTH + 1)'(lag8_real) - (TERM_WIDTH + 1)'(term_real);
    change_imag <= (TERM_WIDTH + 1)'(lag8_imag) - (TERM_WIDTH + 1)'(term_imag);
  end

  assign term_real = TERM_WIDTH'(result_real >>> CORR_PRODUCT_SHIFT);
  assign term_imag = TERM_WIDTH'(result_imag >>> CORR_PRODUCT_SHIFT);

  // BLOCK SUMS
  // A block's first sample leaks each sum by 1/2^CORR_LEAK_SHIFT before it
  // adds its own term. The flags keep the sample's place in its block after
  // the next sample has been captured.
  logic                       block_first;
  logic                       block_last;
  logic [4:0]                 last_block;
  logic signed [G_WIDTH-1:0]  sum_g_real;
  logic signed [G_WIDTH-1:0]  sum_g_imag;
  logic signed [F_WIDTH-1:0]  sum_f_real;
  logic signed [F_WIDTH-1:0]  sum_f_imag;
  logic [P_WIDTH-1:0]         sum_p;
  logic                       leak_f;
  logic signed [G_WIDTH-1:0]  leak_g_real;
  logic signed [G_WIDTH-1:0]  leak_g_imag;
  logic signed [F_WIDTH-1:0]  leak_f_real;
  logic signed [F_WIDTH-1:0]  leak_f_imag;
  logic [P_WIDTH-1:0]         leak_p;
  logic                       flush_load;
  logic                       sum_f_clk;
  logic                       sum_p_clk;
  logic                       sum_g_clk;

  assign leak_f      = (sample_phase == 4'd0);
  assign leak_f_real = leak_f ? sum_f_real >>> CORR_LEAK_SHIFT : F_WIDTH'(0);
  assign leak_f_imag = leak_f ? sum_f_imag >>> CORR_LEAK_SHIFT : F_WIDTH'(0);
  assign leak_p      = block_first ? sum_p >> CORR_LEAK_SHIFT : P_WIDTH'(0);
  assign leak_g_real = block_first ? sum_g_real >>> CORR_LEAK_SHIFT : G_WIDTH'(0);
  assign leak_g_imag = block_first ? sum_g_imag >>> CORR_LEAK_SHIFT : G_WIDTH'(0);

  always_ff @(posedge clk) begin
    if (step[4]) begin
      block_first <= leak_f;
      block_last  <= (sample_phase == 4'd15);
      last_block  <= sample_block;
    end
  end

  // The sums leave zero only on a step of a sample taken since the last
  // flush, so a flush can change them only while samples_seen is not zero.
  // Their gates open for a flush then, and on every cycle of clear, which
  // is also high in reset.
  assign flush_load = clear || (!arm && samples_seen != '0);

  clock_gate u_sum_f_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (step[4] || flush_load)),
    .test_enable (test_mode),
    .gated_clk   (sum_f_clk)
  );

  always_ff @(posedge sum_f_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_f_real <= '0;
      sum_f_imag <= '0;
    end else if (flush) begin
      sum_f_real <= '0;
      sum_f_imag <= '0;
    end else begin
      sum_f_real <= sum_f_real - leak_f_real + F_WIDTH'(term_real);
      sum_f_imag <= sum_f_imag - leak_f_imag + F_WIDTH'(term_imag);
    end
  end

  clock_gate u_sum_p_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (step[5] || flush_load)),
    .test_enable (test_mode),
    .gated_clk   (sum_p_clk)
  );

  always_ff @(posedge sum_p_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_p <= '0;
    end else if (flush) begin
      sum_p <= '0;
    end else begin
      sum_p <= sum_p - leak_p + P_WIDTH'(unsigned'(term_real));
    end
  end

  clock_gate u_sum_g_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (step[6] || flush_load)),
    .test_enable (test_mode),
    .gated_clk   (sum_g_clk)
  );

  always_ff @(posedge sum_g_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_g_real <= '0;
      sum_g_imag <= '0;
    end else if (flush) begin
      sum_g_real <= '0;
      sum_g_imag <= '0;
    end else begin
      sum_g_real <= sum_g_real - leak_g_real + G_WIDTH'(result_real);
      sum_g_imag <= sum_g_imag - leak_g_imag + G_WIDTH'(result_imag);
    end
  end

  // BLOCK SUMS OF G AND F
  // Plain sums over one block, which the estimate adds up from the block
  // that completes the detection on.
  logic signed [G_WIDTH-1:0]  block_g_real;
  logic signed [G_WIDTH-1:0]  block_g_imag;
  logic signed [F_WIDTH-1:0]  block_f_real;
  logic signed [F_WIDTH-1:0]  block_f_imag;
  logic                       block_f_clk;
  logic                       block_g_clk;

  clock_gate u_block_f_gate (
    .clk         (free_clk),
    .enable      (clock_enable && step[4] && running),
    .test_enable (test_mode),
    .gated_clk   (block_f_clk)
  );

  always_ff @(posedge block_f_clk) begin
    if (leak_f) begin
      block_f_real <= F_WIDTH'(term_real);
      block_f_imag <= F_WIDTH'(term_imag);
    end else begin
      block_f_real <= block_f_real + F_WIDTH'(term_real);
      block_f_imag <= block_f_imag + F_WIDTH'(term_imag);
    end
  end

  clock_gate u_block_g_gate (
    .clk         (free_clk),
    .enable      (clock_enable && step[6] && running),
    .test_enable (test_mode),
    .gated_clk   (block_g_clk)
  );

  always_ff @(posedge block_g_clk) begin
    if (block_first) begin
      block_g_real <= G_WIDTH'(result_real);
      block_g_imag <= G_WIDTH'(result_imag);
    end else begin
      block_g_real <= block_g_real + G_WIDTH'(result_real);
      block_g_imag <= block_g_imag + G_WIDTH'(result_imag);
    end
  end

  // BLOCK POWER
  logic [BLOCK_P_WIDTH-1:0] block_p;
  logic                     block_p_clk;

  clock_gate u_block_p_gate (
    .clk         (free_clk),
    .enable      (clock_enable && step[5] && running),
    .test_enable (test_mode),
    .gated_clk   (block_p_clk)
  );

  always_ff @(posedge block_p_clk) begin
    if (block_first) begin
      block_p <= BLOCK_P_WIDTH'(unsigned'(term_real));
    end else begin
      block_p <= block_p + BLOCK_P_WIDTH'(unsigned'(term_real));
    end
  end

  // BLOCK END
  // Step 7 takes the sizes of G and the threshold, step 8 forms |G| in the
  // register that held the real size, and step 9 decides. The snapshot at
  // step 9 still sees F before the next sample's term lands on that edge.
  // Below DETECT_POWER_MIN of P no block counts as above the threshold.
  logic [G_WIDTH-1:0]          g_real_size;
  logic [G_WIDTH-1:0]          g_imag_size;
  logic [G_WIDTH-1:0]          imag_size;
  logic [G_WIDTH-1:0]          g_large;
  logic [G_WIDTH-1:0]          g_small;
  logic [G_WIDTH-1:0]          magnitude;
  logic [THRESHOLD_WIDTH-1:0]  threshold;
  logic                        powered;
  logic                        above;
  logic                        block_end;
  logic                        size_clk;
  logic                        magnitude_clk;

  assign g_real_size = sum_g_real[G_WIDTH-1] ? G_WIDTH'(-sum_g_real) : G_WIDTH'(sum_g_real);
  assign g_imag_size = sum_g_imag[G_WIDTH-1] ? G_WIDTH'(-sum_g_imag) : G_WIDTH'(sum_g_imag);
  assign g_large     = (magnitude > imag_size) ? magnitude : imag_size;
  assign g_small     = (magnitude > imag_size) ? imag_size : magnitude;

  logic [P_WIDTH+FACTOR_WIDTH-1:0] factored_power;

  assign factored_power = (P_WIDTH + FACTOR_WIDTH)'(sum_p) * (P_WIDTH + FACTOR_WIDTH)'(DETECT_FACTOR);

  clock_gate u_size_gate (
    .clk         (free_clk),
    .enable      (clock_enable && step[7] && block_last),
    .test_enable (test_mode),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk) begin
    imag_size <= g_imag_size;
    threshold <= THRESHOLD_WIDTH'(factored_power >> DETECT_SHIFT);
    powered   <= (sum_p >= P_WIDTH'(DETECT_POWER_MIN));
  end

  clock_gate u_magnitude_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (step[7] || step[8]) && block_last),
    .test_enable (test_mode),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    if (step[8]) begin
      magnitude <= g_large + (g_small >> 1);
    end else begin
      magnitude <= g_real_size;
    end
  end

  assign block_end = step[9] && block_last;
  assign above     = powered && (magnitude > G_WIDTH'(threshold));

  // CARRIER TEST
  // An unmodulated carrier gives |F| near P at any offset and little G.
  // Step 8 forms |F| as |G| is formed, and at step 9 the sums are still
  // those of the block that ends.
  logic [F_WIDTH-1:0] f_real_size;
  logic [F_WIDTH-1:0] f_imag_size;
  logic [F_WIDTH-1:0] f_large;
  logic [F_WIDTH-1:0] f_small;
  logic [F_WIDTH:0]   f_magnitude;
  logic               carrier_block;
  logic               f_magnitude_clk;

  assign f_real_size = sum_f_real[F_WIDTH-1] ? F_WIDTH'(-sum_f_real) : F_WIDTH'(sum_f_real);
  assign f_imag_size = sum_f_imag[F_WIDTH-1] ? F_WIDTH'(-sum_f_imag) : F_WIDTH'(sum_f_imag);
  assign f_large     = (f_real_size > f_imag_size) ? f_real_size : f_imag_size;
  assign f_small     = (f_real_size > f_imag_size) ? f_imag_size : f_real_size;

  clock_gate u_f_magnitude_gate (
    .clk         (free_clk),
    .enable      (clock_enable && step[8] && block_last),
    .test_enable (test_mode),
    .gated_clk   (f_magnitude_clk)
  );

  always_ff @(posedge f_magnitude_clk) begin
    f_magnitude <= (F_WIDTH + 1)'(f_large) + (F_WIDTH + 1)'(f_small >> 1);
  end

  assign carrier_block = (magnitude < G_WIDTH'(sum_p) * G_WIDTH'(CARRIER_G_FACTOR))
                         && (f_magnitude >= (F_WIDTH + 1)'(sum_p >> CARRIER_F_SHIFT));

  // EDGE HISTORY
  // Step 7 takes the size of the block's own G, and step 8 keeps the
  // block's power and its two alternation flags for the edge search, so the
  // entry of the block that completes a detection is in place at step 9.
  // Arming clears the entries, and no entry from before it can pass.
  logic [G_WIDTH-1:0]       block_real_size;
  logic [G_WIDTH-1:0]       block_imag_size;
  logic [G_WIDTH-1:0]       block_large;
  logic [G_WIDTH-1:0]       block_small;
  logic [G_WIDTH:0]         block_magnitude;
  logic [EDGE_P_WIDTH-1:0]  edge_power [EDGE_HISTORY];
  logic [EDGE_HISTORY-1:0]  edge_alternating;
  logic [EDGE_HISTORY-1:0]  edge_weak;
  logic                     block_size_clk;
  logic                     edge_clk;

  assign block_real_size = block_g_real[G_WIDTH-1] ? G_WIDTH'(-block_g_real) : G_WIDTH'(block_g_real);
  assign block_imag_size = block_g_imag[G_WIDTH-1] ? G_WIDTH'(-block_g_imag) : G_WIDTH'(block_g_imag);
  assign block_large     = (block_real_size > block_imag_size) ? block_real_size : block_imag_size;
  assign block_small     = (block_real_size > block_imag_size) ? block_imag_size : block_real_size;

  clock_gate u_block_size_gate (
    .clk         (free_clk),
    .enable      (clock_enable && step[7] && block_last),
    .test_enable (test_mode),
    .gated_clk   (block_size_clk)
  );

  always_ff @(posedge block_size_clk) begin
    block_magnitude <= (G_WIDTH + 1)'(block_large) + (G_WIDTH + 1)'(block_small >> 1);
  end

  clock_gate u_edge_gate (
    .clk         (free_clk),
    .enable      (clock_enable && ((step[8] && block_last) || flush_load)),
    .test_enable (test_mode),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < EDGE_HISTORY; index++) begin
        edge_power[index] <= '0;
      end
      edge_alternating <= '0;
      edge_weak        <= '0;
    end else if (flush) begin
      for (int index = 0; index < EDGE_HISTORY; index++) begin
        edge_power[index] <= '0;
      end
      edge_alternating <= '0;
      edge_weak        <= '0;
    end else begin
      for (int index = EDGE_HISTORY - 1; index > 0; index--) begin
        edge_power[index] <= edge_power[index - 1];
      end
      edge_power[0]    <= EDGE_P_WIDTH'(block_p >> EDGE_POWER_SHIFT);
      edge_alternating <= {edge_alternating[EDGE_HISTORY-2:0],
                           block_magnitude >= ((G_WIDTH + 1)'(block_p) << EDGE_G_SHIFT)};
      edge_weak        <= {edge_weak[EDGE_HISTORY-2:0],
                           block_magnitude >= ((G_WIDTH + 1)'(block_p) << EDGE_BRIDGE_SHIFT)};
    end
  end

  // EDGE SEARCH
  // Back from the detection block while the blocks alternate with at least
  // EDGE_POWER_FACTOR / 16 of the last two blocks' power. One weak block is
  // bridged, and the edge moves beyond it only on EDGE_CONFIRM_BLOCKS
  // alternating blocks in a row, so the onset of a carrier lead never moves it.
  localparam int REFERENCE_WIDTH = EDGE_P_WIDTH + 1 + $clog2(EDGE_POWER_FACTOR + 1);

  logic [REFERENCE_WIDTH-1:0] edge_reference;
  logic [BACK_WIDTH-1:0]      edge_back;

  assign edge_reference = REFERENCE_WIDTH'(REFERENCE_WIDTH'(edge_power[0]) + REFERENCE_WIDTH'(edge_power[1]))
                          * REFERENCE_WIDTH'(EDGE_POWER_FACTOR);

  logic                                     searching;
  logic                                     bridged;
  logic [CONFIRM_WIDTH-1:0]                 beyond;
  logic                                     edge_powered;

  always_comb begin
    searching = 1'b1;
    bridged   = 1'b0;
    beyond    = '0;
    edge_back = '0;
    for (int distance = 0; distance < EDGE_HISTORY; distance++) begin
      edge_powered = ({edge_power[distance], 4'd0} >= (EDGE_P_WIDTH + 4)'(edge_reference));
      if (searching) begin
        if (edge_alternating[distance] && edge_powered) begin
          beyond = beyond + CONFIRM_WIDTH'(1);
          if (!bridged || beyond == CONFIRM_WIDTH'(EDGE_CONFIRM_BLOCKS)) begin
            edge_back = BACK_WIDTH'(distance);
            bridged   = 1'b0;
          end
        end else if (edge_weak[distance] && !bridged) begin
          bridged = 1'b1;
          beyond  = '0;
        end else begin
          searching = 1'b0;
        end
      end
    end
  end

  // SEARCH AND ESTIMATE WINDOW
  logic [P_WIDTH-1:0]        reference_power;
  logic                      power_risen;
  logic [BLOCKS_WIDTH-1:0]   blocks_seen;
  logic [SEARCHED_WIDTH-1:0] searched;
  logic [ABOVE_WIDTH-1:0]    above_count;
  logic [COLLECT_WIDTH-1:0] collected;
  logic [SKIP_WIDTH-1:0]    skip;
  logic [GATHER_WIDTH-1:0]  gather;
  logic [GATHER_WIDTH-1:0]  gathered;
  logic                     warming;
  logic                     warmed;
  logic                     detected;
  logic                     search_block;
  logic                     search_rise;
  logic                     search_ended;
  logic                     quiet_rise;
  logic                     power_rising;
  logic                     collect_first;
  logic                     collect_more;
  logic                     collect_block;
  logic                     window_full;
  logic                     history_shift;
  logic                     cordic_go;
  logic [BACK_WIDTH-1:0]    window_stored;

  // The block's own power is at least its share of P, so P is not falling.
  assign power_rising  = (((P_WIDTH + 1)'(block_p) << CORR_LEAK_SHIFT) >= (P_WIDTH + 1)'(sum_p));

  assign warming       = (blocks_seen != BLOCKS_WIDTH'(WARMUP_BLOCKS));
  assign warmed        = block_end && (state == SEARCH) && (blocks_seen == BLOCKS_WIDTH'(WARMUP_BLOCKS - 1));
  assign detected      = (state == SEARCH) && !warming && above && (above_count == ABOVE_WIDTH'(DETECT_BLOCKS - 1));
  assign search_block  = block_end && (state == SEARCH) && !warming && !detected;
  assign search_rise   = search_block && power_risen;
  assign search_ended  = search_block && !power_risen && !carrier_block
                         && (searched == SEARCHED_WIDTH'(SEARCH_BLOCKS - 1));
  assign quiet_rise    = block_end && (state == QUIET) && power_risen && powered && power_rising;
  assign collect_first = block_end && detected;
  assign collect_more  = block_end && (state == COLLECT);
  assign collect_block = collect_more && (skip == '0);
  assign window_full   = (state == COLLECT) && (gather == '0) && (collected == COLLECT_WIDTH'(ESTIMATE_BLOCKS));
  assign history_shift = block_end && ((state == QUIET) || ((state == SEARCH) && !detected));

  // The window starts WINDOW_OFFSET blocks after the edge block. Where that
  // block has passed, the window takes the detection block's sums and those
  // of up to WINDOW_HISTORY blocks before it, one a cycle, and then collects
  // from the next block on.
  assign window_stored = (edge_back >= BACK_WIDTH'(WINDOW_OFFSET + WINDOW_HISTORY))
                         ? BACK_WIDTH'(WINDOW_HISTORY) : BACK_WIDTH'(edge_back - BACK_WIDTH'(WINDOW_OFFSET));

  // WINDOW HISTORY
  // The sums of the blocks of the search, newest first. They hold still from
  // the detection on, so the window can gather them after its block end.
  logic [WINDOW_WIDTH-1:0] window_history [WINDOW_HISTORY];
  logic [WINDOW_WIDTH-1:0] block_sums;
  logic                    window_history_clk;

  assign block_sums = {block_g_real, block_g_imag, block_f_real, block_f_imag};

  clock_gate u_window_history_gate (
    .clk         (free_clk),
    .enable      (clock_enable && history_shift),
    .test_enable (test_mode),
    .gated_clk   (window_history_clk)
  );

  always_ff @(posedge window_history_clk) begin
    for (int index = WINDOW_HISTORY - 1; index > 0; index--) begin
      window_history[index] <= window_history[index - 1];
    end
    window_history[0] <= block_sums;
  end

  // WINDOW
  logic signed [G_WIDTH-1:0] window_g_real;
  logic signed [G_WIDTH-1:0] window_g_imag;
  logic signed [F_WIDTH-1:0] window_f_real;
  logic signed [F_WIDTH-1:0] window_f_imag;
  logic [WINDOW_WIDTH-1:0]   window_term;
  logic signed [G_WIDTH-1:0] term_g_real;
  logic signed [G_WIDTH-1:0] term_g_imag;
  logic signed [F_WIDTH-1:0] term_f_real;
  logic signed [F_WIDTH-1:0] term_f_imag;
  logic                      window_open;
  logic [4:0]                edge_block;
  logic                      window_clk;

  always_comb begin
    window_term = block_sums;
    if (gather != '0) begin
      case (gathered)
        GATHER_WIDTH'(0): window_term = window_history[0];
        GATHER_WIDTH'(1): window_term = window_history[1];
        default:          window_term = window_history[2];
      endcase
    end
  end
  assign {term_g_real, term_g_imag, term_f_real, term_f_imag} = window_term;
  assign window_open = collect_first && (edge_back >= BACK_WIDTH'(WINDOW_OFFSET));

  clock_gate u_window_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (collect_first || collect_block || (gather != '0))),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (collect_first) begin
      window_g_real <= window_open ? block_g_real : '0;
      window_g_imag <= window_open ? block_g_imag : '0;
      window_f_real <= window_open ? block_f_real : '0;
      window_f_imag <= window_open ? block_f_imag : '0;
      edge_block    <= last_block - 5'(edge_back);
    end else begin
      window_g_real <= window_g_real + term_g_real;
      window_g_imag <= window_g_imag + term_g_imag;
      window_f_real <= window_f_real + term_f_real;
      window_f_imag <= window_f_imag + term_f_imag;
    end
  end

  // REFERENCE POWER
  // Taken at the end of the warm-up, at each doubling of P that starts or
  // restarts the search, at the end of a search and with every block of the
  // window. Each block end of the wait that does not end it lowers it to P
  // or to the block's own power times WAIT_FLOOR_FACTOR, whichever is less,
  // where that is below it. The search waits for P to double from it, so a
  // channel armed inside a packet, or one whose estimate was dropped, never
  // detects inside that packet or in the noise after it. The block's power
  // falls to the noise as soon as a packet has left, while P still holds its
  // tail, so a weaker packet that follows at once still ends the wait. The
  // leaky sum holds 175/256 of its settled value at the end of the warm-up,
  // so P is taken 1.5 times there.
  logic [P_WIDTH-1:0] warm_reference;   // at most 1.5 x 2^18
  logic [P_WIDTH:0]   floor_power;      // at most 12 x 2^16
  logic               power_below;
  logic               floor_below;
  logic               quiet_lower;
  logic               reference_clk;

  assign warm_reference = sum_p + (sum_p >> 1);
  assign floor_power    = (P_WIDTH + 1)'(block_p) * (P_WIDTH + 1)'(WAIT_FLOOR_FACTOR);

  assign power_below = (sum_p < reference_power);
  assign floor_below = (floor_power < (P_WIDTH + 1)'(reference_power));
  assign power_risen = ({1'b0, sum_p} >= {reference_power, 1'b0});
  assign quiet_lower = block_end && (state == QUIET) && !quiet_rise && (power_below || floor_below);

  clock_gate u_reference_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (warmed || quiet_rise || search_rise || search_ended || collect_first
                                   || collect_more || quiet_lower)),
    .test_enable (test_mode),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (warmed) begin
      reference_power <= warm_reference;
    end else if (quiet_lower && floor_power < (P_WIDTH + 1)'(sum_p)) begin
      reference_power <= P_WIDTH'(floor_power);
    end else begin
      reference_power <= sum_p;
    end
  end

  // ESTIMATE SEQUENCE
  logic                         cordic_start;
  logic                         cordic_done;
  logic signed [G_WIDTH-1:0]    cordic_x;
  logic signed [G_WIDTH-1:0]    cordic_y;
  logic [ANGLE_WIDTH-1:0]       cordic_angle;
  logic [G_WIDTH+1:0]           cordic_magnitude;
  logic [ANGLE_WIDTH-1:0]       angle_g;
  logic                         divider_load;
  logic                         divider_start;
  logic                         divider_done;
  logic [RATIO_WIDTH-1:0]       ratio;
  logic                         ratio_usable;
  logic                         angle_clk;

  assign cordic_start  = cordic_go;
  assign cordic_x      = (estimate_step == ANGLE_F) ? G_WIDTH'(window_f_real) : window_g_real;
  assign cordic_y      = (estimate_step == ANGLE_F) ? G_WIDTH'(window_f_imag) : window_g_imag;
  assign divider_load  = cordic_done && (estimate_step == ANGLE_G);
  assign divider_start = cordic_done && (estimate_step == ANGLE_F);
  assign ratio_usable  = (ratio >= RATIO_WIDTH'(RATIO_MIN)) && (ratio < RATIO_WIDTH'(RATIO_MAX));

  cordic_vector #(
    .INPUT_WIDTH (G_WIDTH),
    .ANGLE_WIDTH (ANGLE_WIDTH)
  ) u_cordic (
    .clk          (clk),
    .free_clk     (free_clk),
    .clock_enable (clock_enable),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (flush),
    .start        (cordic_start),
    .x_in         (cordic_x),
    .y_in         (cordic_y),
    .done         (cordic_done),
    .angle        (cordic_angle),
    .magnitude    (cordic_magnitude)
  );

  // The CORDIC holds the magnitude of F as the divisor while the divider
  // runs, because nothing starts it again before the result.
  serial_divider #(
    .WIDTH          (G_WIDTH + 2),
    .SHIFT          (RATIO_SHIFT),
    .QUOTIENT_WIDTH (RATIO_WIDTH)
  ) u_divider (
    .clk          (clk),
    .free_clk     (free_clk),
    .clock_enable (clock_enable),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (flush),
    .load         (divider_load),
    .dividend     (cordic_magnitude),
    .start        (divider_start),
    .divisor      (cordic_magnitude),
    .done         (divider_done),
    .quotient     (ratio)
  );

  clock_gate u_angle_gate (
    .clk         (free_clk),
    .enable      (clock_enable && divider_load),
    .test_enable (test_mode),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    angle_g <= cordic_angle;
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SEARCH;
      estimate_step <= ANGLE_G;
      blocks_seen   <= '0;
      searched      <= '0;
      above_count   <= '0;
      collected     <= '0;
      skip          <= '0;
      gather        <= '0;
      gathered      <= '0;
      cordic_go     <= 1'b0;
    end else if (flush) begin
      state         <= SEARCH;
      estimate_step <= ANGLE_G;
      blocks_seen   <= '0;
      searched      <= '0;
      above_count   <= '0;
      collected     <= '0;
      skip          <= '0;
      gather        <= '0;
      gathered      <= '0;
      cordic_go     <= 1'b0;
    end else begin
      cordic_go <= window_full || divider_load;

      if (block_end && state == SEARCH) begin
        if (warming) begin
          blocks_seen <= blocks_seen + BLOCKS_WIDTH'(1);
        end else begin
          above_count <= above ? above_count + ABOVE_WIDTH'(1) : '0;
        end
      end
      if (warmed) begin
        state <= QUIET;
      end

      // A search that finds no preamble within SEARCH_BLOCKS blocks of the
      // last doubling of P or the last block of unmodulated carrier waits for
      // the next doubling. The carrier holds the count at zero, so a packet
      // whose carrier comes on long before its preamble is still searched.
      if (search_block) begin
        searched <= (search_rise || carrier_block) ? '0 : searched + SEARCHED_WIDTH'(1);
      end
      if (search_ended) begin
        state       <= QUIET;
        above_count <= '0;
      end

      if (collect_first) begin
        state     <= COLLECT;
        gathered  <= '0;
        if (window_open) begin
          collected <= COLLECT_WIDTH'(window_stored) + COLLECT_WIDTH'(1);
          gather    <= GATHER_WIDTH'(window_stored);
          skip      <= '0;
        end else begin
          collected <= '0;
          gather    <= '0;
          skip      <= SKIP_WIDTH'(BACK_WIDTH'(WINDOW_OFFSET - 1) - edge_back);
        end
      end
      if (gather != '0) begin
        gather   <= gather - GATHER_WIDTH'(1);
        gathered <= gathered + GATHER_WIDTH'(1);
      end
      if (collect_more) begin
        if (skip != '0) begin
          skip <= skip - SKIP_WIDTH'(1);
        end else begin
          collected <= collected + COLLECT_WIDTH'(1);
        end
      end
      if (window_full) begin
        state         <= ESTIMATE;
        estimate_step <= ANGLE_G;
      end
      if (divider_load) begin
        estimate_step <= ANGLE_F;
      end
      if (divider_start) begin
        estimate_step <= DIVIDE;
      end
      if (divider_done && state == ESTIMATE) begin
        state         <= ratio_usable ? DONE : QUIET;
        estimate_step <= ANGLE_G;
        above_count   <= '0;
      end
      if (quiet_rise) begin
        state    <= SEARCH;
        searched <= '0;
      end
    end
  end

  // RESULT
  // The boundary is a position within two symbols in 1/65536 of 16
  // samples, so its top 4 bits are whole samples and the next 8 are mu.
  logic [ANGLE_WIDTH-1:0]   carrier;
  logic [ANGLE_WIDTH-1:0]   boundary;
  logic [ANGLE_WIDTH-5:0]   start_offset;   // 1/256 sample
  logic [2:0]               set_count;
  logic                     result_clk;

  assign carrier      = ANGLE_WIDTH'($signed(cordic_angle) >>> 1);
  assign boundary     = carrier - angle_g + ANGLE_WIDTH'(TIMING_OFFSET);
  assign start_offset = (ANGLE_WIDTH - 4)'(boundary >> 4);

  always_comb begin
    set_count = '0;
    for (int index = 0; index < SET_COUNT - 1; index++) begin
      if (ratio >= RATIO_WIDTH'(SET_THRESHOLD_TABLE[index * SET_ENTRY_WIDTH +: SET_ENTRY_WIDTH])) begin
        set_count = set_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else begin
      found <= !flush && divider_done && (state == ESTIMATE) && ratio_usable;
    end
  end

  // The ratio test stays on the registers, to keep its comparisons off the
  // gate's enable.
  clock_gate u_result_gate (
    .clk         (free_clk),
    .enable      (clock_enable && divider_done && state == ESTIMATE),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (ratio_usable) begin
      set_index  <= set_count;
      start_addr <= {edge_block, 4'd0} - 9'(START_BACK) + 9'(start_offset >> 8);
      start_mu   <= start_offset[7:0];
      freq_init  <= carrier;
    end
  end

endmodule
