// Serial restoring divider giving a scaled unsigned quotient, clipped to its width.
module serial_divider #(
  parameter int WIDTH          = 28,
  parameter int SHIFT          = 8,     // the dividend is taken times 2^SHIFT
  parameter int QUOTIENT_WIDTH = 12     // greater than SHIFT
) (
  input  logic                      clk,
  input  logic                      free_clk,
  input  logic                      clock_enable,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      clear,
  input  logic                      load,       // takes the dividend
  input  logic [WIDTH-1:0]          dividend,
  input  logic                      start,      // divides
  input  logic [WIDTH-1:0]          divisor,    // held from start to done
  output logic                      done,       // pulse, quotient held until the next load
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int LOW_BITS    = QUOTIENT_WIDTH - SHIFT;
  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  // The scaled dividend is split into the part above the quotient bits,
  // which starts the remainder, and the QUOTIENT_WIDTH bits shifted in one
  // a step. The quotient fills the low register from the right as they go.
  // Below the divisor, the remainder and one more bit stay within WIDTH + 1
  // bits, so the trial subtraction needs no wider result.
  logic                      busy;
  logic [COUNT_WIDTH-1:0]    remaining;
  logic [WIDTH-1:0]          remainder;
  logic [QUOTIENT_WIDTH-1:0] work;
  logic [WIDTH:0]            trial;
  logic                      fits;
  logic                      saturate;
  logic                      datapath_clk;

  assign trial    = {remainder, work[QUOTIENT_WIDTH-1]} - {1'b0, divisor};
  assign fits     = !trial[WIDTH];
  assign saturate = (remainder >= divisor);
  assign quotient = work;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      remaining <= '0;
      done      <= 1'b0;
    end else if (clear) begin
      busy      <= 1'b0;
      remaining <= '0;
      done      <= 1'b0;
    end else begin
      done <= (start && saturate) || (busy && remaining == COUNT_WIDTH'(1));
      if (start) begin
        busy      <= !saturate;
        remaining <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      end else if (busy) begin
        busy      <= (remaining != COUNT_WIDTH'(1));
        remaining <= remaining - COUNT_WIDTH'(1);
      end
    end
  end

  // DATAPATH
  // A quotient that does not fit is known before the first step, because
  // the remainder would start at or above the divisor. The gate opens on
  // every start and the registers still test saturate, to keep the divisor
  // comparison off the gate's enable.
  clock_gate u_datapath_gate (
    .clk         (free_clk),
    .enable      (clock_enable && (load || start || busy)),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (load) begin
      remainder <= dividend >> LOW_BITS;
      work      <= {dividend[LOW_BITS-1:0], SHIFT'(0)};
    end else if (start && saturate) begin
      work <= '1;
    end else if (busy) begin
      if (fits) begin
        remainder <= trial[WIDTH-1:0];
      end else begin
        remainder <= {remainder[WIDTH-2:0], work[QUOTIENT_WIDTH-1]};
      end
      work <= {work[QUOTIENT_WIDTH-2:0], fits};
    end
  end

endmodule
