// Serial CORDIC in vectoring mode, giving the angle and the scaled magnitude of a vector.
module cordic_vector
  import gfsk_demod_tables_pkg::CORDIC_ITERATIONS;
  import gfsk_demod_tables_pkg::CORDIC_ANGLE_TABLE;
#(
  parameter int INPUT_WIDTH = 26,
  parameter int ANGLE_WIDTH = 16
) (
  input  logic                         clk,
  input  logic                         free_clk,
  input  logic                         clock_enable,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         clear,
  input  logic                         start,
  input  logic signed [INPUT_WIDTH-1:0] x_in,
  input  logic signed [INPUT_WIDTH-1:0] y_in,
  output logic                         done,        // pulse, results held until the next start
  output logic [ANGLE_WIDTH-1:0] angle,       // 2^ANGLE_WIDTH is one turn
  output logic [INPUT_WIDTH+1:0]       magnitude    // 1.6468 times the length
);

  localparam int WIDTH       = INPUT_WIDTH + 2;
  localparam int ENTRY_WIDTH = $bits(CORDIC_ANGLE_TABLE) / CORDIC_ITERATIONS;
  localparam int COUNT_WIDTH = $clog2(CORDIC_ITERATIONS + 1);

  logic                        turning;
  logic                        busy;
  logic [COUNT_WIDTH-1:0]      iteration;
  logic signed [WIDTH-1:0]     x;
  logic signed [WIDTH-1:0]     y;
  logic signed [WIDTH-1:0]     x_shifted;
  logic signed [WIDTH-1:0]     y_shifted;
  logic [ENTRY_WIDTH-1:0]      step_angle;
  logic                        last;
  logic                        rotation_clk;

  assign x_shifted  = x >>> iteration;
  assign y_shifted  = y >>> iteration;
  assign step_angle = CORDIC_ANGLE_TABLE[iteration * ENTRY_WIDTH +: ENTRY_WIDTH];
  assign last       = (iteration == COUNT_WIDTH'(CORDIC_ITERATIONS - 1));
  assign magnitude  = x;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turning   <= 1'b0;
      busy      <= 1'b0;
      iteration <= '0;
      done      <= 1'b0;
    end else if (clear) begin
      turning   <= 1'b0;
      busy      <= 1'b0;
      iteration <= '0;
      done      <= 1'b0;
    end else begin
      done    <= busy && last;
      turning <= start;
      if (turning) begin
        busy      <= 1'b1;
        iteration <= '0;
      end else if (busy) begin
        busy      <= !last;
        iteration <= iteration + COUNT_WIDTH'(1);
      end
    end
  end

  // ROTATIONS
  // A vector in the left half-plane is turned by half a turn first, so the
  // iterations only have to cover a quarter turn either way. The turn takes
  // a cycle of its own to keep the negation off the input path.
  clock_gate u_rotation_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (start || (turning && x[WIDTH-1]) || (busy && !turning))),
    .test_enable (test_mode),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    if (start) begin
      x     <= WIDTH'(x_in);
      y     <= WIDTH'(y_in);
      angle <= '0;
    end else if (turning) begin
      x     <= -x;
      y     <= -y;
      angle <= ANGLE_WIDTH'(1) << (ANGLE_WIDTH - 1);
    end else begin
      if (!y[WIDTH-1]) begin
        x     <= x + y_shifted;
        y     <= y - x_shifted;
        angle <= angle + ANGLE_WIDTH'(step_angle);
      end else begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        angle <= angle - ANGLE_WIDTH'(step_angle);
      end
    end
  end

endmodule
