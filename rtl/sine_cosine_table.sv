// Registered sine and cosine of a survivor phase, read from the generated sine table.
module sine_cosine_table
  import gfsk_demod_pkg::*;
  import gfsk_demod_tables_pkg::*;
(
  input  logic                         clk,
  input  logic [7:0]                   phase_index,  // phase[11:4]
  output logic signed [TRIG_WIDTH-1:0] sine,
  output logic signed [TRIG_WIDTH-1:0] cosine
);

  localparam logic [7:0] QUARTER_TURN = 8'd64;

  logic [7:0] cosine_index;

  assign cosine_index = phase_index + QUARTER_TURN;

  always_ff @(posedge clk) begin
    sine   <= SINE_TABLE[TRIG_WIDTH*phase_index +: TRIG_WIDTH];
    cosine <= SINE_TABLE[TRIG_WIDTH*cosine_index +: TRIG_WIDTH];
  end

endmodule
