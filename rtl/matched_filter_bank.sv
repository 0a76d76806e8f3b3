// Correlates each symbol's eight interpolated samples with the eight waveforms of the packet's filter set.
module matched_filter_bank
  import gfsk_demod_pkg::*;
  import gfsk_demod_tables_pkg::MF_SHIFT;
(
  input  logic                         clk,
  input  logic                         free_clk,
  input  logic                         clock_enable,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         clear,
  input  logic                         start,
  input  logic [2:0]                   set_index,
  input  logic                         page,
  input  logic                         y_valid,
  input  logic [2:0]                   y_index,
  input  logic [INTERP_WIDTH-1:0]      y_i,
  input  logic [INTERP_WIDTH-1:0]      y_q,
  input  logic                         disc_valid,
  input  logic [15:0]                  disc,
  output logic                         coef_read_en,
  output logic [COEF_ADDR_WIDTH-1:0]   coef_read_addr,
  input  logic [31:0]                  coef_read_data,
  output logic                         z_valid,
  output logic [8*MF_WIDTH-1:0]        z_i,
  output logic [8*MF_WIDTH-1:0]        z_q,
  output logic [15:0]                  z_disc
);

  localparam int PRODUCT_WIDTH = INTERP_WIDTH + COEF_WIDTH;
  localparam int PAIR_WIDTH    = PRODUCT_WIDTH + 2;
  localparam int ACC_WIDTH     = PRODUCT_WIDTH + 4;
  localparam logic signed [ACC_WIDTH-1:0] Z_MAX = ACC_WIDTH'(2 ** (MF_WIDTH - 1) - 1);
  localparam logic signed [ACC_WIDTH-1:0] Z_MIN = -ACC_WIDTH'(2 ** (MF_WIDTH - 1));

  // PACKET SETTINGS
  logic       page_q;
  logic [2:0] set_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_q <= 1'b0;
      set_q  <= '0;
    end else if (start) begin
      page_q <= page;
      set_q  <= set_index;
    end
  end

  // SAMPLE CAPTURE
  // Each sample is held until its tap pair has been read, which is before
  // the next symbol's sample of the same index arrives.
  logic signed [INTERP_WIDTH-1:0] capture_i [SAMPLES_PER_SYMBOL];
  logic signed [INTERP_WIDTH-1:0] capture_q [SAMPLES_PER_SYMBOL];
  logic [15:0]                    capture_disc;
  logic                           capture_clk;
  logic                           disc_clk;

  clock_gate u_capture_gate (
    .clk         (free_clk),
    .enable      (clock_enable && y_valid),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_i[y_index] <= y_i;
    capture_q[y_index] <= y_q;
  end

  clock_gate u_disc_gate (
    .clk         (free_clk),
    .enable      (clock_enable && disc_valid),
    .test_enable (test_mode),
    .gated_clk   (disc_clk)
  );

  always_ff @(posedge disc_clk) begin
    capture_disc <= disc;
  end

  // COEFFICIENT READS
  // The reads go tap pair by tap pair, all eight waveforms of a pair in a
  // row, and start with the symbol's second sample. That keeps the timing
  // error of a symbol ahead of the next-but-one symbol's start. Pair j is
  // used 8j+3 cycles after y[1], so y[2j+1] must have arrived by then.
  logic [4:0] read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_en   <= 1'b0;
      coef_read_addr <= '0;
      read_count     <= '0;
    end else if (clear) begin
      coef_read_en   <= 1'b0;
      read_count     <= '0;
    end else if (y_valid && y_index == 3'd1) begin
      coef_read_en   <= 1'b1;
      coef_read_addr <= {page_q, set_q, 5'd0};
      read_count     <= 5'd1;
    end else if (coef_read_en) begin
      coef_read_en   <= read_count != 5'd0;
      coef_read_addr <= {page_q, set_q, read_count[2:0], read_count[4:3]};
      read_count     <= read_count + 5'd1;
    end
  end

  // READ DATA TRACKING
  logic [2:0] read_delay;
  logic       data_valid;
  logic [4:0] data_count;

  assign data_valid = read_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      data_count <= '0;
    end else if (clear) begin
      read_delay <= '0;
      data_count <= '0;
    end else begin
      read_delay <= {read_delay[1:0], coef_read_en};
      if (data_valid) begin
        data_count <= data_count + 5'd1;
      end
    end
  end

  // OPERAND REGISTERS
  logic                           operand_valid;
  logic [4:0]                     operand_count;
  logic [31:0]                    operand_coef;
  logic signed [INTERP_WIDTH-1:0] operand_i [2];
  logic signed [INTERP_WIDTH-1:0] operand_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (clear) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      operand_count <= data_count;
      operand_coef  <= coef_read_data;
      operand_i[0]  <= capture_i[{data_count[4:3], 1'b0}];
      operand_i[1]  <= capture_i[{data_count[4:3], 1'b1}];
      operand_q[0]  <= capture_q[{data_count[4:3], 1'b0}];
      operand_q[1]  <= capture_q[{data_count[4:3], 1'b1}];
    end
  end

  // PRODUCTS
  logic signed [COEF_WIDTH-1:0]    tap_i [2];
  logic signed [COEF_WIDTH-1:0]    tap_q [2];
  logic                            product_valid;
  logic [4:0]                      product_count;
  logic signed [PRODUCT_WIDTH-1:0] product_ii [2];
  logic signed [PRODUCT_WIDTH-1:0] product_qq [2];
  logic signed [PRODUCT_WIDTH-1:0] product_iq [2];
  logic signed [PRODUCT_WIDTH-1:0] product_qi [2];

  assign tap_i[0] = operand_coef[7:0];
  assign tap_q[0] = operand_coef[15:8];
  assign tap_i[1] = operand_coef[23:16];
  assign tap_q[1] = operand_coef[31:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_count <= operand_count;
      for (int tap = 0; tap < 2; tap++) begin
        product_ii[tap] <= operand_i[tap] * tap_i[tap];
        product_qq[tap] <= operand_q[tap] * tap_q[tap];
        product_iq[tap] <= operand_i[tap] * tap_q[tap];
        product_qi[tap] <= operand_q[tap] * tap_i[tap];
      end
    end
  end

  // PAIR SUMS
  // The taps are stored conjugated, so each tap is a plain complex product.
  logic                          pair_valid;
  logic [4:0]                    pair_count;
  logic signed [PAIR_WIDTH-1:0]  pair_i;
  logic signed [PAIR_WIDTH-1:0]  pair_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (clear) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      pair_count <= product_count;
      pair_i     <= PAIR_WIDTH'(product_ii[0]) - PAIR_WIDTH'(product_qq[0])
                  + PAIR_WIDTH'(product_ii[1]) - PAIR_WIDTH'(product_qq[1]);
      pair_q     <= PAIR_WIDTH'(product_iq[0]) + PAIR_WIDTH'(product_qi[0])
                  + PAIR_WIDTH'(product_iq[1]) + PAIR_WIDTH'(product_qi[1]);
    end
  end

  // ACCUMULATOR RING
  // One sum per waveform. The ring turns once per pair, so the adder always
  // meets the sum of the waveform that it serves. The last pair leaves the
  // saturated outputs in the ring.
  logic signed [ACC_WIDTH-1:0] ring_i [8];
  logic signed [ACC_WIDTH-1:0] ring_q [8];
  logic signed [ACC_WIDTH-1:0] sum_i;
  logic signed [ACC_WIDTH-1:0] sum_q;
  logic signed [ACC_WIDTH-1:0] shifted_i;
  logic signed [ACC_WIDTH-1:0] shifted_q;
  logic signed [MF_WIDTH-1:0]  scaled_i;
  logic signed [MF_WIDTH-1:0]  scaled_q;
  logic                        first_pair;
  logic                        last_pair;

  assign first_pair = pair_count[4:3] == 2'd0;
  assign last_pair  = pair_count[4:3] == 2'd3;
  assign sum_i      = (first_pair ? '0 : ring_i[7]) + ACC_WIDTH'(pair_i);
  assign sum_q      = (first_pair ? '0 : ring_q[7]) + ACC_WIDTH'(pair_q);
  assign shifted_i  = sum_i >>> MF_SHIFT;
  assign shifted_q  = sum_q >>> MF_SHIFT;

  always_comb begin
    if (shifted_i > Z_MAX) begin
      scaled_i = MF_WIDTH'(Z_MAX);
    end else if (shifted_i < Z_MIN) begin
      scaled_i = MF_WIDTH'(Z_MIN);
    end else begin
      scaled_i = MF_WIDTH'(shifted_i);
    end
    if (shifted_q > Z_MAX) begin
      scaled_q = MF_WIDTH'(Z_MAX);
    end else if (shifted_q < Z_MIN) begin
      scaled_q = MF_WIDTH'(Z_MIN);
    end else begin
      scaled_q = MF_WIDTH'(shifted_q);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      ring_i[0] <= last_pair ? ACC_WIDTH'(scaled_i) : sum_i;
      ring_q[0] <= last_pair ? ACC_WIDTH'(scaled_q) : sum_q;
      for (int slot = 1; slot < 8; slot++) begin
        ring_i[slot] <= ring_i[slot-1];
        ring_q[slot] <= ring_q[slot-1];
      end
    end
  end

  // OUTPUTS
  // All eight outputs change together, at the last waveform of the last
  // pair, and hold until the next symbol's.
  logic symbol_done;
  logic output_clk;

  assign symbol_done = pair_valid && pair_count == 5'd31;

  clock_gate u_output_gate (
    .clk         (free_clk),
    .enable      (clock_enable && symbol_done),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    z_i[7*MF_WIDTH +: MF_WIDTH] <= scaled_i;
    z_q[7*MF_WIDTH +: MF_WIDTH] <= scaled_q;
    for (int waveform = 0; waveform < 7; waveform++) begin
      z_i[waveform*MF_WIDTH +: MF_WIDTH] <= ring_i[6-waveform][MF_WIDTH-1:0];
      z_q[waveform*MF_WIDTH +: MF_WIDTH] <= ring_q[6-waveform][MF_WIDTH-1:0];
    end
    z_disc <= capture_disc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else if (clear) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= symbol_done;
    end
  end

endmodule
