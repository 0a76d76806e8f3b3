// Coefficient writes, reads and page commits in the core domain, with the page state.
module coefficient_loader
  import gfsk_demod_pkg::*;
#(
  parameter int NUM_CHANNELS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // REQUEST FROM THE REGISTER FILE
  input  logic                       request,
  input  logic                       request_write,
  input  logic                       request_commit,
  input  logic [COEF_ADDR_WIDTH-1:0] request_addr,
  input  logic [31:0]                request_data,
  input  logic [3:0]                 request_strobe,
  output logic                       request_busy,
  output logic                       request_done,
  output logic                       request_error,
  output logic [31:0]                request_rdata,

  // PAGE STATE
  input  logic                       active_page,
  input  logic [NUM_CHANNELS-1:0]    channel_enable,
  input  logic [NUM_CHANNELS-1:0]    channel_latched_page,
  input  logic [NUM_CHANNELS-1:0]    channel_in_packet,
  output logic [1:0]                 page_valid,
  output logic [1:0]                 page_in_use,

  // BANK PORTS, BANK A FIRST
  output logic [1:0]                 load_req,
  output logic                       load_write,
  output logic [COEF_ADDR_WIDTH-1:0] load_addr,
  output logic [31:0]                load_wdata,
  output logic [3:0]                 load_wmask,
  input  logic [1:0]                 load_ack,
  input  logic [31:0]                load_rdata
);

  typedef enum logic [1:0] {
    RECOVER,
    IDLE,
    ACCESS,
    DONE
  } state_t;

  state_t state;
  state_t next_state;
  logic   next_error;
  logic   request_page;
  logic   write_refused;
  logic   start_access;

  // PAGES IN USE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_in_use <= 2'b00;
    end else begin
      page_in_use <= 2'b00;
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        if (channel_in_packet[channel]) begin
          page_in_use[channel_latched_page[channel]] <= 1'b1;
        end
      end
    end
  end

  // ADMISSION
  assign request_page = request_addr[COEF_ADDR_WIDTH-1];
  assign write_refused = page_in_use[request_page] || (request_page == active_page && |channel_enable);
  assign start_access = state == IDLE && request && !request_commit && !(request_write && write_refused);

  // BANK ACCESS
  // Bank A serves reads and both banks take every write, each in its own free slot.
  assign load_write = request_write;
  assign load_addr = request_addr;
  assign load_wdata = request_data;
  assign load_wmask = request_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_req <= 2'b00;
    end else if (start_access) begin
      load_req <= {request_write, 1'b1};
    end else begin
      load_req <= load_req & ~load_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (load_ack[0]) begin
      request_rdata <= load_rdata;
    end
  end

  // SEQUENCE
  // A request still standing in the first cycle after reset was cut off by the reset, so it is answered with an error.
  always_comb begin
    next_state = state;
    next_error = request_error;
    case (state)
      RECOVER: begin
        next_state = request ? DONE : IDLE;
        next_error = 1'b1;
      end
      IDLE: begin
        if (request) begin
          next_error = request_write && write_refused;
          next_state = start_access ? ACCESS : DONE;
        end
      end
      ACCESS: begin
        if ((load_req & ~load_ack) == 2'b00) begin
          next_state = DONE;
        end
      end
      DONE: begin
        if (!request) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECOVER;
    end else begin
      state <= next_state;
    end
  end

  // PAGE VALID FLAGS
  // A write clears the valid flag of its page as it starts, a commit sets it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_valid <= 2'b00;
    end else if (state == IDLE && request) begin
      if (start_access && request_write) begin
        page_valid[request_page] <= 1'b0;
      end
      if (request_commit && request_strobe[0]) begin
        page_valid[request_data[0]] <= 1'b1;
      end
    end
  end

  // REGISTER SIDE HANDSHAKE
  // These flops have no asynchronous reset, so that the register side, which samples
  // them, sees them change only on clock edges when rst_n asserts.
  always_ff @(posedge clk) begin
    request_busy <= rst_n && next_state != IDLE;
    request_done <= rst_n && next_state == DONE;
    request_error <= next_error;
  end

endmodule
