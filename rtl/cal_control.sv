module cal_control
  import cal_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   req_s,
  input  logic [REQ_W-1:0]       req_bundle,
  output logic                   ack,
  input  logic                   clip,
  output logic [REPLY_W-1:0]     reply,
  output logic                   ready,

  output logic                   init_start,
  input  logic                   init_busy,

  output logic                   playback_en,

  output logic                   record_start,
  output logic                   record_abort,
  input  logic                   recording,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   record_done,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   swap,
  input  logic                   active,

  output logic                   search_start,
  output logic                   search_abort,
  input  logic                   search_busy,
  input  logic                   search_done,
  input  logic [7:0]             lag,
  input  logic [24:0]            corr,
  input  logic                   found,

  output logic                   walk_start,
  output logic                   walk_abort,
  output logic [7:0]             walk_lag,
  output logic [1:0]             phase,
  output logic [3:0]             ko,
  output logic [3:0]             ks,
  output logic [3:0]             km,
  input  logic                   walk_busy,

  output logic                   tbl_we,
  output logic                   tbl_re,
  output logic                   tbl_kind,
  output logic [8:0]             tbl_idx,
  output logic [31:0]            tbl_wdata,
  input  logic                   ring_done,
  input  logic [31:0]            tbl_rdata,
  input  logic                   tbl_rdone,

  output logic                   bist_start,
  input  logic                   bist_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   bist_done,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BIST_FAIL_W-1:0] bist_fail,

  output logic                   status_ready,
  output logic                   status_record,
  output logic                   status_search,
  output logic                   status_walk,
  output logic                   status_bist,
  output logic                   status_fail
);

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_CONFIRM,
    COMMAND_EXECUTE,
    COMMAND_TABLE_WRITE,
    COMMAND_TABLE_READ,
    COMMAND_SETTLE,
    COMMAND_ACK,
    COMMAND_BIST_ENTER
  } command_state_t;

  typedef enum logic [2:0] {
    MODE_INIT_START,
    MODE_INIT_WAIT,
    MODE_RUN,
    MODE_BIST_DRAIN,
    MODE_BIST_START,
    MODE_BIST_WAIT
  } mode_state_t;

  // a request is executed only after req_s stayed up for three more clocks,
  // so a bundle caught while a ring reset clears it is never acted on
  localparam logic [1:0] CONFIRM_LAST = 2'd2;

  // started units raise busy within these clocks
  localparam logic [1:0] SETTLE_LAST = 2'd1;
  localparam logic [2:0] GUARD_LAST = 3'd3;

  // words already in the playback pipeline leave before bist is reported
  localparam logic [2:0] DRAIN_LAST = 3'd7;

  command_state_t          command_state;
  mode_state_t             mode_state;
  logic [1:0]              command_count;
  logic [2:0]              mode_count;
  logic                    dropped;
  logic                    table_issued;

  // captured request
  logic [3:0]              command_code;
  logic [1:0]              command_phase;
  logic [3:0]              command_ko;
  logic [3:0]              command_ks;
  logic [3:0]              command_km;
  logic                    command_kind;
  logic [8:0]              command_index;
  logic [31:0]             command_wdata;
  logic [1:0]              reply_code;
  logic                    clipped;

  // core state
  logic                    swap_pending;
  logic                    lag_valid;
  logic                    last_found;
  logic [7:0]              last_lag;
  logic [24:0]             last_corr;
  logic [31:0]             last_rdata;
  logic                    bist_running;
  logic                    bist_done_seen;
  logic                    bist_fail_seen;

  logic                    record_start_d;
  logic                    search_start_d;
  logic                    walk_start_d;
  logic                    record_running;
  logic                    search_running;
  logic                    walk_running;
  logic                    any_running;
  logic                    swap_fire;
  logic                    execute;
  logic [CORE_STATUS_W-1:0] core_status;

  assign record_running = recording | record_start | record_start_d;
  assign search_running = search_busy | search_start | search_start_d;
  assign walk_running = walk_busy | walk_start | walk_start_d;
  assign any_running = record_running | search_running | walk_running;

  assign execute = command_state == COMMAND_EXECUTE;
  assign swap_fire = swap_pending & ~any_running & (mode_state == MODE_RUN);

  assign tbl_kind = command_kind;
  assign tbl_idx = command_index;
  assign tbl_wdata = command_wdata;

  assign core_status = {clipped,
                        reply_code,
                        lag_valid,
                        last_found,
                        active,
                        swap_pending,
                        bist_fail_seen,
                        bist_done_seen,
                        bist_running,
                        walk_busy,
                        search_busy,
                        recording};

  // command handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      command_count <= '0;
      dropped <= 1'b0;
      table_issued <= 1'b0;
      command_code <= '0;
      command_phase <= '0;
      command_ko <= '0;
      command_ks <= '0;
      command_km <= '0;
      command_kind <= 1'b0;
      command_index <= '0;
      command_wdata <= '0;
      reply_code <= REPLY_ACCEPTED;
      clipped <= 1'b0;
      ack <= 1'b0;
      reply <= '0;
      tbl_we <= 1'b0;
      tbl_re <= 1'b0;
      last_rdata <= '0;
    end else begin
      tbl_re <= 1'b0;

      // sticky until a reply carries it; a clip in the clock that loads the
      // reply sets it again for the next reply
      if (clip) begin
        clipped <= 1'b1;
      end

      if (command_state != COMMAND_IDLE && command_state != COMMAND_CONFIRM && !req_s) begin
        dropped <= 1'b1;
      end

      case (command_state)
        COMMAND_IDLE: begin
          if (req_s && ready) begin
            {command_code,
             command_phase,
             command_ko,
             command_ks,
             command_km,
             command_kind,
             command_index,
             command_wdata} <= req_bundle;
            command_count <= '0;
            dropped <= 1'b0;
            table_issued <= 1'b0;
            command_state <= COMMAND_CONFIRM;
          end
        end

        COMMAND_CONFIRM: begin
          if (!req_s) begin
            command_state <= COMMAND_IDLE;
          end else if (command_count == CONFIRM_LAST) begin
            command_state <= COMMAND_EXECUTE;
          end else begin
            command_count <= command_count + 2'd1;
          end
        end

        COMMAND_EXECUTE: begin
          command_count <= '0;
          command_state <= COMMAND_SETTLE;
          case (command_code)
            CMD_SNAPSHOT: reply_code <= REPLY_ACCEPTED;
            CMD_RECORD: reply_code <= record_running ? REPLY_REJECTED : REPLY_ACCEPTED;
            CMD_SWAP: reply_code <= (swap_pending || any_running) ? REPLY_PENDING : REPLY_ACCEPTED;
            CMD_SEARCH: reply_code <= (search_running || walk_running || swap_pending) ? REPLY_REJECTED : REPLY_ACCEPTED;
            CMD_WALK: reply_code <= (search_running || walk_running || swap_pending || !lag_valid) ? REPLY_REJECTED : REPLY_ACCEPTED;
            CMD_TABLE_WRITE: begin
              reply_code <= REPLY_ACCEPTED;
              command_state <= COMMAND_TABLE_WRITE;
            end
            CMD_TABLE_READ: begin
              reply_code <= REPLY_ACCEPTED;
              command_state <= COMMAND_TABLE_READ;
            end
            CMD_BIST: reply_code <= REPLY_ACCEPTED;
            default: reply_code <= REPLY_REJECTED;
          endcase
        end

        // a table access waits for the walk's last write to land
        COMMAND_TABLE_WRITE: begin
          if (!table_issued) begin
            if (!walk_running && !init_busy) begin
              tbl_we <= 1'b1;
              table_issued <= 1'b1;
            end
          end else if (ring_done) begin
            tbl_we <= 1'b0;
            command_state <= COMMAND_SETTLE;
          end
        end

        COMMAND_TABLE_READ: begin
          if (!table_issued) begin
            if (!walk_running && !init_busy) begin
              tbl_re <= 1'b1;
              table_issued <= 1'b1;
            end
          end else if (tbl_rdone) begin
            last_rdata <= tbl_rdata;
            command_state <= COMMAND_SETTLE;
          end
        end

        // a request dropped by a ring reset is finished without an ack
        COMMAND_SETTLE: begin
          if (command_count != SETTLE_LAST) begin
            command_count <= command_count + 2'd1;
          end else if (dropped || !req_s) begin
            if (command_code == CMD_BIST) begin
              command_state <= COMMAND_BIST_ENTER;
            end else begin
              command_state <= COMMAND_IDLE;
            end
          end else begin
            ack <= 1'b1;
            reply <= {core_status, last_lag, last_found, last_corr, bist_fail, last_rdata};
            clipped <= clip;
            command_state <= COMMAND_ACK;
          end
        end

        COMMAND_ACK: begin
          if (!req_s) begin
            if (command_code == CMD_BIST) begin
              command_state <= COMMAND_BIST_ENTER;
            end else begin
              ack <= 1'b0;
              command_state <= COMMAND_IDLE;
            end
          end
        end

        // ready falls one clock before ack, so the ring never sees ack low
        // with ready still high when a bist follows
        COMMAND_BIST_ENTER: begin
          if (!ready) begin
            ack <= 1'b0;
            command_state <= COMMAND_IDLE;
          end
        end

        default: begin
          ack <= 1'b0;
          tbl_we <= 1'b0;
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  // command effects on the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_start <= 1'b0;
      search_start <= 1'b0;
      walk_start <= 1'b0;
      record_start_d <= 1'b0;
      search_start_d <= 1'b0;
      walk_start_d <= 1'b0;
      swap <= 1'b0;
      swap_pending <= 1'b0;
      walk_lag <= '0;
      phase <= '0;
      ko <= '0;
      ks <= '0;
      km <= '0;
      lag_valid <= 1'b0;
      last_found <= 1'b0;
      last_lag <= '0;
      last_corr <= '0;
    end else begin
      record_start <= 1'b0;
      search_start <= 1'b0;
      walk_start <= 1'b0;
      swap <= 1'b0;
      record_start_d <= record_start;
      search_start_d <= search_start;
      walk_start_d <= walk_start;

      // pending swap
      if (swap_fire) begin
        swap <= 1'b1;
        swap_pending <= 1'b0;
      end

      if (execute) begin
        case (command_code)
          CMD_RECORD: begin
            if (!record_running) begin
              record_start <= 1'b1;
            end
          end

          CMD_SWAP: begin
            if (!swap_pending) begin
              if (any_running) begin
                swap_pending <= 1'b1;
              end else begin
                swap <= 1'b1;
              end
            end
          end

          CMD_SEARCH: begin
            if (!search_running && !walk_running && !swap_pending) begin
              search_start <= 1'b1;
              phase <= command_phase;
            end
          end

          CMD_WALK: begin
            if (!search_running && !walk_running && !swap_pending && lag_valid) begin
              walk_start <= 1'b1;
              walk_lag <= last_lag;
              phase <= command_phase;
              ko <= command_ko;
              ks <= command_ks;
              km <= command_km;
            end
          end

          default: ;
        endcase
      end

      // search result
      if (search_done && mode_state == MODE_RUN) begin
        last_lag <= lag;
        last_corr <= corr;
        last_found <= found;
        lag_valid <= found;
      end

      // bist clears the core's work
      if (mode_state == MODE_BIST_START) begin
        swap_pending <= 1'b0;
        lag_valid <= 1'b0;
      end
    end
  end

  // initialization and bist
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_state <= MODE_INIT_START;
      mode_count <= '0;
      ready <= 1'b0;
      playback_en <= 1'b0;
      init_start <= 1'b0;
      bist_start <= 1'b0;
      record_abort <= 1'b0;
      search_abort <= 1'b0;
      walk_abort <= 1'b0;
      bist_running <= 1'b0;
      bist_done_seen <= 1'b0;
      bist_fail_seen <= 1'b0;
    end else begin
      init_start <= 1'b0;
      bist_start <= 1'b0;
      record_abort <= 1'b0;
      search_abort <= 1'b0;
      walk_abort <= 1'b0;

      case (mode_state)
        MODE_INIT_START: begin
          init_start <= 1'b1;
          mode_count <= '0;
          mode_state <= MODE_INIT_WAIT;
        end

        MODE_INIT_WAIT: begin
          if (mode_count != GUARD_LAST) begin
            mode_count <= mode_count + 3'd1;
          end else if (!init_busy) begin
            ready <= 1'b1;
            playback_en <= 1'b1;
            mode_state <= MODE_RUN;
          end
        end

        MODE_RUN: begin
          if (command_state == COMMAND_BIST_ENTER) begin
            ready <= 1'b0;
            playback_en <= 1'b0;
            mode_count <= '0;
            mode_state <= MODE_BIST_DRAIN;
          end
        end

        MODE_BIST_DRAIN: begin
          if (mode_count != DRAIN_LAST) begin
            mode_count <= mode_count + 3'd1;
          end else begin
            bist_running <= 1'b1;
            mode_state <= MODE_BIST_START;
          end
        end

        MODE_BIST_START: begin
          bist_start <= 1'b1;
          record_abort <= 1'b1;
          search_abort <= 1'b1;
          walk_abort <= 1'b1;
          bist_fail_seen <= 1'b0;
          mode_count <= '0;
          mode_state <= MODE_BIST_WAIT;
        end

        MODE_BIST_WAIT: begin
          if (mode_count != GUARD_LAST) begin
            mode_count <= mode_count + 3'd1;
          end else if (!bist_busy) begin
            bist_running <= 1'b0;
            bist_done_seen <= 1'b1;
            bist_fail_seen <= |bist_fail;
            mode_state <= MODE_INIT_START;
          end
        end

        default: begin
          ready <= 1'b0;
          playback_en <= 1'b0;
          mode_state <= MODE_INIT_START;
        end
      endcase
    end
  end

  // status port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ready <= 1'b0;
      status_record <= 1'b0;
      status_search <= 1'b0;
      status_walk <= 1'b0;
      status_bist <= 1'b0;
      status_fail <= 1'b0;
    end else begin
      status_ready <= ready;
      status_record <= recording;
      status_search <= search_busy;
      status_walk <= walk_busy;
      status_bist <= bist_running;
      status_fail <= bist_fail_seen;
    end
  end

endmodule
