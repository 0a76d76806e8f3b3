// Rotation of one filter output by exp(-j phase), giving a branch metric and a phase error.
module branch_rotator
  import gfsk_demod_pkg::*;
  import gfsk_demod_tables_pkg::*;
#(
  parameter int ERROR_WIDTH = 14
) (
  input  logic                           clk,
  input  logic signed [MF_WIDTH-1:0]     z_i,
  input  logic signed [MF_WIDTH-1:0]     z_q,
  input  logic signed [TRIG_WIDTH-1:0]   sine,
  input  logic signed [TRIG_WIDTH-1:0]   cosine,
  output logic signed [BRANCH_WIDTH-1:0] branch_metric,  // from the sum register, not registered
  output logic signed [ERROR_WIDTH-1:0]  phase_error
);

  // The sine table stays within +/-511, so each sum of two products is
  // below 2^25 in magnitude and fits the product width.
  localparam int SUM_WIDTH = MF_WIDTH + TRIG_WIDTH;

  localparam logic signed [SUM_WIDTH-1:0] METRIC_MAX = SUM_WIDTH'(2**(BRANCH_WIDTH-1) - 1);
  localparam logic signed [SUM_WIDTH-1:0] METRIC_MIN = -SUM_WIDTH'(2**(BRANCH_WIDTH-1));

  logic signed [SUM_WIDTH-1:0] i_cosine;
  logic signed [SUM_WIDTH-1:0] q_sine;
  logic signed [SUM_WIDTH-1:0] q_cosine;
  logic signed [SUM_WIDTH-1:0] i_sine;
  logic signed [SUM_WIDTH-1:0] real_sum;
  logic signed [SUM_WIDTH-1:0] imag_sum;
  logic signed [SUM_WIDTH-1:0] real_scaled;

  // MULTIPLY AND ADD
  assign i_cosine = z_i * cosine;
  assign q_sine   = z_q * sine;
  assign q_cosine = z_q * cosine;
  assign i_sine   = z_i * sine;

  always_ff @(posedge clk) begin
    real_sum <= i_cosine + q_sine;
    imag_sum <= q_cosine - i_sine;
  end

  // SCALE AND SATURATE
  // The phase error is not saturated. With ERR_SHIFT at 12 or more,
  // |imag_sum| >>> ERR_SHIFT stays below 2^13 and always fits.
  assign real_scaled = real_sum >>> BM_SHIFT;
  assign phase_error = ERROR_WIDTH'(imag_sum >>> ERR_SHIFT);

  always_comb begin
    if (real_scaled > METRIC_MAX) begin
      branch_metric = {1'b0, {(BRANCH_WIDTH-1){1'b1}}};
    end else if (real_scaled < METRIC_MIN) begin
      branch_metric = {1'b1, {(BRANCH_WIDTH-1){1'b0}}};
    end else begin
      branch_metric = real_scaled[BRANCH_WIDTH-1:0];
    end
  end

endmodule
