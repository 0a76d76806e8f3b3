// Unit bench of the register file, core copies, coefficient loader and banks inside the top.
module shared_tb;
  import gfsk_demod_pkg::*;

  localparam int CHANNELS = 3;
  localparam int TIMEOUT = 2000;                            // register cycles for one handshake

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS        = 12'h004;
  localparam logic [11:0] PAGE_ADDRESS        = 12'h008;
  localparam logic [11:0] COEF_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] COEF_COMMIT_ADDRESS = 12'h010;
  localparam logic [11:0] MAX_BITS_ADDRESS    = 12'h014;
  localparam logic [11:0] OVERFLOW_ADDRESS    = 12'h018;
  localparam logic [11:0] CH_STATUS_ADDRESS   = 12'h020;
  localparam logic [11:0] COEF_ADDRESS        = 12'h800;
  localparam logic [11:0] UNMAPPED [4] = '{12'h01C, 12'h02C, 12'h030, 12'h7FC};

  // CLOCK AND PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_clk_en = 1'b0;
  int   strobe_mode = 0;                                    // 0 every other cycle, 1 irregular
  logic strobe_hold = 1'b0;                                 // register clock stopped

  logic [10*CHANNELS-1:0] iq_i = '0;
  logic [10*CHANNELS-1:0] iq_q = '0;
  logic [CHANNELS-1:0]    iq_valid = '0;
  logic [CHANNELS-1:0]    bit_data;
  logic [CHANNELS-1:0]    bit_valid;
  logic [CHANNELS-1:0]    bit_ready = '0;
  logic [CHANNELS-1:0]    bit_sync;
  logic [3*CHANNELS-1:0]  bit_index;
  logic [CHANNELS-1:0]    bit_end = '0;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [7:0]  scan_out;

  always #6.25 clk = ~clk;

  gfsk_demod #(
    .NUM_CHANNELS (CHANNELS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk_en  (reg_clk_en),
    .reg_rst_n   (reg_rst_n),
    .iq_i        (iq_i),
    .iq_q        (iq_q),
    .iq_valid    (iq_valid),
    .bit_data    (bit_data),
    .bit_valid   (bit_valid),
    .bit_ready   (bit_ready),
    .bit_sync    (bit_sync),
    .bit_index   (bit_index),
    .bit_end     (bit_end),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // REGISTER CLOCK STROBE
  // High in the core cycle that ends on a register clock edge
  int strobe_gap = 0;

  always @(posedge clk) begin
    #1;
    if (strobe_hold) begin
      reg_clk_en <= 1'b0;
    end else if (strobe_mode == 0) begin
      reg_clk_en <= !reg_clk_en;
    end else begin
      if (strobe_gap == 0) begin
        reg_clk_en <= 1'b1;
        strobe_gap <= 1 + $urandom_range(0, 2);
      end else begin
        reg_clk_en <= 1'b0;
        strobe_gap <= strobe_gap - 1;
      end
    end
  end

  // CYCLE COUNT AND SAMPLING
  // Outputs are sampled at the falling edge, before the register clock edge that acts on them.
  int          core_cycle = 0;
  logic        sampled_strobe;
  logic        sampled_awready;
  logic        sampled_wready;
  logic        sampled_bvalid;
  logic [1:0]  sampled_bresp;
  logic        sampled_arready;
  logic        sampled_rvalid;
  logic [31:0] sampled_rdata;
  logic [1:0]  sampled_rresp;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  int bvalid_cycle = 0;                                     // first core cycle of the last write response

  always @(negedge clk) begin
    if (axi_bvalid && !sampled_bvalid) begin
      bvalid_cycle = core_cycle;
    end
    sampled_strobe = reg_clk_en;
    sampled_awready = axi_awready;
    sampled_wready = axi_wready;
    sampled_bvalid = axi_bvalid;
    sampled_bresp = axi_bresp;
    sampled_arready = axi_arready;
    sampled_rvalid = axi_rvalid;
    sampled_rdata = axi_rdata;
    sampled_rresp = axi_rresp;
  end

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: 0x%08h, expected 0x%08h", what, seen, expected));
    end
  endtask

  // Protocol: the write channels are ready together, and never with the read channel
  always @(negedge clk) begin
    if (reg_rst_n && (axi_awready !== axi_wready || (axi_awready && axi_arready))) begin
      fail("AXI readies out of step");
    end
  end

  // AXI MASTER
  task automatic register_step();
    do begin
      @(posedge clk);
    end while (!sampled_strobe);
    #1;
  endtask

  task automatic core_steps(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  int handshake_cycle = 0;                                  // core cycle of the last write handshake

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int waited = 0;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    do begin
      register_step();
      waited++;
    end while (!(sampled_awready && sampled_wready) && waited < TIMEOUT);
    handshake_cycle = core_cycle;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do begin
      register_step();
      waited++;
    end while (!sampled_bvalid && waited < TIMEOUT);
    axi_bready = 1'b0;
    response = sampled_bresp;
    if (waited >= TIMEOUT) begin
      fail($sformatf("write to 0x%03h not answered", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      register_step();
      waited++;
    end while (!sampled_arready && waited < TIMEOUT);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      register_step();
      waited++;
    end while (!sampled_rvalid && waited < TIMEOUT);
    axi_rready = 1'b0;
    data = sampled_rdata;
    response = sampled_rresp;
    if (waited >= TIMEOUT) begin
      fail($sformatf("read of 0x%03h not answered", address));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    expect_equal($sformatf("write response of 0x%03h", address), 32'(response), 32'(expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    expect_equal($sformatf("read response of 0x%03h", address), 32'(response), 32'(expected));
    expect_equal($sformatf("read data of 0x%03h", address), data, expected_data);
  endtask

  function automatic logic [11:0] coef_address(input int word);
    return COEF_ADDRESS + 12'(4 * word);
  endfunction

  // CHANNEL STAND-INS
  task automatic set_reading(input int channel, input int mode, input logic [8:0] base);
    case (channel)
      0: begin
        dut.u_channel[0].u_demod_channel.read_mode = mode;
        dut.u_channel[0].u_demod_channel.read_base = base;
      end
      1: begin
        dut.u_channel[1].u_demod_channel.read_mode = mode;
        dut.u_channel[1].u_demod_channel.read_base = base;
      end
      default: begin
        dut.u_channel[2].u_demod_channel.read_mode = mode;
        dut.u_channel[2].u_demod_channel.read_base = base;
      end
    endcase
  endtask

  task automatic set_packet(input int channel, input logic in_packet, input logic page);
    case (channel)
      0: begin
        dut.u_channel[0].u_demod_channel.in_packet_value = in_packet;
        dut.u_channel[0].u_demod_channel.page_value = page;
      end
      1: begin
        dut.u_channel[1].u_demod_channel.in_packet_value = in_packet;
        dut.u_channel[1].u_demod_channel.page_value = page;
      end
      default: begin
        dut.u_channel[2].u_demod_channel.in_packet_value = in_packet;
        dut.u_channel[2].u_demod_channel.page_value = page;
      end
    endcase
  endtask

  task automatic pulse_overflow(input int channel);
    case (channel)
      0: dut.u_channel[0].u_demod_channel.overflow_pulse = 1'b1;
      1: dut.u_channel[1].u_demod_channel.overflow_pulse = 1'b1;
      default: dut.u_channel[2].u_demod_channel.overflow_pulse = 1'b1;
    endcase
    core_steps(1);
    dut.u_channel[0].u_demod_channel.overflow_pulse = 1'b0;
    dut.u_channel[1].u_demod_channel.overflow_pulse = 1'b0;
    dut.u_channel[2].u_demod_channel.overflow_pulse = 1'b0;
  endtask

  // Reads of one address by the channel on its own bank port
  task automatic channel_read(input int channel, input logic [8:0] address, output logic [31:0] data);
    int reads_before;
    set_reading(channel, 3, address);
    case (channel)
      0: reads_before = dut.u_channel[0].u_demod_channel.reads_done;
      1: reads_before = dut.u_channel[1].u_demod_channel.reads_done;
      default: reads_before = dut.u_channel[2].u_demod_channel.reads_done;
    endcase
    core_steps(4);
    set_reading(channel, 0, address);
    core_steps(8);
    case (channel)
      0: begin
        data = dut.u_channel[0].u_demod_channel.last_read_data;
        expect_equal("channel 0 read address", 32'(dut.u_channel[0].u_demod_channel.last_read_addr), 32'(address));
        checks++;
        if (dut.u_channel[0].u_demod_channel.reads_done == reads_before) fail("channel 0 made no read");
      end
      1: begin
        data = dut.u_channel[1].u_demod_channel.last_read_data;
        expect_equal("channel 1 read address", 32'(dut.u_channel[1].u_demod_channel.last_read_addr), 32'(address));
        checks++;
        if (dut.u_channel[1].u_demod_channel.reads_done == reads_before) fail("channel 1 made no read");
      end
      default: begin
        data = dut.u_channel[2].u_demod_channel.last_read_data;
        expect_equal("channel 2 read address", 32'(dut.u_channel[2].u_demod_channel.last_read_addr), 32'(address));
        checks++;
        if (dut.u_channel[2].u_demod_channel.reads_done == reads_before) fail("channel 2 made no read");
      end
    endcase
  endtask

  function automatic logic channel_enable(input int channel);
    case (channel)
      0: return dut.u_channel[0].u_demod_channel.enable;
      1: return dut.u_channel[1].u_demod_channel.enable;
      default: return dut.u_channel[2].u_demod_channel.enable;
    endcase
  endfunction

  // RESETS
  task automatic core_reset(input int cycles);
    #3;
    rst_n = 1'b0;
    core_steps(cycles);
    #2;
    rst_n = 1'b1;
    core_steps(1);
  endtask

  task automatic register_reset(input int cycles);
    #4;
    reg_rst_n = 1'b0;
    core_steps(cycles);
    #2;
    reg_rst_n = 1'b1;
    core_steps(1);
  endtask

  // TESTS
  task automatic test_registers();
    $display("registers: reset values, strobes, unmapped addresses");
    read_expect(ID_ADDRESS, {BLOCK_ID, 8'(CHANNELS)}, OKAY);
    read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    read_expect(PAGE_ADDRESS, 32'h0, OKAY);
    read_expect(MAX_BITS_ADDRESS, 32'd2112, OKAY);
    read_expect(COEF_STATUS_ADDRESS, 32'h0, OKAY);
    read_expect(OVERFLOW_ADDRESS, 32'h0, OKAY);
    read_expect(COEF_COMMIT_ADDRESS, 32'h0, OKAY);
    for (int c = 0; c < CHANNELS; c++) begin
      read_expect(CH_STATUS_ADDRESS + 12'(4 * c), 32'h0, OKAY);
    end

    write_expect(MAX_BITS_ADDRESS, 32'hFFFF_F123, 4'b0011, OKAY);
    read_expect(MAX_BITS_ADDRESS, 32'h123, OKAY);
    write_expect(MAX_BITS_ADDRESS, 32'h0000_0A77, 4'b0010, OKAY);
    read_expect(MAX_BITS_ADDRESS, 32'hA23, OKAY);
    write_expect(MAX_BITS_ADDRESS, 32'h0000_0B40, 4'b0001, OKAY);
    read_expect(MAX_BITS_ADDRESS, 32'hA40, OKAY);
    core_steps(4);
    expect_equal("core copy of MAX_BITS", 32'(dut.u_channel[1].u_demod_channel.max_bits), 32'hA40);

    write_expect(ID_ADDRESS, 32'h1234_5678, 4'hF, OKAY);
    read_expect(ID_ADDRESS, {BLOCK_ID, 8'(CHANNELS)}, OKAY);
    write_expect(PAGE_ADDRESS, 32'h1, 4'h0, OKAY);
    read_expect(PAGE_ADDRESS, 32'h0, OKAY);

    // Unmapped words answer SLVERR and read 0
    foreach (UNMAPPED[i]) begin
      read_expect(UNMAPPED[i], 32'h0, SLVERR);
      write_expect(UNMAPPED[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    read_expect(CTRL_ADDRESS, 32'h0, OKAY);
    read_expect(PAGE_ADDRESS, 32'h0, OKAY);
  endtask

  task automatic test_coefficients();
    logic [31:0] data;
    logic [1:0]  response;
    $display("coefficients: writes into both banks, reads, commit and page rules");

    // Words of page 0 and 1 reach every bank port
    for (int word = 0; word < 8; word++) begin
      write_expect(coef_address(word), 32'hC0DE_0000 + 32'(word), 4'hF, OKAY);
      write_expect(coef_address(256 + word), 32'hBEEF_0000 + 32'(word), 4'hF, OKAY);
    end
    for (int word = 0; word < 8; word++) begin
      read_expect(coef_address(word), 32'hC0DE_0000 + 32'(word), OKAY);
      read_expect(coef_address(256 + word), 32'hBEEF_0000 + 32'(word), OKAY);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channel_read(c, 9'd3, data);
      expect_equal($sformatf("channel %0d reads page 0 word 3", c), data, 32'hC0DE_0003);
      channel_read(c, 9'd261, data);
      expect_equal($sformatf("channel %0d reads page 1 word 5", c), data, 32'hBEEF_0005);
    end

    // Byte strobes
    write_expect(coef_address(7), 32'h1122_3344, 4'b0101, OKAY);
    read_expect(coef_address(7), 32'hC022_0044, OKAY);
    channel_read(2, 9'd7, data);
    expect_equal("bank B after a masked write", data, 32'hC022_0044);

    // A write clears its page's valid flag and a commit sets it
    read_expect(COEF_STATUS_ADDRESS, 32'h0, OKAY);
    write_expect(COEF_COMMIT_ADDRESS, 32'h0, 4'hF, OKAY);
    read_expect(COEF_STATUS_ADDRESS, 32'h1, OKAY);
    write_expect(COEF_COMMIT_ADDRESS, 32'h1, 4'hF, OKAY);
    read_expect(COEF_STATUS_ADDRESS, 32'h3, OKAY);
    write_expect(coef_address(300), 32'h5555_AAAA, 4'hF, OKAY);
    read_expect(COEF_STATUS_ADDRESS, 32'h1, OKAY);
    write_expect(COEF_COMMIT_ADDRESS, 32'h1, 4'h0, OKAY);
    read_expect(COEF_STATUS_ADDRESS, 32'h1, OKAY);
    write_expect(COEF_COMMIT_ADDRESS, 32'h1, 4'h1, OKAY);
    read_expect(COEF_STATUS_ADDRESS, 32'h3, OKAY);
    read_expect(COEF_COMMIT_ADDRESS, 32'h0, OKAY);
  endtask

  task automatic test_enables();
    $display("enables: CTRL and PAGE rules, core copies, running flag");

    // Page 1 invalid: enabling while it is active is refused
    write_expect(coef_address(256), 32'h0, 4'hF, OKAY);
    read_expect(COEF_STATUS_ADDRESS, 32'h1, OKAY);
    write_expect(PAGE_ADDRESS, 32'h1, 4'h1, OKAY);
    write_expect(CTRL_ADDRESS, 32'h1, 4'h1, SLVERR);
    read_expect(CTRL_ADDRESS, 32'h0, OKAY);

    // Back to page 0, which is valid
    write_expect(PAGE_ADDRESS, 32'h0, 4'h1, OKAY);
    write_expect(CTRL_ADDRESS, 32'h5, 4'h1, OKAY);
    read_expect(CTRL_ADDRESS, 32'h5, OKAY);
    core_steps(4);
    expect_equal("channel 0 enabled", 32'(channel_enable(0)), 32'h1);
    expect_equal("channel 1 disabled", 32'(channel_enable(1)), 32'h0);
    expect_equal("channel 2 enabled", 32'(channel_enable(2)), 32'h1);
    read_expect(CH_STATUS_ADDRESS, 32'h40, OKAY);
    read_expect(CH_STATUS_ADDRESS + 12'd4, 32'h00, OKAY);
    read_expect(CH_STATUS_ADDRESS + 12'd8, 32'h40, OKAY);

    // Selecting the invalid page with enables set is refused
    write_expect(PAGE_ADDRESS, 32'h1, 4'h1, SLVERR);
    read_expect(PAGE_ADDRESS, 32'h0, OKAY);

    // Writes to the active page are refused while a channel runs, the shadow page takes them
    write_expect(coef_address(4), 32'hDEAD_DEAD, 4'hF, SLVERR);
    read_expect(coef_address(4), 32'hC0DE_0004, OKAY);
    read_expect(COEF_STATUS_ADDRESS, 32'h1, OKAY);
    write_expect(coef_address(256 + 9), 32'h0909_0909, 4'hF, OKAY);
    write_expect(COEF_COMMIT_ADDRESS, 32'h1, 4'h1, OKAY);

    // Swap with the shadow page valid, then the old page is free again
    write_expect(PAGE_ADDRESS, 32'h1, 4'h1, OKAY);
    core_steps(4);
    expect_equal("channel 0 follows the page", 32'(dut.u_channel[0].u_demod_channel.active_page), 32'h1);
    write_expect(coef_address(4), 32'h9090_9090, 4'hF, OKAY);
    read_expect(coef_address(4), 32'h9090_9090, OKAY);
    read_expect(COEF_STATUS_ADDRESS, 32'h2, OKAY);
    write_expect(COEF_COMMIT_ADDRESS, 32'h0, 4'h1, OKAY);

    // CH_STATUS fields from the channel
    dut.u_channel[1].u_demod_channel.state_value = 2'd3;
    dut.u_channel[1].u_demod_channel.set_value = 3'd5;
    set_packet(1, 1'b0, 1'b1);
    core_steps(3);
    read_expect(CH_STATUS_ADDRESS + 12'd4, 32'h37, OKAY);
    dut.u_channel[1].u_demod_channel.state_value = 2'd0;
    dut.u_channel[1].u_demod_channel.set_value = 3'd0;
    set_packet(1, 1'b0, 1'b0);

    write_expect(CTRL_ADDRESS, 32'h0, 4'h1, OKAY);
    core_steps(4);
    expect_equal("channel 0 disabled", 32'(channel_enable(0)), 32'h0);
  endtask

  task automatic test_pages_in_use();
    $display("pages in use: a retired page under a packet is refused");

    // Channel 1 decodes with page 1 latched while page 0 becomes active
    write_expect(COEF_COMMIT_ADDRESS, 32'h1, 4'h1, OKAY);
    write_expect(PAGE_ADDRESS, 32'h1, 4'h1, OKAY);
    write_expect(CTRL_ADDRESS, 32'h2, 4'h1, OKAY);
    set_packet(1, 1'b1, 1'b1);
    core_steps(3);
    read_expect(COEF_STATUS_ADDRESS, 32'h23, OKAY);
    write_expect(PAGE_ADDRESS, 32'h0, 4'h1, OKAY);
    write_expect(coef_address(256 + 2), 32'hBAD0_BAD0, 4'hF, SLVERR);
    read_expect(coef_address(256 + 2), 32'hBEEF_0002, OKAY);
    read_expect(COEF_STATUS_ADDRESS, 32'h23, OKAY);

    // The packet ends, the retired page takes writes again
    set_packet(1, 1'b0, 1'b1);
    core_steps(3);
    read_expect(COEF_STATUS_ADDRESS, 32'h03, OKAY);
    write_expect(coef_address(256 + 2), 32'h600D_600D, 4'hF, OKAY);
    read_expect(COEF_STATUS_ADDRESS, 32'h01, OKAY);
    write_expect(CTRL_ADDRESS, 32'h0, 4'h1, OKAY);
    write_expect(COEF_COMMIT_ADDRESS, 32'h1, 4'h1, OKAY);
  endtask

  task automatic test_both_banks();
    logic [31:0] data;
    logic [1:0]  response;
    int          started;
    int          answered;
    $display("completion: a write is answered only when both banks hold it");

    // Idle banks: the response is out within 8 core cycles of the handshake, or at
    // the next register clock edge after that when the strobes are irregular
    write_expect(coef_address(20), 32'h0000_2020, 4'hF, OKAY);
    $display("idle coefficient write: response %0d core cycles after the handshake", bvalid_cycle - handshake_cycle);
    checks++;
    if (bvalid_cycle - handshake_cycle > (strobe_mode == 0 ? 8 : 10)) begin
      fail($sformatf("idle coefficient write answered %0d core cycles after the handshake", bvalid_cycle - handshake_cycle));
    end

    // Channel 2 holds bank B's port 0 on every cycle, so only bank A can take the word
    set_reading(2, 1, 9'd100);
    core_steps(8);
    answered = 0;
    fork
      begin
        axi_write(coef_address(21), 32'h2121_2121, 4'hF, response);
        answered = core_cycle;
      end
      begin
        core_steps(300);
        checks++;
        if (answered != 0) begin
          fail("write answered while bank B had no free cycle");
        end
        channel_read(1, 9'd21, data);
        expect_equal("bank A holds the word first", data, 32'h2121_2121);
        started = core_cycle;
        set_reading(2, 0, 9'd0);
      end
    join
    expect_equal("write response once bank B is free", 32'(response), 32'(OKAY));
    checks++;
    if (answered < started) begin
      fail("write answered before bank B was free");
    end
    channel_read(2, 9'd21, data);
    expect_equal("bank B holds the word", data, 32'h2121_2121);

    // Channels read 32 of 40 cycles: the write fits in the free slots
    set_reading(0, 2, 9'd0);
    set_reading(2, 2, 9'd0);
    started = core_cycle;
    write_expect(coef_address(22), 32'h2222_2222, 4'hF, OKAY);
    checks++;
    if (core_cycle - started > 2 * 40 + 16) begin
      fail($sformatf("write beside reading channels took %0d core cycles", core_cycle - started));
    end
    read_expect(coef_address(22), 32'h2222_2222, OKAY);
    set_reading(0, 0, 9'd0);
    set_reading(2, 0, 9'd0);
    channel_read(2, 9'd22, data);
    expect_equal("bank B after free-slot write", data, 32'h2222_2222);
  endtask

  task automatic test_core_reset();
    logic [1:0] response;
    $display("core reset: pending write, accesses in reset, reload after reset");

    write_expect(COEF_COMMIT_ADDRESS, 32'h0, 4'h1, OKAY);
    write_expect(COEF_COMMIT_ADDRESS, 32'h1, 4'h1, OKAY);
    write_expect(PAGE_ADDRESS, 32'h0, 4'h1, OKAY);
    write_expect(CTRL_ADDRESS, 32'h3, 4'h1, OKAY);
    write_expect(MAX_BITS_ADDRESS, 32'd1000, 4'h3, OKAY);

    // A write waiting for bank B when the core reset asserts is answered SLVERR
    set_reading(2, 1, 9'd0);
    core_steps(8);
    fork
      axi_write(coef_address(256 + 40), 32'h4040_4040, 4'hF, response);
      begin
        core_steps(60);
        #3;
        rst_n = 1'b0;
      end
    join
    expect_equal("pending write cut by core reset", 32'(response), 32'(SLVERR));

    // Accesses reaching core state are refused in core reset, registers are not
    write_expect(coef_address(5), 32'h1, 4'hF, SLVERR);
    read_expect(coef_address(5), 32'h0, SLVERR);
    write_expect(COEF_COMMIT_ADDRESS, 32'h0, 4'h1, SLVERR);
    read_expect(COEF_COMMIT_ADDRESS, 32'h0, SLVERR);
    read_expect(COEF_STATUS_ADDRESS, 32'h0, SLVERR);
    write_expect(COEF_STATUS_ADDRESS, 32'h0, 4'hF, SLVERR);
    read_expect(OVERFLOW_ADDRESS, 32'h0, SLVERR);
    write_expect(OVERFLOW_ADDRESS, 32'h7, 4'hF, SLVERR);
    read_expect(CH_STATUS_ADDRESS + 12'd4, 32'h0, SLVERR);
    write_expect(CH_STATUS_ADDRESS, 32'h0, 4'hF, SLVERR);
    read_expect(ID_ADDRESS, {BLOCK_ID, 8'(CHANNELS)}, OKAY);
    read_expect(CTRL_ADDRESS, 32'h3, OKAY);
    read_expect(MAX_BITS_ADDRESS, 32'd1000, OKAY);
    write_expect(CTRL_ADDRESS, 32'h7, 4'h1, SLVERR);
    checks++;
    if (bit_valid !== '0) fail("bit_valid in core reset");
    for (int c = 0; c < CHANNELS; c++) begin
      expect_equal($sformatf("channel %0d enable in core reset", c), 32'(channel_enable(c)), 32'h0);
    end
    expect_equal("MAX_BITS copy in core reset", 32'(dut.u_channel[0].u_demod_channel.max_bits), 32'h0);

    // Release, then an access in the first cycle after the internal reset ends
    set_reading(2, 0, 9'd0);
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    core_steps(2);
    read_expect(COEF_STATUS_ADDRESS, 32'h0, OKAY);
    expect_equal("core copy of MAX_BITS reloaded", 32'(dut.u_channel[0].u_demod_channel.max_bits), 32'd1000);
    expect_equal("no channel runs on an invalid page", 32'(channel_enable(0)), 32'h0);
    write_expect(COEF_COMMIT_ADDRESS, 32'h0, 4'h1, OKAY);
    core_steps(3);
    expect_equal("channel 0 runs after the commit", 32'(channel_enable(0)), 32'h1);
    expect_equal("channel 1 runs after the commit", 32'(channel_enable(1)), 32'h1);
    write_expect(CTRL_ADDRESS, 32'h0, 4'h1, OKAY);

    // A short reset pulse between clock edges
    write_expect(COEF_COMMIT_ADDRESS, 32'h1, 4'h1, OKAY);
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    #2;
    rst_n = 1'b1;
    core_steps(3);
    read_expect(COEF_STATUS_ADDRESS, 32'h0, OKAY);

    // The same pulse while the register clock stands still: the register file never
    // sees the core reset, and the loader answers the cut-off write with SLVERR.
    set_reading(2, 1, 9'd0);
    core_steps(8);
    fork
      axi_write(coef_address(60), 32'h6060_6060, 4'hF, response);
      begin
        core_steps(40);
        strobe_hold = 1'b1;
        core_steps(3);
        #3;
        rst_n = 1'b0;
        #2;
        rst_n = 1'b1;
        core_steps(8);
        strobe_hold = 1'b0;
        core_steps(40);
        set_reading(2, 0, 9'd0);
      end
    join
    expect_equal("write cut by a reset that only the core saw", 32'(response), 32'(SLVERR));
  endtask

  task automatic test_overflow();
    $display("overflow: sticky flags, write 1 to clear");
    pulse_overflow(1);
    core_steps(2);
    read_expect(OVERFLOW_ADDRESS, 32'h2, OKAY);
    pulse_overflow(0);
    pulse_overflow(2);
    core_steps(2);
    read_expect(OVERFLOW_ADDRESS, 32'h7, OKAY);
    write_expect(OVERFLOW_ADDRESS, 32'h5, 4'h0, OKAY);
    read_expect(OVERFLOW_ADDRESS, 32'h7, OKAY);
    write_expect(OVERFLOW_ADDRESS, 32'h5, 4'h1, OKAY);
    read_expect(OVERFLOW_ADDRESS, 32'h2, OKAY);

    // An overflow in the same cycles as its clear stays set. The pulse is raised in the core
    // cycle that ends on the accepting edge, whatever the strobe pattern.
    fork
      write_expect(OVERFLOW_ADDRESS, 32'h2, 4'h1, OKAY);
      begin
        wait (axi_awready);
        do @(negedge clk); while (!reg_clk_en);
        pulse_overflow(1);
      end
    join
    read_expect(OVERFLOW_ADDRESS, 32'h2, OKAY);
    write_expect(OVERFLOW_ADDRESS, 32'h7, 4'h1, OKAY);
    read_expect(OVERFLOW_ADDRESS, 32'h0, OKAY);
  endtask

  task automatic test_register_reset();
    logic [1:0] response;
    logic [31:0] data;
    $display("register reset: registers and copies reset, readies low, cut-off write finishes");

    write_expect(COEF_COMMIT_ADDRESS, 32'h0, 4'h1, OKAY);
    write_expect(COEF_COMMIT_ADDRESS, 32'h1, 4'h1, OKAY);
    write_expect(CTRL_ADDRESS, 32'h7, 4'h1, OKAY);
    write_expect(PAGE_ADDRESS, 32'h1, 4'h1, OKAY);
    write_expect(MAX_BITS_ADDRESS, 32'd77, 4'h3, OKAY);
    core_steps(4);
    expect_equal("channel 2 enabled", 32'(channel_enable(2)), 32'h1);

    // A shadow-page write waits for bank B when the register reset asserts
    set_reading(2, 1, 9'd0);
    core_steps(8);
    axi_awvalid = 1'b1;
    axi_awaddr = coef_address(50);
    axi_wvalid = 1'b1;
    axi_wdata = 32'h5050_5050;
    axi_wstrb = 4'hF;
    do register_step(); while (!sampled_awready);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    core_steps(20);
    #3;
    reg_rst_n = 1'b0;
    #1;
    checks++;
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
      fail("AXI handshake outputs not low as the register reset asserts");
    end

    // Master holds a read and a write while the register reset lasts
    axi_arvalid = 1'b1;
    axi_araddr = CTRL_ADDRESS;
    repeat (12) begin
      @(negedge clk);
      checks++;
      if (axi_awready || axi_wready || axi_arready) fail("AXI ready in register reset");
    end
    core_steps(1);
    expect_equal("copies take the reset values", 32'(channel_enable(2)), 32'h0);
    expect_equal("MAX_BITS copy reset", 32'(dut.u_channel[2].u_demod_channel.max_bits), 32'd2112);

    // Release: the read waits for the cut-off write to finish, then completes
    #2;
    reg_rst_n = 1'b1;
    axi_rready = 1'b1;
    fork
      begin
        do register_step(); while (!sampled_rvalid);
        data = sampled_rdata;
        response = sampled_rresp;
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
      end
      begin
        core_steps(100);
        checks++;
        if (!axi_arvalid) fail("read taken while the cut-off write was still waiting");
        set_reading(2, 0, 9'd0);
      end
    join
    expect_equal("first read after register reset", data, 32'h0);
    expect_equal("first read response after register reset", 32'(response), 32'(OKAY));
    read_expect(COEF_STATUS_ADDRESS, 32'h2, OKAY);
    read_expect(PAGE_ADDRESS, 32'h0, OKAY);
    read_expect(MAX_BITS_ADDRESS, 32'd2112, OKAY);
    channel_read(2, 9'd50, data);
    expect_equal("cut-off write reaches bank B", data, 32'h5050_5050);
  endtask

  task automatic test_ordering();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    int          write_done;
    int          read_done;
    $display("ordering: a waiting write goes before a waiting read");
    write_expect(COEF_COMMIT_ADDRESS, 32'h0, 4'h1, OKAY);
    write_expect(PAGE_ADDRESS, 32'h0, 4'h1, OKAY);
    fork
      begin
        axi_write(MAX_BITS_ADDRESS, 32'd555, 4'h3, write_response);
        write_done = core_cycle;
      end
      begin
        axi_read(MAX_BITS_ADDRESS, data, read_response);
        read_done = core_cycle;
      end
    join
    expect_equal("read after the write sees its value", data, 32'd555);
    checks++;
    if (read_done <= write_done) fail("read answered before the waiting write");
  endtask

  // WATCHDOG
  initial begin
    #50ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    if ($test$plusargs("irregular")) begin
      strobe_mode = 1;
    end
    core_steps(6);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_steps(8);
    checks++;
    if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, scan_out})) begin
      fail("unknown AXI control output after reset");
    end

    test_registers();
    test_coefficients();
    test_enables();
    test_pages_in_use();
    test_both_banks();
    test_overflow();
    test_core_reset();
    test_register_reset();
    test_ordering();

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
