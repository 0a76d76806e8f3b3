// One demodulator channel: sample buffer, preamble search, decode path, survivor memory and its control.
module demod_channel
  import gfsk_demod_pkg::*;
(
  input  logic                       clk,            // free-running core clock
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

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // CONTROL
  logic                         arm;
  logic                         start;
  logic                         clear;
  logic                         drop;
  logic                         found;
  logic [2:0]                   found_set;
  logic [SAMPLE_ADDR_WIDTH-1:0] found_addr;
  logic [MU_WIDTH-1:0]          found_mu;
  logic [FREQ_WIDTH-1:0]        found_freq;
  logic [SAMPLE_ADDR_WIDTH-1:0] start_addr;
  logic [MU_WIDTH-1:0]          start_mu;
  logic [FREQ_WIDTH-1:0]        freq_init;
  logic                         packet_done;
  logic                         end_request;

  channel_control u_channel_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .active_page  (active_page),
    .found        (found),
    .found_set    (found_set),
    .found_addr   (found_addr),
    .found_mu     (found_mu),
    .found_freq   (found_freq),
    .packet_done  (packet_done),
    .end_request  (end_request),
    .gate_enable  (gate_enable),
    .arm          (arm),
    .start        (start),
    .clear        (clear),
    .drop         (drop),
    .set_index    (set_index),
    .latched_page (latched_page),
    .start_addr   (start_addr),
    .start_mu     (start_mu),
    .freq_init    (freq_init),
    .state        (state),
    .in_packet    (in_packet)
  );

  // SAMPLE BUFFER
  logic                         live_valid;
  logic [IQ_WIDTH-1:0]          live_i;
  logic [IQ_WIDTH-1:0]          live_q;
  logic [SAMPLE_ADDR_WIDTH-1:0] live_addr;
  logic [SAMPLE_ADDR_WIDTH-1:0] write_addr;
  logic                         sample_read_en;
  logic [SAMPLE_ADDR_WIDTH-1:0] sample_read_addr;
  logic                         sample_read_valid;
  logic [IQ_WIDTH-1:0]          sample_read_i;
  logic [IQ_WIDTH-1:0]          sample_read_q;

  sample_buffer u_sample_buffer (
    .clk          (gated_clk),
    .free_clk     (clk),
    .clock_enable (gate_enable),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (clear),
    .sample_valid (iq_valid),
    .sample_i     (iq_i),
    .sample_q     (iq_q),
    .live_valid   (live_valid),
    .live_i       (live_i),
    .live_q       (live_q),
    .live_addr    (live_addr),
    .write_addr   (write_addr),
    .read_en      (sample_read_en),
    .read_addr    (sample_read_addr),
    .read_valid   (sample_read_valid),
    .read_i       (sample_read_i),
    .read_q       (sample_read_q)
  );

  // PREAMBLE CORRELATOR
  preamble_correlator u_preamble_correlator (
    .clk        (gated_clk),
    .free_clk   (clk),
    .clock_enable(gate_enable),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clear      (clear),
    .arm        (arm),
    .live_valid (live_valid),
    .live_i     (live_i),
    .live_q     (live_q),
    .live_addr  (live_addr),
    .found      (found),
    .set_index  (found_set),
    .start_addr (found_addr),
    .start_mu   (found_mu),
    .freq_init  (found_freq)
  );

  // INTERPOLATOR
  logic                    y_valid;
  logic [2:0]              y_index;
  logic [INTERP_WIDTH-1:0] y_i;
  logic [INTERP_WIDTH-1:0] y_q;
  logic                    disc_valid;
  logic [15:0]             disc;
  logic                    timing_valid;
  logic [TIMING_WIDTH-1:0] timing_error;

  farrow_interpolator u_farrow_interpolator (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (start),
    .start_addr   (start_addr),
    .start_mu     (start_mu),
    .write_addr   (write_addr),
    .read_en      (sample_read_en),
    .read_addr    (sample_read_addr),
    .read_valid   (sample_read_valid),
    .read_i       (sample_read_i),
    .read_q       (sample_read_q),
    .y_valid      (y_valid),
    .y_index      (y_index),
    .y_i          (y_i),
    .y_q          (y_q),
    .disc_valid   (disc_valid),
    .disc         (disc),
    .timing_valid (timing_valid),
    .timing_error (timing_error)
  );

  // MATCHED FILTERS
  logic                       z_valid;
  logic [8*MF_WIDTH-1:0]      z_i;
  logic [8*MF_WIDTH-1:0]      z_q;
  logic [15:0]                z_disc;

  matched_filter_bank u_matched_filter_bank (
    .clk            (gated_clk),
    .free_clk       (clk),
    .clock_enable   (gate_enable),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .clear          (clear),
    .start          (start),
    .set_index      (set_index),
    .page           (latched_page),
    .y_valid        (y_valid),
    .y_index        (y_index),
    .y_i            (y_i),
    .y_q            (y_q),
    .disc_valid     (disc_valid),
    .disc           (disc),
    .coef_read_en   (coef_read_en),
    .coef_read_addr (coef_read_addr),
    .coef_read_data (coef_read_data),
    .z_valid        (z_valid),
    .z_i            (z_i),
    .z_q            (z_q),
    .z_disc         (z_disc)
  );

  // TRELLIS
  logic                  decision_valid;
  logic [NUM_STATES-1:0] decisions;
  logic [3:0]            best_state;

  trellis u_trellis (
    .clk            (gated_clk),
    .free_clk       (clk),
    .clock_enable   (gate_enable),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .clear          (clear),
    .start          (start),
    .set_index      (set_index),
    .freq_init      (freq_init),
    .z_valid        (z_valid),
    .z_i            (z_i),
    .z_q            (z_q),
    .z_disc         (z_disc),
    .decision_valid (decision_valid),
    .decisions      (decisions),
    .best_state     (best_state),
    .timing_valid   (timing_valid),
    .timing_error   (timing_error)
  );

  // SURVIVOR MEMORY AND OUTPUT
  survivor_memory u_survivor_memory (
    .clk            (gated_clk),
    .free_clk       (clk),
    .clock_enable   (gate_enable),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .clear          (clear),
    .start          (start),
    .set_index      (set_index),
    .decision_valid (decision_valid),
    .decisions      (decisions),
    .best_state     (best_state),
    .drop           (drop),
    .max_bits       (max_bits),
    .packet_done    (packet_done),
    .overflow       (overflow),
    .bit_data       (bit_data),
    .bit_valid      (bit_valid),
    .bit_sync       (bit_sync),
    .bit_index      (bit_index),
    .bit_ready      (bit_ready),
    .bit_end        (bit_end),
    .end_request    (end_request)
  );

endmodule
