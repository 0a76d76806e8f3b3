// Shift test of the stitched scan chains on a gate-level netlist.
`timescale 1ns/1ps
`ifndef CHANNELS
`define CHANNELS 3
`endif
`ifndef DUT
`define DUT gfsk_demod
`endif

module scan_shift_tb;

  localparam int CHANNELS = `CHANNELS;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 14;
  localparam realtime PERIOD = 40ns;          // scan clock, 25 MHz
  localparam realtime DRIVE_DELAY = 5ns;

  // SETTINGS
  int cycles = 4096;                          // shift cycles, longer than any chain
  int window = 256;                           // bits that must match after the chain's length
  int expected_length [CHAINS];             // from the stitching report, -1 if not given

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [CHANNELS-1:0]   bit_data;
  logic [CHANNELS-1:0]   bit_valid;
  logic [CHANNELS-1:0]   bit_sync;
  logic [3*CHANNELS-1:0] bit_index;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  `DUT dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk_en  (1'b0),
    .reg_rst_n   (reg_rst_n),
    .iq_i        ({10*CHANNELS{1'b0}}),
    .iq_q        ({10*CHANNELS{1'b0}}),
    .iq_valid    ({CHANNELS{1'b0}}),
    .bit_data    (bit_data),
    .bit_valid   (bit_valid),
    .bit_ready   ({CHANNELS{1'b0}}),
    .bit_sync    (bit_sync),
    .bit_index   (bit_index),
    .bit_end     ({CHANNELS{1'b0}}),
    .axi_awaddr  (12'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_araddr  (12'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // PATTERN
  // Each chain gets its own 31-bit maximal-length sequence, so that a chain
  // joined to another, or shorter or longer than planned, shows at once.
  logic [30:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];

  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // SHIFT
  // A bit driven just after edge k is taken by the first flop at edge k + 1
  // and seen at scan_out before edge k + 1 + length.
  initial begin
    if ($value$plusargs("cycles=%d", cycles) && cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    void'($value$plusargs("window=%d", window));
    for (int c = 0; c < CHAINS; c++) begin
      expected_length[c] = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", c), expected_length[c]));
      lfsr[c] = 31'h1234_5678 ^ (31'(c + 1) * 31'h0F1E_2D3C);
    end

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
        lfsr[c] = lfsr_step(lfsr[c]);
        sent[c][k] = lfsr[c][0];
      end
      @(posedge clk);
      #(DRIVE_DELAY);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = sent[c][k];
    end
    judge();
    $finish;
  end

  // VERDICT
  // The length is the first delay after which scan_out repeats scan_in to
  // the end of the run.
  function automatic logic repeats(int c, int delay);
    for (int k = delay; k < cycles; k++)
      if (seen[c][k] !== sent[c][k - delay])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge();
    int failures = 0;
    int total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length = -1;
      for (int delay = 1; delay <= cycles - window && length < 0; delay++)
        if (repeats(c, delay))
          length = delay - 1;
      if (length < 0) begin
        $display("chain %0d: scan_out never repeats scan_in over %0d bits in %0d cycles", c, window, cycles);
        failures++;
      end else if (expected_length[c] >= 0 && length != expected_length[c]) begin
        $display("chain %0d: %0d flops, the stitching reports %0d", c, length, expected_length[c]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits checked after them", c, length, cycles - length - 1);
      end
      total += length > 0 ? length : 0;
    end
    $display("FIGURE scan_flops %0d", total);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
  endtask

endmodule
