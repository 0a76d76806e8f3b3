// Add-compare-select of all 16 trellis states in one cycle, with modulo path metrics.
module add_compare_select
  import gfsk_demod_pkg::*;
(
  input  logic                                            free_clk,
  input  logic                                            clock_enable,
  input  logic                                            test_mode,
  input  logic                                            start,          // zero every path metric
  input  logic                                            enable,
  input  logic [2*NUM_STATES-1:0][BRANCH_WIDTH-1:0]       branch_metrics, // branch 2p+b
  output logic [NUM_STATES-1:0][METRIC_WIDTH-1:0]         path_metrics,
  output logic [NUM_STATES-1:0]                           decisions
);

  logic [NUM_STATES-1:0][METRIC_WIDTH-1:0] next_metrics;
  logic [NUM_STATES-1:0]                   next_decisions;

  // ADD, COMPARE, SELECT
  // State s comes from {0, s[3:1]} or {1, s[3:1]} with new bit s[0]. The
  // upper predecessor wins only when its sum is larger modulo 2^18.
  always_comb begin
    for (int state = 0; state < NUM_STATES; state++) begin
      logic [3:0]              lower;
      logic [3:0]              upper;
      logic [METRIC_WIDTH-1:0] lower_sum;
      logic [METRIC_WIDTH-1:0] upper_sum;
      logic [METRIC_WIDTH-1:0] difference;

      lower      = 4'(state >> 1);
      upper      = lower | 4'd8;
      lower_sum  = path_metrics[lower] + METRIC_WIDTH'(signed'(branch_metrics[{lower, state[0]}]));
      upper_sum  = path_metrics[upper] + METRIC_WIDTH'(signed'(branch_metrics[{upper, state[0]}]));
      difference = upper_sum - lower_sum;

      next_decisions[state] = !difference[METRIC_WIDTH-1] && (difference != '0);
      next_metrics[state]   = next_decisions[state] ? upper_sum : lower_sum;
    end
  end

  // The metrics change once a step, and at the packet start
  logic metric_clk;

  clock_gate u_metric_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (start || enable)),
    .test_enable (test_mode),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    if (start) begin
      path_metrics <= '0;
    end else begin
      path_metrics <= next_metrics;
    end
  end

  always_ff @(posedge metric_clk) begin
    if (enable) begin
      decisions <= next_decisions;
    end
  end

endmodule
