// Largest of the 16 path metrics by modulo comparison, two tree levels a cycle.
module best_state_search
  import gfsk_demod_pkg::*;
(
  input  logic                                    clk,
  input  logic [NUM_STATES-1:0][METRIC_WIDTH-1:0] path_metrics,
  output logic [3:0]                              best_state
);

  localparam int GROUPS = NUM_STATES / 4;

  logic [GROUPS-1:0][METRIC_WIDTH-1:0] group_metrics;
  logic [GROUPS-1:0][METRIC_WIDTH-1:0] group_maximums;
  logic [GROUPS-1:0][1:0]              group_members;
  logic [GROUPS-1:0][1:0]              group_winners;
  logic [1:0]                          final_group;

  // Ties keep the lower state, matching a scan from state 0 upwards.
  function automatic logic beats(input logic [METRIC_WIDTH-1:0] challenger,
                                 input logic [METRIC_WIDTH-1:0] holder);
    logic [METRIC_WIDTH-1:0] difference;
    difference = challenger - holder;
    return !difference[METRIC_WIDTH-1] && (difference != '0);
  endfunction

  // FIRST LEVEL, 16 TO 4
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic                    pick_low;
      logic                    pick_high;
      logic [METRIC_WIDTH-1:0] low_metric;
      logic [METRIC_WIDTH-1:0] high_metric;

      pick_low    = beats(path_metrics[4*group+1], path_metrics[4*group]);
      pick_high   = beats(path_metrics[4*group+3], path_metrics[4*group+2]);
      low_metric  = pick_low ? path_metrics[4*group+1] : path_metrics[4*group];
      high_metric = pick_high ? path_metrics[4*group+3] : path_metrics[4*group+2];

      if (beats(high_metric, low_metric)) begin
        group_members[group]  = {1'b1, pick_high};
        group_maximums[group] = high_metric;
      end else begin
        group_members[group]  = {1'b0, pick_low};
        group_maximums[group] = low_metric;
      end
    end
  end

  always_ff @(posedge clk) begin
    group_winners <= group_members;
    group_metrics <= group_maximums;
  end

  // SECOND LEVEL, 4 TO 1
  always_comb begin
    logic                    pick_low;
    logic                    pick_high;
    logic [METRIC_WIDTH-1:0] low_metric;
    logic [METRIC_WIDTH-1:0] high_metric;

    pick_low    = beats(group_metrics[1], group_metrics[0]);
    pick_high   = beats(group_metrics[3], group_metrics[2]);
    low_metric  = pick_low ? group_metrics[1] : group_metrics[0];
    high_metric = pick_high ? group_metrics[3] : group_metrics[2];

    if (beats(high_metric, low_metric)) begin
      final_group = {1'b1, pick_high};
    end else begin
      final_group = {1'b0, pick_low};
    end
  end

  always_ff @(posedge clk) begin
    best_state <= {final_group, group_winners[final_group]};
  end

endmodule
