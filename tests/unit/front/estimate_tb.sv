// Testbench of the serial CORDIC and divider against the model's functions.
`timescale 1ns/1ps

module estimate_tb
  import gfsk_demod_tables_pkg::RATIO_SHIFT;
  import gfsk_demod_tables_pkg::RATIO_WIDTH;
;

  localparam int INPUT_WIDTH = 26;
  localparam int WIDTH       = INPUT_WIDTH + 2;
  localparam int MAX_VECTORS = 8192;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  logic                          rst_n;
  logic                          cordic_start;
  logic signed [INPUT_WIDTH-1:0] x_in;
  logic signed [INPUT_WIDTH-1:0] y_in;
  logic                          cordic_done;
  logic [15:0]                   angle;
  logic [WIDTH-1:0]              magnitude;
  logic                          divider_load;
  logic                          divider_start;
  logic [WIDTH-1:0]              divisor;
  logic                          divider_done;
  logic [RATIO_WIDTH-1:0]        quotient;

  cordic_vector #(
    .INPUT_WIDTH (INPUT_WIDTH)
  ) u_cordic (
    .clk, .rst_n, .clear (1'b0), .start (cordic_start), .x_in, .y_in,
    .done (cordic_done), .angle, .magnitude
  );

  serial_divider #(
    .WIDTH          (WIDTH),
    .SHIFT          (RATIO_SHIFT),
    .QUOTIENT_WIDTH (RATIO_WIDTH)
  ) u_divider (
    .clk, .rst_n, .clear (1'b0), .load (divider_load), .dividend (magnitude),
    .start (divider_start), .divisor, .done (divider_done), .quotient
  );

  string        vectors;
  logic [143:0] table_rows [MAX_VECTORS];   // {x, y, angle, magnitude, divisor, ratio}
  logic [19:0]  count [1];
  int           failures;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "estimate_tb: no +vectors=DIR");
    end
    $readmemh({vectors, "/estimate.hex"}, table_rows);
    $readmemh({vectors, "/count.hex"}, count);
    failures      = 0;
    rst_n         = 1'b0;
    cordic_start  = 1'b0;
    divider_load  = 1'b0;
    divider_start = 1'b0;
    x_in          = '0;
    y_in          = '0;
    divisor       = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int row = 0; row < int'(count[0]); row++) begin
      @(posedge clk);
      #1;
      x_in         = INPUT_WIDTH'(table_rows[row][143:116]);
      y_in         = INPUT_WIDTH'(table_rows[row][115:88]);
      cordic_start = 1'b1;
      @(posedge clk);
      #1;
      cordic_start = 1'b0;
      x_in         = 'x;
      y_in         = 'x;
      wait (cordic_done);
      if (angle !== table_rows[row][87:72] || magnitude !== table_rows[row][71:44]) begin
        $error("estimate_tb: vector %0d gives angle %0d magnitude %0d, expected %0d and %0d",
               row, angle, magnitude, table_rows[row][87:72], table_rows[row][71:44]);
        failures++;
      end

      @(posedge clk);
      #1;
      divider_load = 1'b1;
      @(posedge clk);
      #1;
      divider_load  = 1'b0;
      divider_start = 1'b1;
      divisor       = table_rows[row][43:16];
      @(posedge clk);
      #1;
      divider_start = 1'b0;
      wait (divider_done);
      if (quotient !== table_rows[row][RATIO_WIDTH-1:0]) begin
        $error("estimate_tb: vector %0d divides %0d by %0d to %0d, expected %0d",
               row, magnitude, divisor, quotient, table_rows[row][RATIO_WIDTH-1:0]);
        failures++;
      end
      @(posedge clk);
      #1;
      divisor = 'x;
    end

    if (failures != 0) begin
      $fatal(1, "estimate_tb: FAILED with %0d errors", failures);
    end
    $display("estimate_tb: %0d vectors through the CORDIC and the divider bit-exact", count[0]);
    $finish;
  end

endmodule
