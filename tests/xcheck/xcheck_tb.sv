// Four-state check that no control output of the demodulator is unknown once a reset has acted.
`timescale 1ns/1ps
`ifndef CHANNELS
`define CHANNELS 3
`endif
`ifndef DUT
`define DUT gfsk_demod
`endif

module xcheck_tb;

  localparam int CHANNELS = `CHANNELS;
  localparam realtime PERIOD = 12.5ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 4;              // cycles into the first reset
  localparam int WATCHDOG = 60000;            // core cycles
  localparam int MAX_REPORTS = 10;
  localparam int SAMPLES = 1 << 14;

  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS        = 12'h004;
  localparam logic [11:0] COEF_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] COEF_COMMIT_ADDRESS = 12'h010;
  localparam logic [11:0] MAX_BITS_ADDRESS    = 12'h014;
  localparam logic [11:0] OVERFLOW_ADDRESS    = 12'h018;
  localparam logic [11:0] CH_STATUS_ADDRESS   = 12'h020;
  localparam logic [11:0] COEF_ADDRESS        = 12'h800;
  localparam int SHORT_MAX_BITS = 48;

  // CLOCK, RESETS AND STROBE
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_clk_en = 1'b0;
  int   cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    reg_clk_en = ~reg_clk_en;
  end

  always @(negedge clk)
    cycle++;

  // DEVICE UNDER TEST
  logic [10*CHANNELS-1:0] iq_i = '0;
  logic [10*CHANNELS-1:0] iq_q = '0;
  logic [CHANNELS-1:0]    iq_valid = '0;
  logic [CHANNELS-1:0]    bit_data;
  logic [CHANNELS-1:0]    bit_valid;
  logic [CHANNELS-1:0]    bit_ready = '0;
  logic [CHANNELS-1:0]    bit_sync;
  logic [3*CHANNELS-1:0]  bit_index;

  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [7:0]  scan_out;

  `DUT dut (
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
    .bit_end     ({CHANNELS{1'b0}}),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  // Sampled at every falling edge from a few cycles into the first reset. The read
  // data of every register below the coefficient words is checked as well.
  int   unknown = 0;
  int   unknown_by_name [string];
  int   first_unknown [string];
  int   last_unknown [string];
  int   packets_seen [CHANNELS] = '{default: 0};
  int   bits_seen [CHANNELS] = '{default: 0};
  logic last_sync [CHANNELS] = '{default: 1'b0};

  task automatic report(input string name, input logic [31:0] value);
    unknown++;
    if (!unknown_by_name.exists(name)) begin
      unknown_by_name[name] = 0;
      first_unknown[name] = cycle;
    end
    unknown_by_name[name]++;
    last_unknown[name] = cycle;
    if (unknown <= MAX_REPORTS)
      $display("cycle %0d: %s is %b", cycle, name, value);
  endtask

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if ($isunknown(bit_valid[c]))
          report($sformatf("bit_valid[%0d]", c), bit_valid[c]);
        if ($isunknown(bit_sync[c]))
          report($sformatf("bit_sync[%0d]", c), bit_sync[c]);
        if ($isunknown(bit_index[3*c +: 3]))
          report($sformatf("bit_index[%0d]", c), bit_index[3*c +: 3]);
        if (bit_valid[c] === 1'b1 && $isunknown(bit_data[c]))
          report($sformatf("bit_data[%0d] with bit_valid", c), bit_data[c]);
        if (bit_valid[c] === 1'b1 && bit_ready[c])
          bits_seen[c]++;
        if (last_sync[c] && bit_sync[c] === 1'b0)
          packets_seen[c]++;
        last_sync[c] = bit_sync[c] === 1'b1;
      end
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        report("awready, wready, arready, bvalid, rvalid", {axi_awready, axi_wready, axi_arready, axi_bvalid,
                                                           axi_rvalid});
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
        report("bresp with bvalid", axi_bresp);
      if (axi_rvalid === 1'b1 && $isunknown(axi_rresp))
        report("rresp with rvalid", axi_rresp);
      if ($isunknown(scan_out))
        report("scan_out", scan_out);
    end
    if (cycle == WATCHDOG) begin
      $display("watchdog: still running after %0d cycles, at step: %s", WATCHDOG, step);
      finish_run(1'b1);
    end
  end

  // REGISTER ACCESS
  string step = "reset";

  task automatic register_edge();
    do @(negedge clk); while (reg_clk_en !== 1'b1);
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    step = $sformatf("write of 0x%08h to 0x%03h", data, address);
    register_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do begin
      do @(negedge clk); while (reg_clk_en !== 1'b1);
    end while (axi_awready !== 1'b1);
    @(posedge clk);
    #(DRIVE_DELAY);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do begin
      do @(negedge clk); while (reg_clk_en !== 1'b1);
    end while (axi_bvalid !== 1'b1);
    @(posedge clk);
    #(DRIVE_DELAY);
    axi_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address);
    step = $sformatf("read of 0x%03h", address);
    register_edge();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      do @(negedge clk); while (reg_clk_en !== 1'b1);
    end while (axi_arready !== 1'b1);
    @(posedge clk);
    #(DRIVE_DELAY);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      do @(negedge clk); while (reg_clk_en !== 1'b1);
    end while (axi_rvalid !== 1'b1);
    if (address < COEF_ADDRESS && $isunknown(axi_rdata))
      report("rdata of a register", axi_rdata);
    @(posedge clk);
    #(DRIVE_DELAY);
    axi_rready = 1'b0;
  endtask

  task automatic read_status();
    read_register(CTRL_ADDRESS);
    read_register(COEF_STATUS_ADDRESS);
    read_register(OVERFLOW_ADDRESS);
    for (int c = 0; c < CHANNELS; c++)
      read_register(CH_STATUS_ADDRESS + 12'(4 * c));
  endtask

  // SAMPLES AND SINKS
  // Channel c sends in cycle c of every five, and the sinks stall one cycle in four.
  logic [19:0] samples [CHANNELS][SAMPLES];
  logic [31:0] coefficients [256];
  logic        traffic = 1'b0;
  int          sample_index = 0;
  int          phase = 0;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    phase = phase == 4 ? 0 : phase + 1;
    bit_ready = cycle % 4 == 3 ? '0 : '1;
    iq_valid = '0;
    if (traffic && phase < CHANNELS) begin
      iq_valid[phase] = 1'b1;
      iq_i[10*phase +: 10] = samples[phase][sample_index % SAMPLES][9:0];
      iq_q[10*phase +: 10] = samples[phase][sample_index % SAMPLES][19:10];
      if (phase == CHANNELS - 1)
        sample_index++;
    end
  end

  // Waits until every channel has ended one more packet.
  task automatic wait_for_packets();
    int seen [CHANNELS] = packets_seen;
    step = "one more packet on every channel";
    for (int c = 0; c < CHANNELS; c++)
      do @(negedge clk); while (packets_seen[c] == seen[c]);
  endtask

  // SEQUENCE
  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [19:0] file [SAMPLES];
      $readmemh($sformatf("tests/cases/gaps_ch%0d.iq.hex", c), file);
      for (int k = 0; k < SAMPLES; k++)
        samples[c][k] = file[k];
    end
    $readmemh("tests/cases/coef_page.hex", coefficients);

    // Both resets, then a page, short packets and all channels
    repeat (RESET_CYCLES) @(negedge clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    read_register(ID_ADDRESS);
    read_status();
    write_register(CTRL_ADDRESS, (1 << CHANNELS) - 1);
    for (int k = 0; k < 256; k++)
      write_register(COEF_ADDRESS + 12'(4 * k), coefficients[k]);
    write_register(COEF_COMMIT_ADDRESS, 0);
    write_register(MAX_BITS_ADDRESS, SHORT_MAX_BITS);
    write_register(CTRL_ADDRESS, (1 << CHANNELS) - 1);
    traffic = 1'b1;
    read_status();

    // Core reset alone, with channel 0 in a packet
    step = "a packet on channel 0";
    do @(negedge clk); while (bit_sync[0] !== 1'b1);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    read_status();
    repeat (RESET_CYCLES) @(negedge clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    read_status();
    for (int k = 0; k < 256; k++)
      write_register(COEF_ADDRESS + 12'(4 * k), coefficients[k]);
    write_register(COEF_COMMIT_ADDRESS, 0);

    // Register reset alone, once every channel has ended a packet
    wait_for_packets();
    step = "register reset";
    @(posedge clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1'b1;
    read_status();
    repeat (200) @(negedge clk);
    finish_run(1'b0);
  end

  // VERDICT
  task automatic finish_run(input logic timed_out);
    string packets = "";
    string bits = "";
    for (int c = 0; c < CHANNELS; c++) begin
      packets = {packets, $sformatf(" %0d", packets_seen[c])};
      bits = {bits, $sformatf(" %0d", bits_seen[c])};
    end
    $display("%0d cycles, packets ended%s, bits taken%s", cycle, packets, bits);
    foreach (unknown_by_name[name])
      $display("unknown: %s in %0d cycles, from cycle %0d to %0d", name, unknown_by_name[name], first_unknown[name],
               last_unknown[name]);
    $display("FIGURE unknown_outputs %0d", unknown);
    if (unknown == 0 && !timed_out)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown samples%s", unknown, timed_out ? ", watchdog" : "");
    $finish;
  endtask

endmodule
