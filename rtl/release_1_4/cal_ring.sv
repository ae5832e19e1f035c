module cal_ring
  import cal_pkg::*;
(
  input  logic               ring_clk,
  input  logic               rst_n,
  input  logic               ring_in,
  input  logic               ring_shift,
  input  logic               ring_update,
  output logic               ring_out,
  output logic               req,
  output logic [REQ_W-1:0]   req_bundle,
  input  logic               ready_s,
  input  logic               ack_s,
  input  logic [REPLY_W-1:0] reply
);

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_CONFIRM
  } handshake_state_t;

  // reply bundle fields
  localparam int RDATA_LO = 0;
  localparam int BIST_FAIL_LO = 32;
  localparam int CORR_LO = BIST_FAIL_LO + BIST_FAIL_W;
  localparam int FOUND_BIT = CORR_LO + 25;
  localparam int LAG_LO = FOUND_BIT + 1;
  localparam int CORE_STATUS_LO = LAG_LO + 8;
  localparam int REPLY_CODE_LO = CORE_STATUS_LO + 10;

  // writable fields
  localparam logic [15:0] CONFIG_MASK = 16'hFFF3;
  localparam logic [15:0] CONFIG_RESET = 16'hCCC0;
  localparam logic [12:0] INDEX_MASK = 13'h11FF;

  // a reply is committed only after ack and ready stayed up for this many
  // further ring clocks, so a reply register caught by a core reset is dropped
  localparam logic [1:0] CONFIRM_LAST = 2'd2;

  logic [RING_FRAME_W-1:0] shift_reg;
  logic [RING_FRAME_W-1:0] shift_next;
  logic                    frame_write;
  logic [6:0]              frame_addr;
  logic [31:0]             frame_data;
  logic                    update_strobe;
  logic                    write_strobe;

  logic [15:0]             config_q;
  logic [15:0]             config_next;
  logic [12:0]             index_q;
  logic [12:0]             index_next;
  logic [31:0]             wdata_q;
  logic [31:0]             wdata_next;
  logic [3:0]              command_q;
  logic [3:0]              command_next;

  handshake_state_t        state;
  handshake_state_t        state_next;
  logic [1:0]              confirm_count;
  logic [1:0]              confirm_count_next;
  logic                    req_next;
  logic [REQ_W-1:0]        req_bundle_next;
  logic [REPLY_W-1:0]      reply_shadow;
  logic [REPLY_W-1:0]      reply_shadow_next;
  logic [REPLY_W-1:0]      reply_q;
  logic [REPLY_W-1:0]      reply_next;

  logic                    done_q;
  logic                    done_next;
  logic [3:0]              sticky_q;
  logic [3:0]              sticky_next;
  logic [3:0]              sticky_set;
  logic [3:0]              sticky_clear;

  logic                    command_write;
  logic                    ring_busy;
  logic                    issue;
  logic                    withdraw;
  logic                    commit;
  logic [1:0]              reply_code;
  logic                    busy_next;
  logic [31:0]             read_value;

  // frame fields
  assign frame_write = shift_reg[RING_FRAME_W-1];
  assign frame_addr = shift_reg[RING_FRAME_W-2:32];
  assign frame_data = shift_reg[31:0];

  assign update_strobe = ring_update & ~ring_shift;
  assign write_strobe = update_strobe & frame_write;

  // command issue rules
  assign command_write = write_strobe & (frame_addr == REG_COMMAND);
  assign ring_busy = (state != HANDSHAKE_IDLE) | ack_s;
  assign issue = command_write & ~ring_busy & ready_s;

  // control and data registers
  always_comb begin
    config_next = config_q;
    index_next = index_q;
    wdata_next = wdata_q;
    command_next = command_q;

    if (write_strobe) begin
      case (frame_addr)
        REG_CONFIG: config_next = frame_data[15:0] & CONFIG_MASK;
        REG_TABLE_INDEX: index_next = frame_data[12:0] & INDEX_MASK;
        REG_TABLE_WDATA: wdata_next = frame_data;
        REG_COMMAND: command_next = frame_data[3:0];
        default: ;
      endcase
    end
  end

  // handshake
  assign reply_code = reply_shadow[REPLY_CODE_LO +: 2];

  always_comb begin
    state_next = state;
    confirm_count_next = confirm_count;
    req_next = req;
    req_bundle_next = req_bundle;
    reply_shadow_next = reply_shadow;
    withdraw = 1'b0;
    commit = 1'b0;

    case (state)
      HANDSHAKE_IDLE: begin
        if (issue) begin
          req_next = 1'b1;
          req_bundle_next = {frame_data[3:0],
                             config_q[1:0],
                             config_q[7:4],
                             config_q[11:8],
                             config_q[15:12],
                             index_q[12],
                             index_q[8:0],
                             wdata_q};
          state_next = HANDSHAKE_REQUEST;
        end
      end

      HANDSHAKE_REQUEST: begin
        if (!ready_s) begin
          withdraw = 1'b1;
        end else if (ack_s) begin
          reply_shadow_next = reply;
          confirm_count_next = 2'd0;
          state_next = HANDSHAKE_CONFIRM;
        end
      end

      HANDSHAKE_CONFIRM: begin
        if (!ready_s || !ack_s) begin
          withdraw = 1'b1;
        end else if (confirm_count == CONFIRM_LAST) begin
          commit = 1'b1;
        end else begin
          confirm_count_next = confirm_count + 2'd1;
        end
      end

      default: begin
        withdraw = 1'b1;
      end
    endcase

    if (withdraw || commit) begin
      req_next = 1'b0;
      state_next = HANDSHAKE_IDLE;
    end
  end

  assign reply_next = commit ? reply_shadow : reply_q;

  // ring status
  always_comb begin
    done_next = done_q;
    if (issue) begin
      done_next = 1'b0;
    end
    if (commit) begin
      done_next = 1'b1;
    end
  end

  assign sticky_set[0] = withdraw | (command_write & ~ring_busy & ~ready_s);
  assign sticky_set[1] = command_write & ring_busy;
  assign sticky_set[2] = commit & (reply_code == REPLY_REJECTED);
  assign sticky_set[3] = commit & (reply_code == REPLY_PENDING);
  assign sticky_clear = (write_strobe && frame_addr == REG_RING_STATUS) ? frame_data[6:3] : 4'd0;
  assign sticky_next = (sticky_q & ~sticky_clear) | sticky_set;

  assign busy_next = (state_next != HANDSHAKE_IDLE) | ack_s;

  // read value after the update
  always_comb begin
    read_value = 32'd0;
    case (frame_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CONFIG: read_value = {16'd0, config_next};
      REG_TABLE_INDEX: read_value = {19'd0, index_next};
      REG_TABLE_WDATA: read_value = wdata_next;
      REG_COMMAND: read_value = {28'd0, command_next};
      REG_RING_STATUS: read_value = {25'd0, sticky_next, done_next, busy_next, ready_s};
      REG_CORE_STATUS: read_value = {20'd0, reply_next[CORE_STATUS_LO +: CORE_STATUS_W]};
      REG_RESULT: read_value = {23'd0, reply_next[FOUND_BIT], reply_next[LAG_LO +: 8]};
      REG_CORRELATION: read_value = {{7{reply_next[CORR_LO + 24]}}, reply_next[CORR_LO +: 25]};
      REG_BIST_FAIL: read_value = {8'd0, reply_next[BIST_FAIL_LO +: BIST_FAIL_W]};
      REG_TABLE_RDATA: read_value = reply_next[RDATA_LO +: 32];
      default: read_value = 32'd0;
    endcase
  end

  // shift register
  always_comb begin
    shift_next = shift_reg;
    if (ring_shift) begin
      shift_next = {shift_reg[RING_FRAME_W-2:0], ring_in};
    end else if (ring_update) begin
      shift_next = {1'b0, frame_addr, read_value};
    end
  end

  assign ring_out = shift_reg[RING_FRAME_W-1];

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_reg <= '0;
      config_q <= CONFIG_RESET;
      index_q <= '0;
      wdata_q <= '0;
      command_q <= '0;
      state <= HANDSHAKE_IDLE;
      confirm_count <= '0;
      req <= 1'b0;
      req_bundle <= '0;
      reply_shadow <= '0;
      reply_q <= '0;
      done_q <= 1'b0;
      sticky_q <= '0;
    end else begin
      shift_reg <= shift_next;
      config_q <= config_next;
      index_q <= index_next;
      wdata_q <= wdata_next;
      command_q <= command_next;
      state <= state_next;
      confirm_count <= confirm_count_next;
      req <= req_next;
      req_bundle <= req_bundle_next;
      reply_shadow <= reply_shadow_next;
      reply_q <= reply_next;
      done_q <= done_next;
      sticky_q <= sticky_next;
    end
  end

endmodule
