// Cubic Farrow interpolator with the symbol position and the boundary discriminator.
module farrow_interpolator
  import gfsk_demod_tables_pkg::KT_SHIFT;
  import gfsk_demod_tables_pkg::DISC_SHIFT;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [8:0]  start_addr,
  input  logic [7:0]  start_mu,
  input  logic [8:0]  write_addr,
  output logic        read_en,
  output logic [8:0]  read_addr,
  input  logic        read_valid,
  input  logic [9:0]  read_i,
  input  logic [9:0]  read_q,
  output logic        y_valid,
  output logic [2:0]  y_index,
  output logic [11:0] y_i,
  output logic [11:0] y_q,
  output logic        disc_valid,
  output logic [15:0] disc,
  input  logic        timing_valid,
  input  logic [11:0] timing_error
);

  localparam logic [5:0] IDLE_CYCLE = 6'd39;    // symbol starts are 40 cycles apart at least
  localparam logic [5:0] LAST_READ  = 6'd20;
  localparam int         DISC_WIDTH = 22;

  // SYMBOL POSITION
  // The position is the sample address of x[n] and a 16-bit fraction of a
  // sample. It always holds the start of the next symbol to be read.
  logic        running;
  logic [8:0]  position_addr;
  logic [15:0] position_frac;
  logic [5:0]  symbol_cycle;
  logic [8:0]  samples_written;
  logic        symbol_start;
  logic [24:0] position_step;
  logic [24:0] timing_step;
  logic [24:0] position_next;

  // Every tap up to x[n+9] must be in the buffer before the first read.
  assign samples_written = write_addr - position_addr;
  assign symbol_start    = running && (symbol_cycle == IDLE_CYCLE) && (samples_written >= 9'd10);

  assign position_step = symbol_start ? {9'd8, 16'd0} : 25'd0;
  assign timing_step   = timing_valid ? 25'($signed(timing_error) >>> KT_SHIFT) : 25'd0;
  assign position_next = {position_addr, position_frac} + position_step - timing_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position_addr <= start_addr;
      position_frac <= {start_mu, 8'd0};
    end else begin
      position_addr <= position_next[24:16];
      position_frac <= position_next[15:0];
    end
  end

  // READ SEQUENCE
  // One read every other cycle, so that the shared datapath takes I in the
  // cycle after each new tap and Q in the cycle after that.
  logic [7:0] symbol_mu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_cycle <= IDLE_CYCLE;
      read_en      <= 1'b0;
    end else if (clear) begin
      symbol_cycle <= IDLE_CYCLE;
      read_en      <= 1'b0;
    end else begin
      if (symbol_start) begin
        symbol_cycle <= '0;
      end else if (symbol_cycle != IDLE_CYCLE) begin
        symbol_cycle <= symbol_cycle + 6'd1;
      end
      read_en <= symbol_start || (symbol_cycle[0] && symbol_cycle < LAST_READ);
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      read_addr <= position_addr - 9'd1;
      symbol_mu <= position_frac[15:8];
    end else if (read_en) begin
      read_addr <= read_addr + 9'd1;
    end
  end

  // TAP WINDOW
  logic signed [9:0] tap_i [4];   // x[n+m-1] to x[n+m+2]
  logic signed [9:0] tap_q [4];
  logic [3:0]        taps_received;
  logic              evaluate_i;
  logic              evaluate_q;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      tap_i[0] <= tap_i[1];
      tap_i[1] <= tap_i[2];
      tap_i[2] <= tap_i[3];
      tap_i[3] <= read_i;
      tap_q[0] <= tap_q[1];
      tap_q[1] <= tap_q[2];
      tap_q[2] <= tap_q[3];
      tap_q[3] <= read_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_received <= '0;
      evaluate_i    <= 1'b0;
      evaluate_q    <= 1'b0;
    end else if (clear) begin
      taps_received <= '0;
      evaluate_i    <= 1'b0;
      evaluate_q    <= 1'b0;
    end else begin
      if (symbol_start) begin
        taps_received <= '0;
      end else if (read_valid) begin
        taps_received <= taps_received + 4'd1;
      end
      evaluate_i <= read_valid && (taps_received >= 4'd3);
      evaluate_q <= evaluate_i;
    end
  end

  // FARROW COEFFICIENTS
  // The coefficients are kept at six times their value, so that they stay
  // exact integers, and the output takes the factor as 1.5 times the input
  // scale.
  logic signed [9:0]  x_m1;
  logic signed [9:0]  x_0;
  logic signed [9:0]  x_1;
  logic signed [9:0]  x_2;
  logic signed [12:0] coef3;
  logic signed [13:0] coef2;
  logic signed [13:0] coef1;
  logic signed [12:0] coef0;

  assign x_m1 = evaluate_q ? tap_q[0] : tap_i[0];
  assign x_0  = evaluate_q ? tap_q[1] : tap_i[1];
  assign x_1  = evaluate_q ? tap_q[2] : tap_i[2];
  assign x_2  = evaluate_q ? tap_q[3] : tap_i[3];

  always_ff @(posedge clk) begin
    if (evaluate_i || evaluate_q) begin
      coef3 <= 13'(x_2) - 13'(x_m1) + 13'sd3 * (13'(x_0) - 13'(x_1));
      coef2 <= 14'sd3 * (14'(x_1) + 14'(x_m1)) - 14'sd6 * 14'(x_0);
      coef1 <= 14'sd6 * 14'(x_1) - 14'(x_2) - 14'sd3 * 14'(x_0) - 14'sd2 * 14'(x_m1);
      coef0 <= 13'sd6 * 13'(x_0);
    end
  end

  // HORNER STEPS
  // One multiply-add a stage, I and Q in alternate cycles. Every partial
  // result stays within 14 bits for any input, so no step saturates.
  logic               stage1_valid;
  logic               stage1_q;
  logic               stage2_valid;
  logic               stage2_q;
  logic               stage3_valid;
  logic               stage3_q;
  logic signed [8:0]  mu_signed;
  logic signed [21:0] product1;
  logic signed [22:0] product2;
  logic signed [22:0] product3;
  logic signed [13:0] horner1;
  logic signed [13:0] horner2;
  logic signed [12:0] horner3;
  logic signed [13:0] stage2_coef1;
  logic signed [12:0] stage2_coef0;
  logic signed [12:0] stage3_coef0;

  assign mu_signed = $signed({1'b0, symbol_mu});
  assign product1  = coef3 * mu_signed;
  assign product2  = horner1 * mu_signed;
  assign product3  = horner2 * mu_signed;
  assign horner3   = 13'(product3 >>> 8) + stage3_coef0;

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      horner1      <= 14'(product1 >>> 8) + coef2;
      stage2_coef1 <= coef1;
      stage2_coef0 <= coef0;
    end
    if (stage2_valid) begin
      horner2      <= 14'(product2 >>> 8) + stage2_coef1;
      stage3_coef0 <= stage2_coef0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= evaluate_i || evaluate_q;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_q <= evaluate_q;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // OUTPUT
  // I is written one cycle ahead of Q, and both are valid with y_valid.
  always_ff @(posedge clk) begin
    if (stage3_valid && !stage3_q) begin
      y_i <= 12'(horner3 >>> 2);
    end
    if (stage3_valid && stage3_q) begin
      y_q <= 12'(horner3 >>> 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_index <= '0;
    end else if (clear || start) begin
      y_valid <= 1'b0;
      y_index <= '0;
    end else begin
      y_valid <= stage3_valid && stage3_q;
      if (y_valid) begin
        y_index <= y_index + 3'd1;
      end
    end
  end

  // DISCRIMINATOR
  // q[k] = Im(y[k,1] conj(y[k-1,7])) from one multiplier over two cycles,
  // taking y[k,1] while it is still at the output. Registered operands keep
  // the multiplier alone in its stage. Interpolated samples fit in 11 bits.
  logic signed [10:0]           previous_i;
  logic signed [10:0]           previous_q;
  logic [4:0]                   disc_step;     // one-hot, a cycle a step
  logic signed [10:0]           operand_y;
  logic signed [10:0]           operand_previous;
  logic signed [DISC_WIDTH-1:0] disc_product;
  logic signed [DISC_WIDTH-1:0] disc_sum;
  logic signed [DISC_WIDTH-1:0] disc_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_step  <= '0;
      disc_valid <= 1'b0;
    end else if (clear) begin
      disc_step  <= '0;
      disc_valid <= 1'b0;
    end else begin
      disc_step  <= {disc_step[3:0], stage3_valid && stage3_q && (y_index == 3'd1)};
      disc_valid <= y_valid && (y_index == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (y_valid && (y_index == 3'd7)) begin
      previous_i <= y_i[10:0];
      previous_q <= y_q[10:0];
    end

    if (disc_step[0]) begin
      operand_y        <= y_i[10:0];
      operand_previous <= previous_q;
    end
    if (disc_step[1]) begin
      operand_y        <= y_q[10:0];
      operand_previous <= previous_i;
    end

    if (disc_step[1] || disc_step[2]) begin
      disc_product <= operand_y * operand_previous;
    end

    if (disc_step[2]) begin
      disc_sum <= -disc_product;
    end
    if (disc_step[3]) begin
      disc_sum <= disc_sum + disc_product;
    end
  end

  assign disc_scaled = disc_sum >>> DISC_SHIFT;

  always_ff @(posedge clk) begin
    if (disc_step[4]) begin
      if (disc_scaled > DISC_WIDTH'(32767)) begin
        disc <= 16'sd32767;
      end else if (disc_scaled < -DISC_WIDTH'(32768)) begin
        disc <= -16'sd32768;
      end else begin
        disc <= disc_scaled[15:0];
      end
    end
  end

endmodule
