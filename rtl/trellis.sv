// Sixteen-state coherent trellis with per-survivor phase tracking and a timing error output.
module trellis
  import gfsk_demod_pkg::*;
  import gfsk_demod_tables_pkg::*;
(
  input  logic                              clk,
  input  logic                              free_clk,
  input  logic                              clock_enable,    // enable of the gate in front of clk
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              clear,
  input  logic                              start,           // pulse at packet start
  input  logic [2:0]                        set_index,
  input  logic [FREQ_WIDTH-1:0]             freq_init,
  input  logic                              z_valid,
  input  logic [NUM_WAVEFORMS*MF_WIDTH-1:0] z_i,             // held until the next z_valid
  input  logic [NUM_WAVEFORMS*MF_WIDTH-1:0] z_q,
  input  logic [MF_WIDTH-1:0]               z_disc,
  output logic                              decision_valid,  // one pulse a step
  output logic [NUM_STATES-1:0]             decisions,
  output logic [3:0]                        best_state,
  output logic                              timing_valid,
  output logic [TIMING_WIDTH-1:0]           timing_error
);

  localparam int ERROR_WIDTH = 14;
  localparam int ROTATORS    = 4;
  localparam int GROUPS      = 2 * NUM_STATES / ROTATORS;

  logic                                      lookup_valid;
  logic [2:0]                                lookup_group;
  logic                                      multiply_valid;
  logic                                      multiply_odd;    // group 1, 3, 5 or 7
  logic                                      multiply_last;
  logic                                      store_valid;
  logic                                      store_last;
  logic                                      acs_valid;
  logic                                      update_valid;
  logic                                      search_valid;

  logic [NUM_STATES-1:0][PHASE_WIDTH-1:0]    phases;
  logic [1:0][7:0]                           phase_indexes;
  logic [1:0][TRIG_WIDTH-1:0]                sines;
  logic [1:0][TRIG_WIDTH-1:0]                cosines;
  logic [ROTATORS-1:0][BRANCH_WIDTH-1:0]     rotated_metrics;
  logic [ROTATORS-1:0][ERROR_WIDTH-1:0]      rotated_errors;
  logic [GROUPS-1:0][ROTATORS-1:0][BRANCH_WIDTH-1:0] metric_store;
  logic [GROUPS-1:0][ROTATORS-1:0][ERROR_WIDTH-1:0]  error_store;
  logic [NUM_STATES-1:0][METRIC_WIDTH-1:0]   path_metrics;

  // STEP SCHEDULE
  // A step starts on z_valid. Group g rotates the branches of states 2g and
  // 2g+1: lookup in cycle g+1, multiply in g+2, store in g+3. The
  // add-compare-select follows the last store.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid   <= 1'b0;
      lookup_group   <= '0;
      multiply_valid <= 1'b0;
      multiply_odd   <= 1'b0;
      multiply_last  <= 1'b0;
      store_valid    <= 1'b0;
      store_last     <= 1'b0;
      acs_valid      <= 1'b0;
      update_valid   <= 1'b0;
      search_valid   <= 1'b0;
      decision_valid <= 1'b0;
      timing_valid   <= 1'b0;
    end else if (clear || start) begin
      lookup_valid   <= 1'b0;
      lookup_group   <= '0;
      multiply_valid <= 1'b0;
      multiply_odd   <= 1'b0;
      multiply_last  <= 1'b0;
      store_valid    <= 1'b0;
      store_last     <= 1'b0;
      acs_valid      <= 1'b0;
      update_valid   <= 1'b0;
      search_valid   <= 1'b0;
      decision_valid <= 1'b0;
      timing_valid   <= 1'b0;
    end else begin
      if (z_valid) begin
        lookup_valid <= 1'b1;
        lookup_group <= '0;
      end else if (lookup_valid) begin
        lookup_valid <= (lookup_group != 3'(GROUPS - 1));
        lookup_group <= lookup_group + 3'd1;
      end
      multiply_valid <= lookup_valid;
      multiply_odd   <= lookup_group[0];
      multiply_last  <= lookup_valid && (lookup_group == 3'(GROUPS - 1));
      store_valid    <= multiply_valid;
      store_last     <= multiply_last;
      acs_valid      <= store_last;
      update_valid   <= acs_valid;
      search_valid   <= update_valid;
      decision_valid <= search_valid;
      timing_valid   <= decision_valid;
    end
  end

  // SINE AND COSINE
  assign phase_indexes[0] = phases[2*lookup_group][PHASE_WIDTH-1 -: 8];
  assign phase_indexes[1] = phases[2*lookup_group+1][PHASE_WIDTH-1 -: 8];

  for (genvar side = 0; side < 2; side++) begin : g_table
    sine_cosine_table u_table (
      .clk         (clk),
      .phase_index (phase_indexes[side]),
      .sine        (sines[side]),
      .cosine      (cosines[side])
    );
  end

  // ROTATORS
  // Rotator k takes branch (2g + k/2, k%2), whose waveform is 4*(g%2) + k.
  for (genvar rotator = 0; rotator < ROTATORS; rotator++) begin : g_rotator
    logic [MF_WIDTH-1:0] filter_i;
    logic [MF_WIDTH-1:0] filter_q;

    assign filter_i = multiply_odd ? z_i[MF_WIDTH*(rotator+4) +: MF_WIDTH] : z_i[MF_WIDTH*rotator +: MF_WIDTH];
    assign filter_q = multiply_odd ? z_q[MF_WIDTH*(rotator+4) +: MF_WIDTH] : z_q[MF_WIDTH*rotator +: MF_WIDTH];

    branch_rotator #(
      .ERROR_WIDTH (ERROR_WIDTH)
    ) u_rotator (
      .clk           (clk),
      .z_i           (filter_i),
      .z_q           (filter_q),
      .sine          (sines[rotator/2]),
      .cosine        (cosines[rotator/2]),
      .branch_metric (rotated_metrics[rotator]),
      .phase_error   (rotated_errors[rotator])
    );
  end

  // BRANCH STORE
  // Shifted in one group at a time, so after the eighth group entry 4g+k
  // holds branch 2p+b of the add-compare-select.
  logic store_clk;

  clock_gate u_store_gate (
    .clk         (free_clk),
    .enable      (clock_enable && store_valid),
    .test_enable (test_mode),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    metric_store <= {rotated_metrics, metric_store[GROUPS-1:1]};
    error_store  <= {rotated_errors, error_store[GROUPS-1:1]};
  end

  // ADD-COMPARE-SELECT
  add_compare_select u_acs (
    .free_clk       (free_clk),
    .clock_enable   (clock_enable),
    .test_mode      (test_mode),
    .start          (start),
    .enable         (acs_valid),
    .branch_metrics (metric_store),
    .path_metrics   (path_metrics),
    .decisions      (decisions)
  );

  // PHASE UPDATE
  survivor_phase_update #(
    .ERROR_WIDTH (ERROR_WIDTH)
  ) u_phase_update (
    .free_clk     (free_clk),
    .clock_enable (clock_enable),
    .test_mode    (test_mode),
    .start        (start),
    .set_index    (set_index),
    .freq_init    (freq_init),
    .enable       (update_valid),
    .decisions    (decisions),
    .phase_errors (error_store),
    .phases       (phases)
  );

  // BEST STATE
  best_state_search u_search (
    .clk          (clk),
    .path_metrics (path_metrics),
    .best_state   (best_state)
  );

  // TIMING ERROR
  // Bits 2 and 1 of the best state are b[k-1] and b[k]. Only a transition
  // carries timing information, and a falling one negates the discriminator.
  always_ff @(posedge clk) begin
    logic signed [MF_WIDTH:0] signed_disc;

    if (best_state[2] == best_state[1]) begin
      signed_disc = '0;
    end else if (best_state[1]) begin
      signed_disc = (MF_WIDTH+1)'(signed'(z_disc));
    end else begin
      signed_disc = -(MF_WIDTH+1)'(signed'(z_disc));
    end

    if (signed_disc > (MF_WIDTH+1)'(2**(TIMING_WIDTH-1) - 1)) begin
      timing_error <= {1'b0, {(TIMING_WIDTH-1){1'b1}}};
    end else if (signed_disc < -(MF_WIDTH+1)'(2**(TIMING_WIDTH-1))) begin
      timing_error <= {1'b1, {(TIMING_WIDTH-1){1'b0}}};
    end else begin
      timing_error <= signed_disc[TIMING_WIDTH-1:0];
    end
  end

endmodule
