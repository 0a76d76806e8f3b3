// AXI4-Lite slave and control registers on the register clock.
module register_file
  import gfsk_demod_pkg::*;
#(
  parameter int NUM_CHANNELS = 3
) (
  input  logic                      clk,                  // register clock
  input  logic                      rst_n,                // asserted asynchronously, holds the AXI outputs low
  input  logic                      sync_rst_n,           // asserted and released on clock edges, for every flop

  // AXI4-LITE
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_ADDR_WIDTH-1:0] axi_awaddr,           // bits 1:0 ignored, registers are words
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [AXI_DATA_WIDTH-1:0] axi_wdata,
  input  logic [3:0]                axi_wstrb,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_ADDR_WIDTH-1:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [AXI_DATA_WIDTH-1:0] axi_rdata,
  output logic [1:0]                axi_rresp,

  // CONTROL FIELDS TO THE CORE
  output logic [NUM_CHANNELS-1:0]   ctrl_enable,
  output logic                      active_page,
  output logic [11:0]               max_bits,
  output logic                      overflow_clear,       // one register cycle, mask in request_data

  // REQUESTS TO THE CORE
  input  logic                      core_ready,           // core domain out of reset
  output logic                      request,              // held until done, or until core reset is seen
  output logic                      request_write,
  output logic                      request_commit,
  output logic [COEF_ADDR_WIDTH-1:0] request_addr,
  output logic [31:0]               request_data,
  output logic [3:0]                request_strobe,
  input  logic                      request_busy,
  input  logic                      request_done,
  input  logic                      request_error,
  input  logic [31:0]               request_rdata,

  // CORE STATUS, FROM FLOPS WITHOUT ASYNCHRONOUS RESET
  input  logic [1:0]                page_valid,
  input  logic [1:0]                page_in_use,
  input  logic [NUM_CHANNELS-1:0]   overflow_flags,
  input  logic [NUM_CHANNELS-1:0]   channel_running,
  input  logic [NUM_CHANNELS-1:0]   channel_latched_page,
  input  logic [2*NUM_CHANNELS-1:0] channel_state,
  input  logic [3*NUM_CHANNELS-1:0] channel_set
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // REGISTER MAP
  // Word offsets below the coefficient window at 0x800
  localparam logic [8:0] ID_WORD          = 9'd0;
  localparam logic [8:0] CTRL_WORD        = 9'd1;
  localparam logic [8:0] PAGE_WORD        = 9'd2;
  localparam logic [8:0] COEF_STATUS_WORD = 9'd3;
  localparam logic [8:0] COEF_COMMIT_WORD = 9'd4;
  localparam logic [8:0] MAX_BITS_WORD    = 9'd5;
  localparam logic [8:0] OVERFLOW_WORD    = 9'd6;
  localparam logic [8:0] CH_STATUS_WORD   = 9'd8;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    CORE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   waiting_read;                                   // the core request is a coefficient read

  // WRITE DECODE
  logic                    write_coef;
  logic [8:0]              write_word;
  logic [NUM_CHANNELS-1:0] new_enable;
  logic                    new_page;
  logic [11:0]             new_max_bits;
  logic                    write_mapped;
  logic                    write_core;                    // reaches core state
  logic                    write_refused;

  assign write_coef = axi_awaddr[11];
  assign write_word = axi_awaddr[10:2];

  always_comb begin
    new_enable = ctrl_enable;
    if (axi_wstrb[0]) begin
      new_enable = axi_wdata[NUM_CHANNELS-1:0];
    end
    new_page = axi_wstrb[0] ? axi_wdata[0] : active_page;
    new_max_bits[7:0] = axi_wstrb[0] ? axi_wdata[7:0] : max_bits[7:0];
    new_max_bits[11:8] = axi_wstrb[1] ? axi_wdata[11:8] : max_bits[11:8];
  end

  always_comb begin
    write_mapped = 1'b1;
    write_core = 1'b0;
    write_refused = 1'b0;
    if (write_coef) begin
      write_core = 1'b1;
    end else begin
      case (write_word)
        ID_WORD,
        MAX_BITS_WORD: begin
        end
        CTRL_WORD: begin
          write_refused = (|new_enable) && !page_valid[active_page];
        end
        PAGE_WORD: begin
          write_refused = (|ctrl_enable) && !page_valid[new_page];
        end
        COEF_STATUS_WORD,
        COEF_COMMIT_WORD,
        OVERFLOW_WORD: begin
          write_core = 1'b1;
        end
        default: begin
          write_mapped = 1'b0;
          for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
            if (write_word == CH_STATUS_WORD + 9'(channel)) begin
              write_mapped = 1'b1;
              write_core = 1'b1;
            end
          end
        end
      endcase
    end
  end

  // READ DECODE
  logic        read_coef;
  logic [8:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_core;
  logic        read_refused;

  assign read_coef = axi_araddr[11];
  assign read_word = axi_araddr[10:2];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    read_core = 1'b0;
    case (read_word)
      ID_WORD: begin
        read_value = {BLOCK_ID, 8'(NUM_CHANNELS)};
      end
      CTRL_WORD: begin
        read_value[NUM_CHANNELS-1:0] = ctrl_enable;
      end
      PAGE_WORD: begin
        read_value[0] = active_page;
      end
      COEF_STATUS_WORD: begin
        read_value[1:0] = page_valid;
        read_value[5:4] = page_in_use;
        read_core = 1'b1;
      end
      COEF_COMMIT_WORD: begin
        read_core = 1'b1;
      end
      MAX_BITS_WORD: begin
        read_value[11:0] = max_bits;
      end
      OVERFLOW_WORD: begin
        read_value[NUM_CHANNELS-1:0] = overflow_flags;
        read_core = 1'b1;
      end
      default: begin
        read_mapped = 1'b0;
        for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
          if (read_word == CH_STATUS_WORD + 9'(channel)) begin
            read_value[1:0] = channel_state[2*channel +: 2];
            read_value[4:2] = channel_set[3*channel +: 3];
            read_value[5] = channel_latched_page[channel];
            read_value[6] = channel_running[channel];
            read_mapped = 1'b1;
            read_core = 1'b1;
          end
        end
      end
    endcase
  end

  assign read_refused = read_coef ? !core_ready : !read_mapped || (read_core && !core_ready);

  // HANDSHAKE
  // The outputs close as soon as the register reset asserts and open once the slave has taken
  // the synchronous reset, so an access that the reset cuts off gets no response.
  logic port_open;
  logic write_handshake;
  logic read_handshake;

  assign port_open = rst_n && sync_rst_n;
  assign write_handshake = state == WRITE_ACCEPT && axi_awvalid && axi_wvalid;
  assign read_handshake = state == READ_ACCEPT && axi_arvalid;

  assign axi_awready = port_open && state == WRITE_ACCEPT;
  assign axi_wready = port_open && state == WRITE_ACCEPT;
  assign axi_arready = port_open && state == READ_ACCEPT;
  assign axi_bvalid = port_open && state == WRITE_RESPONSE;
  assign axi_rvalid = port_open && state == READ_RESPONSE;

  // TRANSACTION STATE
  // The slave takes the synchronous reset, so for two edges after reg_rst_n falls it still acts
  // on valids that its closed outputs do not acknowledge. The master must hold its valids low in
  // reset, as AXI requires, and an accept state whose valid has gone returns to IDLE, so that a
  // state left from before the reset accepts nothing after it.
  //
  // The slave waits in IDLE while the core still finishes a request that a register
  // reset cut off, because a new request would overwrite its address and data.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      state <= IDLE;
      waiting_read <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (!request_busy) begin
            if (axi_awvalid && axi_wvalid) begin
              state <= WRITE_ACCEPT;
            end else if (axi_arvalid) begin
              state <= READ_ACCEPT;
            end
          end
        end

        WRITE_ACCEPT: begin
          if (write_handshake) begin
            waiting_read <= 1'b0;
            axi_bresp <= RESP_OKAY;
            if (!write_mapped || write_refused || (write_core && !core_ready)) begin
              axi_bresp <= RESP_SLVERR;
              state <= WRITE_RESPONSE;
            end else if (write_coef || write_word == COEF_COMMIT_WORD) begin
              state <= CORE_WAIT;
            end else begin
              state <= WRITE_RESPONSE;
            end
          end else begin
            state <= IDLE;
          end
        end

        READ_ACCEPT: begin
          if (read_handshake) begin
            waiting_read <= 1'b1;
            axi_rresp <= RESP_OKAY;
            if (read_refused) begin
              axi_rresp <= RESP_SLVERR;
              state <= READ_RESPONSE;
            end else if (read_coef) begin
              state <= CORE_WAIT;
            end else begin
              state <= READ_RESPONSE;
            end
          end else begin
            state <= IDLE;
          end
        end

        CORE_WAIT: begin
          if (!core_ready || request_done) begin
            if (!core_ready || request_error) begin
              axi_bresp <= RESP_SLVERR;
              axi_rresp <= RESP_SLVERR;
            end
            state <= waiting_read ? READ_RESPONSE : WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (read_handshake) begin
      axi_rdata <= read_refused ? '0 : read_value;
    end
    if (state == CORE_WAIT) begin
      axi_rdata <= (core_ready && !request_error) ? request_rdata : '0;
    end
  end

  // REQUEST FIELDS
  // Held from the handshake until the next one, which comes only when the core is idle
  always_ff @(posedge clk) begin
    if (write_handshake) begin
      request_write <= write_coef;
      request_commit <= !write_coef;
      request_addr <= axi_awaddr[10:2];
      request_data <= axi_wdata;
      request_strobe <= axi_wstrb;
    end
    if (read_handshake) begin
      request_write <= 1'b0;
      request_commit <= 1'b0;
      request_addr <= axi_araddr[10:2];
    end
  end

  // CORE INPUTS
  // These flops take the synchronous reset and load only from flops that change on clock edges,
  // so they change only on register-clock edges and the core samples them with full timing checks.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      ctrl_enable <= '0;
      active_page <= 1'b0;
      max_bits <= MAX_BITS_RESET;
      overflow_clear <= 1'b0;
      request <= 1'b0;
    end else begin
      overflow_clear <= 1'b0;

      if (write_handshake && !write_coef && !write_refused) begin
        case (write_word)
          CTRL_WORD: begin
            ctrl_enable <= new_enable;
          end
          PAGE_WORD: begin
            active_page <= new_page;
          end
          MAX_BITS_WORD: begin
            max_bits <= new_max_bits;
          end
          OVERFLOW_WORD: begin
            overflow_clear <= core_ready && axi_wstrb[0];
          end
          default: begin
          end
        endcase
      end

      if (write_handshake && (write_coef || write_word == COEF_COMMIT_WORD)) begin
        request <= core_ready;
      end
      if (read_handshake && read_coef) begin
        request <= core_ready;
      end
      if (state == CORE_WAIT && (!core_ready || request_done)) begin
        request <= 1'b0;
      end
    end
  end

endmodule
