// Channel control: preamble search, packet decode and the flush that ends every packet.
module channel_control (
  input  logic        clk,                 // free-running core clock
  input  logic        rst_n,
  input  logic        enable,
  input  logic        active_page,
  input  logic        found,
  input  logic [2:0]  found_set,
  input  logic [8:0]  found_addr,
  input  logic [7:0]  found_mu,
  input  logic [15:0] found_freq,
  input  logic        packet_done,
  input  logic        end_request,
  output logic        gate_enable,
  output logic        arm,
  output logic        start,
  output logic        clear,
  output logic        drop,
  output logic [2:0]  set_index,
  output logic        latched_page,
  output logic [8:0]  start_addr,
  output logic [7:0]  start_mu,
  output logic [15:0] freq_init,
  output logic [1:0]  state,
  output logic        in_packet
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] DECODE = 2'd2;
  localparam logic [1:0] FLUSH  = 2'd3;

  // Four cycles of clear outlast the three-cycle memory reads in flight
  localparam logic [1:0] FLUSH_LAST = 2'd3;

  // STATE
  logic [1:0] next_state;
  logic [1:0] flush_count;
  logic       packet_end;

  assign packet_end = !enable || packet_done || end_request;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (enable) begin
          next_state = SEARCH;
        end
      end
      SEARCH: begin
        if (!enable) begin
          next_state = FLUSH;
        end else if (found) begin
          next_state = DECODE;
        end
      end
      DECODE: begin
        if (packet_end) begin
          next_state = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_count == FLUSH_LAST) begin
          next_state = enable ? SEARCH : IDLE;
        end
      end
    endcase
  end

  // The gate is open and clear is high in reset, so that the gated units also take the reset on
  // a clock edge, since a simulator sees no falling edge of a reset that is low from power-up.
  // The gate closes one edge after the reset ends, and clear keeps that edge from taking a sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      flush_count <= '0;
      gate_enable <= 1'b1;
      arm         <= 1'b0;
      clear       <= 1'b1;
      in_packet   <= 1'b0;
      drop        <= 1'b1;
    end else begin
      state       <= next_state;
      flush_count <= state == FLUSH ? flush_count + 2'd1 : '0;
      gate_enable <= next_state != IDLE;
      arm         <= next_state == SEARCH;
      clear       <= next_state == FLUSH;
      in_packet   <= next_state == DECODE;
      drop        <= !enable;
    end
  end

  // PACKET START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start        <= 1'b0;
      set_index    <= '0;
      latched_page <= 1'b0;
    end else begin
      start <= state == SEARCH && next_state == DECODE;
      if (state == SEARCH && next_state == DECODE) begin
        set_index    <= found_set;
        latched_page <= active_page;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEARCH && next_state == DECODE) begin
      start_addr <= found_addr;
      start_mu   <= found_mu;
      freq_init  <= found_freq;
    end
  end

endmodule
