// Output FIFO of one channel: packet bits with their filter set, end marks, and the bit-stream handshake.
module output_fifo
  import gfsk_demod_pkg::*;
(
  input  logic        clk,                 // free-running core clock
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [2:0]  set_index,
  input  logic        drop,                // level: FIFO empty, output idle
  input  logic        group_valid,
  input  logic [15:0] group_bits,          // bit 0 is the oldest
  input  logic [11:0] max_bits,
  output logic        packet_done,
  output logic        overflow,
  output logic        end_request,
  output logic        bit_data,
  output logic        bit_valid,
  output logic        bit_sync,
  output logic [2:0]  bit_index,
  input  logic        bit_ready,
  input  logic        bit_end
);

  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH) + 1;

  typedef struct packed {
    logic       mark;
    logic [2:0] set_index;
    logic       data;
  } entry_t;

  // OCCUPANCY
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] count;
  logic [POINTER_WIDTH-1:0] mark_count;
  entry_t                   storage [FIFO_DEPTH];
  entry_t                   head;
  logic                     head_present;
  logic                     mark_pending;

  assign count        = write_pointer - read_pointer;
  assign head_present = write_pointer != read_pointer;
  assign head         = storage[read_pointer[POINTER_WIDTH-2:0]];

  // OUTPUT DECISIONS
  logic end_taken;
  logic packet_open_at_head;
  logic flush_queue;
  logic discarding;
  logic load_output;
  logic pop;

  assign end_taken           = bit_end && bit_sync;
  // A mark about to be written closes the packet as much as a queued one
  assign packet_open_at_head = mark_count == '0 && !mark_pending;
  assign flush_queue         = end_taken && packet_open_at_head;
  assign load_output         = !bit_valid || bit_ready;
  assign pop                 = head_present && !drop && !end_taken && (discarding || load_output);

  // PACKET WRITER
  logic        packet_open;
  logic [11:0] packet_bits;
  logic [2:0]  packet_set;
  logic [15:0] group_shift;
  logic [4:0]  group_left;
  logic [11:0] bits_left;
  logic [4:0]  group_take;
  logic        group_fits;
  logic        last_bit;
  logic        write_bit;
  logic        write_mark;
  logic        write;
  logic        group_clk;

  assign bits_left  = max_bits > packet_bits ? max_bits - packet_bits : '0;
  assign group_take = bits_left >= 12'd16 ? 5'd16 : bits_left[4:0];
  // The bit held at the output counts as one of the FIFO's entries
  assign group_fits = {2'b00, count} + 9'(bit_valid) + 9'(group_take) < 9'(FIFO_DEPTH);
  assign write_bit  = group_left != '0;
  assign last_bit   = write_bit && packet_bits + 12'd1 >= max_bits;
  assign write_mark = mark_pending;
  assign write      = (write_bit || write_mark) && !drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open  <= 1'b0;
      packet_bits  <= '0;
      packet_set   <= '0;
      group_left   <= '0;
      mark_pending <= 1'b0;
      packet_done  <= 1'b0;
      overflow     <= 1'b0;
    end else if (drop || flush_queue) begin
      packet_open  <= 1'b0;
      group_left   <= '0;
      mark_pending <= 1'b0;
      packet_done  <= 1'b0;
      overflow     <= 1'b0;
    end else begin
      packet_done  <= 1'b0;
      overflow     <= 1'b0;
      mark_pending <= 1'b0;

      if (start) begin
        packet_open <= 1'b1;
        packet_bits <= '0;
        packet_set  <= set_index;
      end else if (group_valid && packet_open) begin
        if (group_fits && group_take != '0) begin
          group_left <= group_take;
        end else begin
          // A packet with no bits queued needs no mark, and may not find room for one
          packet_open  <= 1'b0;
          mark_pending <= packet_bits != '0;
          packet_done  <= 1'b1;
          overflow     <= group_take != '0;
        end
      end else if (write_bit) begin
        packet_bits <= packet_bits + 12'd1;
        if (last_bit) begin
          group_left   <= '0;
          packet_open  <= 1'b0;
          mark_pending <= 1'b1;
          packet_done  <= 1'b1;
        end else begin
          group_left <= group_left - 5'd1;
        end
      end
    end
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      ((group_valid && packet_open) || write_bit),
    .test_enable (test_mode),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (group_valid && packet_open) begin
      group_shift <= group_bits;
    end else begin
      group_shift <= group_shift >> 1;
    end
  end

  // STORAGE
  // An entry written in the cycle of a queue flush lands beyond the new
  // read pointer and is never read, which keeps bit_end off the write enables.
  entry_t                   entry;
  logic [POINTER_WIDTH-1:0] marks_kept;
  logic                     storage_clk;

  assign entry.mark      = write_mark;
  assign entry.set_index = packet_set;
  assign entry.data      = group_shift[0] && !write_mark;
  assign marks_kept      = mark_count + POINTER_WIDTH'(write && write_mark);

  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_mode),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_pointer[POINTER_WIDTH-2:0]] <= entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      mark_count    <= '0;
    end else if (drop) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      mark_count    <= '0;
    end else if (flush_queue) begin
      read_pointer <= write_pointer;
      mark_count   <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      mark_count <= pop && head.mark ? marks_kept - 1'b1 : marks_kept;
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid   <= 1'b0;
      bit_data    <= 1'b0;
      bit_sync    <= 1'b0;
      bit_index   <= '0;
      discarding  <= 1'b0;
      end_request <= 1'b0;
    end else if (drop) begin
      bit_valid   <= 1'b0;
      bit_data    <= 1'b0;
      bit_sync    <= 1'b0;
      bit_index   <= '0;
      discarding  <= 1'b0;
      end_request <= 1'b0;
    end else if (end_taken) begin
      bit_valid   <= 1'b0;
      bit_data    <= 1'b0;
      bit_sync    <= 1'b0;
      bit_index   <= '0;
      discarding  <= !packet_open_at_head;
      end_request <= packet_open_at_head;
    end else begin
      end_request <= 1'b0;
      if (discarding) begin
        if (pop && head.mark) begin
          discarding <= 1'b0;
        end
      end else if (load_output) begin
        if (pop && head.mark) begin
          bit_valid <= 1'b0;
          bit_data  <= 1'b0;
          bit_sync  <= 1'b0;
          bit_index <= '0;
        end else if (pop) begin
          bit_valid <= 1'b1;
          bit_data  <= head.data;
          bit_sync  <= 1'b1;
          bit_index <= head.set_index;
        end else begin
          bit_valid <= 1'b0;
        end
      end
    end
  end

endmodule
