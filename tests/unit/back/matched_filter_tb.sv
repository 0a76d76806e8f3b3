// Testbench of the matched-filter bank against a direct evaluation of the filter sums.
`timescale 1ns/1ps

module matched_filter_tb;

  import gfsk_demod_tables_pkg::MF_SHIFT;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  logic               rst_n;
  logic               clear;
  logic               start;
  logic [2:0]         set_index;
  logic               page;
  logic               y_valid;
  logic [2:0]         y_index;
  logic [11:0]        y_i;
  logic [11:0]        y_q;
  logic               disc_valid;
  logic [15:0]        disc;
  logic               coef_read_en;
  logic [8:0]         coef_read_addr;
  logic [31:0]        coef_read_data;
  logic               z_valid;
  logic [8*16-1:0]    z_i;
  logic [8*16-1:0]    z_q;
  logic [15:0]        z_disc;

  matched_filter_bank u_dut (.*);

  // COEFFICIENT BANK
  // Read data follows the registered request by three cycles, as at a bank port.
  logic [31:0] bank [512];
  logic [31:0] bank_pipe [3];
  logic        bank_en_pipe [3];

  always_ff @(posedge clk) begin
    bank_pipe[0]    <= coef_read_en ? bank[coef_read_addr] : 32'hxxxx_xxxx;
    bank_pipe[1]    <= bank_pipe[0];
    bank_pipe[2]    <= bank_pipe[1];
    bank_en_pipe[0] <= coef_read_en;
    bank_en_pipe[1] <= bank_en_pipe[0];
    bank_en_pipe[2] <= bank_en_pipe[1];
  end

  assign coef_read_data = bank_en_pipe[2] ? bank_pipe[2] : 32'hdead_beef;

  // REFERENCE
  typedef struct {
    logic signed [11:0] y_i [8];
    logic signed [11:0] y_q [8];
    logic [15:0]        disc;
    logic               page;
    logic [2:0]         set_index;
    bit                 has_model;
    logic [271:0]       model;       // {z_disc, z_q, z_i} of the reference model
  } symbol_t;

  symbol_t expected [$];
  int      errors;
  int      symbols_checked;
  int      model_checked;

  function automatic logic signed [15:0] saturate16(longint value);
    if (value > 32767) begin
      return 16'sd32767;
    end
    if (value < -32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  task automatic check_outputs(symbol_t symbol);
    for (int w = 0; w < 8; w++) begin
      longint sum_i = 0;
      longint sum_q = 0;
      logic signed [15:0] want_i;
      logic signed [15:0] want_q;
      for (int m = 0; m < 8; m++) begin
        logic [31:0]       word;
        logic signed [7:0] tap_i;
        logic signed [7:0] tap_q;
        word  = bank[{symbol.page, symbol.set_index, 3'(w), 2'(m / 2)}];
        tap_i = (m % 2 == 0) ? word[7:0] : word[23:16];
        tap_q = (m % 2 == 0) ? word[15:8] : word[31:24];
        sum_i += longint'(symbol.y_i[m]) * longint'(tap_i) - longint'(symbol.y_q[m]) * longint'(tap_q);
        sum_q += longint'(symbol.y_i[m]) * longint'(tap_q) + longint'(symbol.y_q[m]) * longint'(tap_i);
      end
      want_i = saturate16(sum_i >>> MF_SHIFT);
      want_q = saturate16(sum_q >>> MF_SHIFT);
      if (z_i[16*w +: 16] !== want_i || z_q[16*w +: 16] !== want_q) begin
        $display("ERROR symbol %0d waveform %0d: z = (%0d, %0d), expected (%0d, %0d)",
                 symbols_checked, w, $signed(z_i[16*w +: 16]), $signed(z_q[16*w +: 16]), want_i, want_q);
        errors++;
      end
    end
    if (z_disc !== symbol.disc) begin
      $display("ERROR symbol %0d: z_disc = %h, expected %h", symbols_checked, z_disc, symbol.disc);
      errors++;
    end
    if (symbol.has_model) begin
      model_checked++;
      if ({z_disc, z_q, z_i} !== symbol.model) begin
        $display("ERROR symbol %0d differs from the model: %h, expected %h", symbols_checked, {z_disc, z_q, z_i}, symbol.model);
        errors++;
      end
    end
  endtask

  // OUTPUT CHECKS
  // The outputs must hold from one z_valid to the next.
  logic [8*16-1:0] held_i;
  logic [8*16-1:0] held_q;
  logic            holding;

  always_ff @(posedge clk) begin
    if (rst_n && z_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected z_valid");
        errors++;
      end else begin
        check_outputs(expected.pop_front());
        symbols_checked++;
      end
      held_i  <= z_i;
      held_q  <= z_q;
      holding <= 1'b1;
    end else if (holding && (z_i !== held_i || z_q !== held_q)) begin
      $display("ERROR outputs changed between z_valid pulses");
      errors++;
      holding <= 1'b0;
    end
  end

  // READ SEQUENCE CHECKS
  int         read_run;
  int         read_runs;
  logic       packet_page;
  logic [2:0] packet_set;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_run <= 0;
    end else if (coef_read_en) begin
      logic [8:0] want;
      want = {packet_page, packet_set, 3'(read_run % 8), 2'(read_run / 8)};
      if (coef_read_addr !== want) begin
        $display("ERROR read %0d at address %h, expected %h", read_run, coef_read_addr, want);
        errors++;
      end
      read_run <= read_run + 1;
    end else if (read_run != 0) begin
      if (read_run != 32) begin
        $display("ERROR a symbol took %0d reads", read_run);
        errors++;
      end
      read_runs <= read_runs + 1;
      read_run  <= 0;
    end
  end

  // STIMULUS
  task automatic send_symbol(symbol_t symbol, int spacing, bit full_scale);
    for (int m = 0; m < 8; m++) begin
      y_valid <= 1'b1;
      y_index <= 3'(m);
      y_i     <= symbol.y_i[m];
      y_q     <= symbol.y_q[m];
      @(posedge clk);
      y_valid <= 1'b0;
      y_i     <= 12'hxxx;
      y_q     <= 12'hxxx;
      repeat (spacing - 1) @(posedge clk);
    end
    disc_valid <= 1'b1;
    disc       <= symbol.disc;
    @(posedge clk);
    disc_valid <= 1'b0;
  endtask

  function automatic symbol_t random_symbol(bit full_scale);
    symbol_t symbol;
    symbol.has_model = 1'b0;
    for (int m = 0; m < 8; m++) begin
      if (full_scale) begin
        symbol.y_i[m] = $urandom_range(1) ? 12'sh7ff : 12'sh800;
        symbol.y_q[m] = $urandom_range(1) ? 12'sh7ff : 12'sh800;
      end else begin
        symbol.y_i[m] = 12'($signed($urandom_range(1440)) - 720);
        symbol.y_q[m] = 12'($signed($urandom_range(1440)) - 720);
      end
    end
    symbol.disc      = 16'($urandom);
    return symbol;
  endfunction

  task automatic start_packet(logic new_page, logic [2:0] new_set);
    page        <= new_page;
    set_index   <= new_set;
    packet_page = new_page;
    packet_set  = new_set;
    start       <= 1'b1;
    @(posedge clk);
    start     <= 1'b0;
    // The bank must use the values latched at start
    page      <= ~new_page;
    set_index <= ~new_set;
  endtask

  task automatic run_symbols(int count, int spacing, int period, bit full_scale);
    for (int k = 0; k < count; k++) begin
      symbol_t symbol;
      symbol = random_symbol(full_scale);
      symbol.page      = packet_page;
      symbol.set_index = packet_set;
      expected.push_back(symbol);
      send_symbol(symbol, spacing, full_scale);
      repeat (period - 8 * spacing - 1) @(posedge clk);
    end
  endtask

  // MODEL VECTORS
  // One packet of the reference model: the bank's inputs and outputs per symbol.
  string        vector_prefix;
  logic [207:0] model_in [1024];
  logic [271:0] model_out [1024];
  logic [31:0]  model_start [5];

  task automatic run_model_packet();
    int count;
    // Lines past the end of the file keep this filler
    for (int k = 0; k < 1024; k++) begin
      model_in[k] = '1;
    end
    $readmemh({vector_prefix, "_start.hex"}, model_start);
    $readmemh({vector_prefix, "_mf_in.hex"}, model_in);
    $readmemh({vector_prefix, "_mf_out.hex"}, model_out);
    start_packet(1'b0, model_start[0][2:0]);
    count = 0;
    while (count < 1024 && model_in[count] !== '1) begin
      symbol_t symbol;
      for (int m = 0; m < 8; m++) begin
        symbol.y_i[m] = model_in[count][12*m +: 12];
        symbol.y_q[m] = model_in[count][96 + 12*m +: 12];
      end
      symbol.disc      = model_in[count][207:192];
      symbol.page      = packet_page;
      symbol.set_index = packet_set;
      symbol.has_model = 1'b1;
      symbol.model     = model_out[count];
      expected.push_back(symbol);
      send_symbol(symbol, 2, 1'b0);
      repeat (40 - 8 * 2 - 1) @(posedge clk);
      count++;
    end
    if (count == 0) begin
      $display("ERROR no model vectors read from %s", vector_prefix);
      errors++;
    end
  endtask

  string page_file;

  initial begin
    errors          = 0;
    symbols_checked = 0;
    model_checked   = 0;
    read_run        = 0;
    read_runs       = 0;
    holding         = 1'b0;
    rst_n           = 1'b0;
    clear           = 1'b0;
    start           = 1'b0;
    set_index       = '0;
    page            = 1'b0;
    y_valid         = 1'b0;
    y_index         = '0;
    y_i             = '0;
    y_q             = '0;
    disc_valid      = 1'b0;
    disc            = '0;

    // Page 0 holds the model's coefficients, page 1 random words
    if (!$value$plusargs("page=%s", page_file)) begin
      $fatal(1, "no +page= coefficient file");
    end
    $readmemh(page_file, bank, 0, 255);
    for (int address = 256; address < 512; address++) begin
      bank[address] = $urandom;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Model coefficients, interpolator spacing, symbols back to back
    for (int set = 0; set < 8; set++) begin
      start_packet(1'b0, 3'(set));
      run_symbols(4, 2, 40, 1'b0);
    end

    // Random coefficients on page 1 at full scale, so the sums saturate
    start_packet(1'b1, 3'd5);
    run_symbols(6, 2, 40, 1'b1);

    // Slowest sample spacing that the bank allows
    start_packet(1'b1, 3'd2);
    run_symbols(6, 4, 40, 1'b0);

    // Clear in mid-symbol: no output, and the next packet is unaffected
    start_packet(1'b0, 3'd3);
    begin
      symbol_t lost;
      lost = random_symbol(1'b0);
      fork
        send_symbol(lost, 2, 1'b0);
        begin
          repeat (20) @(posedge clk);
          clear <= 1'b1;
          @(posedge clk);
          clear <= 1'b0;
        end
      join
    end
    repeat (60) @(posedge clk);
    start_packet(1'b0, 3'd6);
    run_symbols(5, 2, 40, 1'b0);

    // The reference model's packet
    if ($value$plusargs("vectors=%s", vector_prefix)) begin
      run_model_packet();
    end else begin
      $display("ERROR no +vectors= reference packet");
      errors++;
    end

    repeat (80) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d symbols never came out", expected.size());
      errors++;
    end
    if (read_runs != symbols_checked) begin
      $display("ERROR %0d read runs for %0d symbols", read_runs, symbols_checked);
      errors++;
    end
    $display("matched_filter_tb: %0d symbols checked, %0d of them against the model, %0d errors",
             symbols_checked, model_checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAILED");
    end
    $finish;
  end

endmodule
