// Sample capture and the 512-word sample store of one channel.
module sample_buffer (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        clock_enable,    // enable of the gate in front of clk
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        sample_valid,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  output logic        live_valid,
  output logic [9:0]  live_i,
  output logic [9:0]  live_q,
  output logic [8:0]  live_addr,
  output logic [8:0]  write_addr,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic        read_valid,
  output logic [9:0]  read_i,
  output logic [9:0]  read_q
);

  logic [8:0]  write_pointer;
  logic        write_enable;     // port 0 pin registers
  logic [8:0]  write_word_addr;
  logic [31:0] write_word;
  logic        read_pin_enable;  // port 1 pin registers
  logic [8:0]  read_pin_addr;
  logic        read_in_macro;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_word;          // bits 31:20 are always zero
  /* verilator lint_on UNUSEDSIGNAL */

  // CAPTURE
  // The port strobe and data meet a register first, because the input delay
  // leaves no time for logic in front of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
    end else begin
      live_valid <= sample_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      live_i <= sample_i;
      live_q <= sample_q;
    end
  end

  // WRITE POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (clear) begin
      write_pointer <= '0;
    end else if (live_valid) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  assign live_addr  = write_pointer;
  assign write_addr = write_pointer;

  // PORT 0 PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= live_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (live_valid) begin
      write_word_addr <= write_pointer;
      write_word      <= {12'd0, live_q, live_i};
    end
  end

  // PORT 1 PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pin_enable <= 1'b0;
      read_in_macro   <= 1'b0;
      read_valid      <= 1'b0;
    end else if (clear) begin
      read_pin_enable <= 1'b0;
      read_in_macro   <= 1'b0;
      read_valid      <= 1'b0;
    end else begin
      read_pin_enable <= read_en;
      read_in_macro   <= read_pin_enable;
      read_valid      <= read_in_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_pin_addr <= read_addr;
    end
  end

  // SAMPLE STORE
  // Port 0 only writes, so its read data is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sram_512x32 u_sram (
    .clk          (free_clk),
    .clock_enable (clock_enable),
    .test_mode    (test_mode),
    .port0_enable (write_enable),
    .port0_write  (1'b1),
    .port0_mask   (4'b1111),
    .port0_addr   (write_word_addr),
    .port0_wdata  (write_word),
    .port0_rdata  (),
    .port1_enable (read_pin_enable),
    .port1_addr   (read_pin_addr),
    .port1_rdata  (read_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // READ DATA REGISTER
  // The macro drives dout1 only from after the falling edge to the next
  // rising edge, so the word is registered at that edge before any use.
  // The register loads every cycle to keep a mux off this half-cycle path.
  always_ff @(posedge clk) begin
    read_i <= read_word[9:0];
    read_q <= read_word[19:10];
  end

endmodule
