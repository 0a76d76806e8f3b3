// Testbench of the output FIFO: packet ends, end marks, overflow, MAX_BITS and the bit-stream rules.
`timescale 1ns/1ps

module output_fifo_tb;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  logic        rst_n;
  logic        start;
  logic [2:0]  set_index;
  logic        drop;
  logic        group_valid;
  logic [15:0] group_bits;
  logic [11:0] max_bits;
  logic        packet_done;
  logic        overflow;
  logic        end_request;
  logic        bit_data;
  logic        bit_valid;
  logic        bit_sync;
  logic [2:0]  bit_index;
  logic        bit_ready;
  logic        bit_end;

  output_fifo u_dut (.*);

  // PACKET RECORDS
  typedef enum {OPEN, BY_MAX_BITS, BY_OVERFLOW, BY_END, BY_DROP} ending_t;

  typedef struct {
    int      number;
    logic    [2:0] set_index;
    bit      bits [$];
    int      groups;
    int      accepted_bits;
    int      max_bits;
    ending_t ending;
  } packet_t;

  packet_t packets [$];       // every packet started, in order
  int      writer = -1;       // the packet being written
  int      next_window;       // the next packet expected at the output
  int      packet_count;
  int      errors;
  int      windows_closed;
  int      bits_delivered;
  int      overflow_count;
  int      done_count;
  int      request_count;

  // STIMULUS
  int   ready_percent = 100;
  logic ready_once    = 1'b0;

  always_ff @(posedge clk) begin
    bit_ready  <= ready_once || ($urandom_range(99) < ready_percent);
    ready_once <= 1'b0;
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_packet(int limit);
    packet_t packet;
    packet.number        = packet_count;
    packet.set_index     = 3'(packet_count % 8);
    packet.groups        = 0;
    packet.accepted_bits = 0;
    packet.max_bits      = limit;
    packet.ending        = OPEN;
    packet_count++;
    max_bits  <= 12'(limit);
    set_index <= packet.set_index;
    start     <= 1'b1;
    packets.push_back(packet);
    writer = packets.size() - 1;
    @(posedge clk);
    start     <= 1'b0;
    set_index <= 3'($urandom);
  endtask

  // A group is offered to the packet being written, whatever its state, as
  // the traceback does until the flush reaches it.
  task automatic send_group();
    logic [15:0] bits;
    bits = 16'($urandom);
    if (writer >= 0 && packets[writer].ending == OPEN) begin
      for (int k = 0; k < 16; k++) begin
        packets[writer].bits.push_back(bits[k]);
      end
      packets[writer].groups++;
    end
    group_valid <= 1'b1;
    group_bits  <= bits;
    @(posedge clk);
    group_valid <= 1'b0;
    group_bits  <= 16'hxxxx;
  endtask

  // Waits until the FIFO's answer to the pulse has been seen
  task automatic end_pulse();
    bit_end <= 1'b1;
    @(posedge clk);
    bit_end <= 1'b0;
    cycles(2);
  endtask

  task automatic drop_channel(int length);
    drop <= 1'b1;
    for (int k = 0; k < packets.size(); k++) begin
      if (packets[k].ending == OPEN) begin
        packets[k].ending = BY_DROP;
      end
    end
    // Everything queued is gone
    next_window = packets.size();
    cycles(length);
    drop <= 1'b0;
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while ((bit_sync || bit_valid || u_dut.head_present) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR output never went idle");
      errors++;
    end
    cycles(2);
  endtask

  // WRITER ENDS
  // The writer ends a packet with packet_done, and with overflow when a group
  // did not fit. The group that overflowed is the last one offered.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (overflow && !packet_done) begin
        $display("ERROR overflow without packet_done");
        errors++;
      end
      if (packet_done) begin
        done_count++;
        if (writer < 0 || packets[writer].ending != OPEN) begin
          $display("ERROR packet_done with no open packet");
          errors++;
        end else begin
          packets[writer].ending = overflow ? BY_OVERFLOW : BY_MAX_BITS;
          if (overflow) begin
            overflow_count++;
            packets[writer].accepted_bits = 16 * (packets[writer].groups - 1);
          end
        end
      end
      if (end_request) begin
        request_count++;
        if (writer < 0 || packets[writer].ending != OPEN) begin
          $display("ERROR end_request with no open packet at %0t: writer %0d ending %s", $time, writer, writer >= 0 ? packets[writer].ending.name() : "none");
          errors++;
        end else begin
          packets[writer].ending = BY_END;
        end
      end
    end
  end

  // OUTPUT RULES
  logic       last_valid;
  logic       last_ready;
  logic       last_data;
  logic       last_sync;
  logic       last_end;
  logic       last_drop;
  logic [2:0] last_index;
  logic       window_open;
  logic [2:0] window_index;
  bit         window_bits [$];
  int         window_packet;

  function automatic int expected_length(packet_t packet);
    if (packet.ending == BY_MAX_BITS) begin
      return packet.max_bits;
    end
    if (packet.ending == BY_OVERFLOW) begin
      return packet.accepted_bits < packet.max_bits ? packet.accepted_bits : packet.max_bits;
    end
    return -1;
  endfunction

  task automatic close_window(string reason);
    packet_t packet;
    int      want;
    windows_closed++;
    if (next_window >= packets.size()) begin
      $display("ERROR window of set %0d with no packet", window_index);
      errors++;
      return;
    end
    packet = packets[next_window];
    next_window++;
    if (window_bits.size() > packet.bits.size()) begin
      $display("ERROR packet %0d delivered %0d bits of %0d sent", packet.number, window_bits.size(), packet.bits.size());
      errors++;
    end
    for (int k = 0; k < window_bits.size() && k < packet.bits.size(); k++) begin
      if (window_bits[k] != packet.bits[k]) begin
        $display("ERROR packet %0d bit %0d is %0d, sent %0d", packet.number, k, window_bits[k], packet.bits[k]);
        errors++;
        break;
      end
    end
    want = expected_length(packet);
    if (reason == "mark") begin
      if (want < 0) begin
        $display("ERROR packet %0d ended at the output without being ended", packet.number);
        errors++;
      end else if (window_bits.size() != want) begin
        $display("ERROR packet %0d delivered %0d bits, expected %0d", packet.number, window_bits.size(), want);
        errors++;
      end
      if (!(last_valid && last_ready)) begin
        $display("ERROR packet %0d: sync fell later than the cycle after its last bit", packet.number);
        errors++;
      end
    end
    bits_delivered += window_bits.size();
    window_bits.delete();
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else begin
      if (bit_valid && !bit_sync) begin
        $display("ERROR bit_valid without bit_sync");
        errors++;
      end
      if (!bit_sync && bit_index != 3'd0) begin
        $display("ERROR bit_index %0d while bit_sync is low", bit_index);
        errors++;
      end
      if ((last_drop || (last_end && last_sync)) && (bit_valid || bit_sync)) begin
        $display("ERROR bit_valid or bit_sync high the cycle after a drop or bit_end");
        errors++;
      end
      if (last_valid && !last_ready && !last_drop && !(last_end && last_sync)
          && (!bit_valid || bit_data != last_data || bit_index != last_index)) begin
        $display("ERROR a bit was not held until taken");
        errors++;
      end

      // Windows: one per packet at the output
      if (bit_sync && !last_sync) begin
        if (!bit_valid) begin
          $display("ERROR bit_sync rose without bit_valid");
          errors++;
        end
        // Packets that never reached the output are skipped
        while (next_window < packets.size() && packets[next_window].set_index != bit_index) begin
          if (expected_length(packets[next_window]) > 0) begin
            $display("ERROR packet %0d never came out", packets[next_window].number);
            errors++;
          end
          next_window++;
        end
        window_index <= bit_index;
      end
      if (bit_sync && last_sync && bit_index != last_index) begin
        $display("ERROR bit_index changed inside a packet");
        errors++;
      end
      if (bit_valid && bit_ready) begin
        window_bits.push_back(bit_data);
      end
      if (!bit_sync && last_sync) begin
        if (last_drop) begin
          window_bits.delete();
        end else begin
          close_window(last_end ? "end" : "mark");
        end
      end
    end
    last_valid <= bit_valid;
    last_ready <= bit_ready;
    last_data  <= bit_data;
    last_sync  <= bit_sync;
    last_end   <= bit_end;
    last_drop  <= drop;
    last_index <= bit_index;
  end

  // SCENARIOS
  task automatic expect_counts(string name, int dones, int overflows, int requests);
    if (done_count != dones || overflow_count != overflows || request_count != requests) begin
      $display("ERROR %s: %0d packet_done, %0d overflow, %0d end_request; expected %0d, %0d, %0d",
               name, done_count, overflow_count, request_count, dones, overflows, requests);
      errors++;
    end
  endtask

  task automatic expect_windows(string name, int count);
    if (windows_closed != count) begin
      $display("ERROR %s: %0d packets ended at the output, expected %0d", name, windows_closed, count);
      errors++;
    end
  endtask

  initial begin
    errors         = 0;
    next_window    = 0;
    packet_count   = 0;
    windows_closed = 0;
    bits_delivered = 0;
    overflow_count = 0;
    done_count     = 0;
    request_count  = 0;
    rst_n          = 1'b0;
    start          = 1'b0;
    set_index      = '0;
    drop           = 1'b0;
    group_valid    = 1'b0;
    group_bits     = '0;
    max_bits       = 12'd2112;
    bit_end        = 1'b0;
    cycles(3);
    rst_n <= 1'b1;
    cycles(2);

    // Bits of an open packet, sync held across empty gaps, bit_end ends it
    ready_percent = 100;
    start_packet(4095);
    repeat (5) begin
      send_group();
      cycles(40);
    end
    if (!bit_sync || bit_valid) begin
      $display("ERROR sync must stay high while an open packet waits for bits");
      errors++;
    end
    end_pulse();
    cycles(2);
    expect_counts("bit_end while decoding", 0, 0, 1);
    expect_windows("bit_end while decoding", 1);

    // MAX_BITS inside a group: exactly 37 bits, then the mark
    start_packet(37);
    repeat (4) begin
      send_group();
      cycles(30);
    end
    wait_idle(200);
    expect_counts("MAX_BITS", 1, 0, 1);
    expect_windows("MAX_BITS", 2);

    // Ready low from the first group on: groups 2 and 3 fit, 4 overflows
    ready_percent = 0;
    start_packet(4095);
    repeat (4) begin
      send_group();
      cycles(639);
    end
    expect_counts("overflow", 2, 1, 1);
    if (!bit_sync || !bit_valid) begin
      $display("ERROR queued bits must still be offered after an overflow");
      errors++;
    end
    ready_percent = 100;
    wait_idle(200);
    expect_windows("overflow", 3);

    // One bit taken before the fourth group leaves exactly room for it
    ready_percent = 0;
    start_packet(4095);
    repeat (3) begin
      send_group();
      cycles(100);
    end
    ready_once = 1'b1;
    cycles(6);
    send_group();
    cycles(100);
    expect_counts("overflow boundary", 2, 1, 1);
    send_group();
    cycles(40);
    expect_counts("overflow boundary", 3, 2, 1);

    // Back-to-back packet queued behind the old mark, drained in order
    start_packet(4095);
    cycles(2);
    ready_percent = 100;
    cycles(20);
    send_group();
    cycles(30);
    send_group();
    cycles(200);
    expect_windows("packet after overflow", 4);
    if (bit_index != packets[writer].set_index || !bit_sync) begin
      $display("ERROR the next packet must follow with its own set");
      errors++;
    end
    end_pulse();
    cycles(2);
    expect_counts("packet after overflow", 3, 2, 2);

    // bit_end on a packet that was already ended discards it up to its mark
    ready_percent = 0;
    start_packet(20);
    send_group();
    cycles(30);
    send_group();
    cycles(30);
    expect_counts("discard", 4, 2, 2);
    start_packet(4095);
    send_group();
    cycles(30);
    end_pulse();
    cycles(1);
    expect_counts("discard", 4, 2, 2);
    cycles(40);
    expect_counts("discard", 4, 2, 2);
    if (!bit_sync || bit_index != packets[writer].set_index || u_dut.count != 7'd15) begin
      $display("ERROR the ended packet must be discarded and the next one kept");
      errors++;
    end
    ready_percent = 100;
    cycles(40);
    expect_windows("discard", 6);
    end_pulse();
    cycles(2);

    // bit_end while sync is low does nothing
    start_packet(4095);
    end_pulse();
    cycles(3);
    expect_counts("ignored bit_end", 4, 2, 3);
    send_group();
    cycles(40);
    if (!bit_sync) begin
      $display("ERROR a bit_end before the packet's first bit must be ignored");
      errors++;
    end

    // Disable with ready low and bits queued: all gone at once
    ready_percent = 0;
    send_group();
    cycles(30);
    drop_channel(3);
    if (bit_valid || bit_sync || u_dut.head_present) begin
      $display("ERROR drop must leave the FIFO empty and the output idle");
      errors++;
    end

    // A packet in the first cycle after the drop
    ready_percent = 100;
    start_packet(16);
    send_group();
    cycles(40);
    expect_windows("after drop", 8);
    expect_counts("after drop", 5, 2, 3);

    // Random traffic, with the control's restart after every end
    for (int round = 0; round < 400; round++) begin
      int limit;
      int groups;
      limit = ($urandom_range(3) == 0) ? $urandom_range(1, 100) : $urandom_range(1, 4095);
      groups = $urandom_range(0, 7);
      ready_percent = $urandom_range(3) == 0 ? 0 : $urandom_range(5, 100);
      start_packet(limit);
      for (int g = 0; g < groups; g++) begin
        if (packets[writer].ending != OPEN) begin
          break;
        end
        send_group();
        cycles($urandom_range(17, 120));
        if ($urandom_range(30) == 0 && bit_sync) begin
          end_pulse();
        end
      end
      if ($urandom_range(40) == 0) begin
        drop_channel($urandom_range(1, 4));
      end
      // The link layer ends a packet that the channel has not ended, after
      // any older packets ahead of it
      while (packets[writer].ending == OPEN) begin
        int waited;
        waited = 0;
        while (!bit_sync && waited < 100) begin
          @(posedge clk);
          waited++;
        end
        if (bit_sync) begin
          end_pulse();
          cycles(2);
        end else begin
          drop_channel(1);
        end
      end
      cycles($urandom_range(1, 30));
    end
    ready_percent = 100;
    wait_idle(2000);
    cycles(5);

    $display("output_fifo_tb: %0d packets, %0d ended at the output, %0d bits, %0d overflows, %0d errors",
             packet_count, windows_closed, bits_delivered, overflow_count, errors);
    if (errors != 0) begin
      $fatal(1, "FAILED");
    end
    $finish;
  end

endmodule
