// Per-survivor carrier phase and frequency, updated from the chosen branch after each add-compare-select.
module survivor_phase_update
  import gfsk_demod_pkg::*;
  import gfsk_demod_tables_pkg::*;
#(
  parameter int ERROR_WIDTH = 14
) (
  input  logic                                       free_clk,
  input  logic                                       clock_enable,
  input  logic                                       test_mode,
  input  logic                                       start,         // load the initial phases and frequency
  input  logic [2:0]                                 set_index,
  input  logic [FREQ_WIDTH-1:0]                      freq_init,
  input  logic                                       enable,
  input  logic [NUM_STATES-1:0]                      decisions,
  input  logic [2*NUM_STATES-1:0][ERROR_WIDTH-1:0]   phase_errors,  // branch 2p+b
  output logic [NUM_STATES-1:0][PHASE_WIDTH-1:0]     phases
);

  logic [2:0]                                set;
  logic [NUM_STATES-1:0][FREQ_WIDTH-1:0]     freqs;
  logic [NUM_STATES-1:0][PHASE_WIDTH-1:0]    next_phases;
  logic [NUM_STATES-1:0][FREQ_WIDTH-1:0]     next_freqs;

  // PHASE AND FREQUENCY OF THE CHOSEN BRANCH
  always_comb begin
    for (int state = 0; state < NUM_STATES; state++) begin
      logic [3:0]                      predecessor;
      logic [5:0]                      step_index;
      logic [PHASE_WIDTH-1:0]          phase_step;
      logic signed [ERROR_WIDTH-1:0]   error;
      logic [PHASE_WIDTH-1:0]          proportional;
      logic signed [FREQ_WIDTH:0]      freq_sum;

      predecessor  = {decisions[state], 3'(state >> 1)};
      step_index   = {set, 3'(state)};
      phase_step   = PHASE_STEP_TABLE[PHASE_WIDTH*step_index +: PHASE_WIDTH];
      error        = signed'(phase_errors[{predecessor, state[0]}]);
      proportional = PHASE_WIDTH'(error >>> KP_SHIFT);
      freq_sum     = (FREQ_WIDTH+1)'(signed'(freqs[predecessor])) + (FREQ_WIDTH+1)'(error >>> KI_SHIFT);

      next_phases[state] = phases[predecessor] + phase_step + freqs[predecessor][FREQ_WIDTH-1 -: PHASE_WIDTH] + proportional;

      if (freq_sum[FREQ_WIDTH] != freq_sum[FREQ_WIDTH-1]) begin
        next_freqs[state] = {freq_sum[FREQ_WIDTH], {(FREQ_WIDTH-1){~freq_sum[FREQ_WIDTH]}}};
      end else begin
        next_freqs[state] = freq_sum[FREQ_WIDTH-1:0];
      end
    end
  end

  // SURVIVOR REGISTERS
  // State s starts at s/16 of a turn, so one of the sixteen lies within
  // 1/32 turn of the carrier and the wrong ones lose during the preamble.
  logic survivor_clk;

  clock_gate u_survivor_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (start || enable)),
    .test_enable (test_mode),
    .gated_clk   (survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    if (start) begin
      for (int state = 0; state < NUM_STATES; state++) begin
        phases[state] <= PHASE_WIDTH'(state << (PHASE_WIDTH - 4));
        freqs[state]  <= freq_init;
      end
    end else begin
      phases <= next_phases;
      freqs  <= next_freqs;
    end
  end

  always_ff @(posedge survivor_clk) begin
    if (start) begin
      set <= set_index;
    end
  end

endmodule
