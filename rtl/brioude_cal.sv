module brioude_cal
  import cal_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [63:0] seq_data,
  input  logic        seq_valid,
  output logic [63:0] dac_data,
  output logic        dac_valid,
  input  logic [15:0] adc_data,

  output logic        status_ready,
  output logic        status_record,
  output logic        status_search,
  output logic        status_walk,
  output logic        status_bist,
  output logic        status_fail,

  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_update,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  // resets
  logic                   core_rst_n;
  logic                   ring_reset_n;

  // ring crossing
  logic                   req;
  logic                   req_s;
  logic [REQ_W-1:0]       req_bundle;
  logic                   ack;
  logic                   ack_s;
  logic                   ready;
  logic                   ready_s;
  logic [REPLY_W-1:0]     reply;

  // playback
  logic [63:0]            seq_code;
  logic                   seq_code_valid;
  logic [15:0]            prev_lane3;
  logic [15:0]            adc_sample;
  logic [15:0]            lane_code [4];
  logic [15:0]            lane_prev [4];
  logic [3:0]             lane_fail [4];
  logic                   playback_en;
  logic                   dac_valid_in;
  logic [3:0]             lane_clip;
  logic                   clip;

  // write bus
  logic                   init_start;
  logic                   init_busy;
  logic                   est_snl_we;
  logic [8:0]             est_snl_idx;
  logic [SNL_W-1:0]       est_snl_data;
  logic                   est_mem_we;
  logic [8:0]             est_mem_idx;
  logic [MEM_W-1:0]       est_mem_data;
  logic                   snl_wr_en;
  logic [8:0]             snl_wr_addr;
  logic [SNL_W-1:0]       snl_wr_data;
  logic                   mem_wr_en;
  logic [8:0]             mem_wr_addr;
  logic [MEM_W-1:0]       mem_wr_data;

  // ring table access
  logic                   tbl_we;
  logic                   tbl_re;
  logic                   tbl_kind;
  logic [8:0]             tbl_idx;
  logic [31:0]            tbl_wdata;
  logic                   ring_done;
  logic [31:0]            tbl_rdata;
  logic                   tbl_rdone;

  // records
  logic                   record_start;
  logic                   record_abort;
  logic                   recording;
  logic                   record_done;
  logic                   swap;
  logic                   active;
  logic                   corr_hist_rd_en;
  logic [8:0]             corr_hist_rd_addr;
  logic                   corr_cap_rd_en;
  logic [8:0]             corr_cap_rd_addr;
  logic                   est_hist_rd_en;
  logic [8:0]             est_hist_rd_addr;
  logic                   est_cap_rd_en;
  logic [8:0]             est_cap_rd_addr;
  logic [63:0]            hist_rd_data;
  logic [15:0]            cap_rd_data;
  logic [3:0]             buffer_fail;

  // search and walk
  logic                   search_start;
  logic                   search_abort;
  logic                   search_busy;
  logic                   search_done;
  logic [7:0]             search_lag;
  logic [24:0]            search_corr;
  logic                   search_found;
  logic                   walk_start;
  logic                   walk_abort;
  logic [7:0]             walk_lag;
  logic [1:0]             phase;
  logic [3:0]             ko;
  logic [3:0]             ks;
  logic [3:0]             km;
  logic                   walk_busy;
  logic [3:0]             estimator_fail;

  // memory bist
  logic                   bist_start;
  logic                   bist_busy;
  logic                   bist_done;
  logic [BIST_BUS_W-1:0]  bist_bus;
  logic [BIST_FAIL_W-1:0] bist_fail;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  cal_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  cal_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  cal_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_s)
  );

  cal_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (ack),
    .q     (ack_s)
  );

  cal_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (ready),
    .q     (ready_s)
  );

  // west and east port flops
  cal_seq_input u_seq_input (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .seq_data   (seq_data),
    .seq_valid  (seq_valid),
    .code       (seq_code),
    .valid      (seq_code_valid),
    .prev_lane3 (prev_lane3)
  );

  cal_adc_capture u_adc_capture (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .adc_data (adc_data),
    .sample   (adc_sample)
  );

  // correction lanes
  assign lane_prev[0] = prev_lane3;
  assign lane_prev[1] = seq_code[15:0];
  assign lane_prev[2] = seq_code[31:16];
  assign lane_prev[3] = seq_code[47:32];

  cal_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .code        (seq_code[15:0]),
    .prev        (lane_prev[0]),
    .snl_wr_en   (snl_wr_en),
    .snl_wr_addr (snl_wr_addr),
    .snl_wr_data (snl_wr_data),
    .mem_wr_en   (mem_wr_en),
    .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data),
    .bist_bus    (bist_bus),
    .out_code    (lane_code[0]),
    .clip        (lane_clip[0]),
    .fail        (lane_fail[0])
  );

  cal_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .code        (seq_code[31:16]),
    .prev        (lane_prev[1]),
    .snl_wr_en   (snl_wr_en),
    .snl_wr_addr (snl_wr_addr),
    .snl_wr_data (snl_wr_data),
    .mem_wr_en   (mem_wr_en),
    .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data),
    .bist_bus    (bist_bus),
    .out_code    (lane_code[1]),
    .clip        (lane_clip[1]),
    .fail        (lane_fail[1])
  );

  cal_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .code        (seq_code[47:32]),
    .prev        (lane_prev[2]),
    .snl_wr_en   (snl_wr_en),
    .snl_wr_addr (snl_wr_addr),
    .snl_wr_data (snl_wr_data),
    .mem_wr_en   (mem_wr_en),
    .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data),
    .bist_bus    (bist_bus),
    .out_code    (lane_code[2]),
    .clip        (lane_clip[2]),
    .fail        (lane_fail[2])
  );

  cal_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .code        (seq_code[63:48]),
    .prev        (lane_prev[3]),
    .snl_wr_en   (snl_wr_en),
    .snl_wr_addr (snl_wr_addr),
    .snl_wr_data (snl_wr_data),
    .mem_wr_en   (mem_wr_en),
    .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data),
    .bist_bus    (bist_bus),
    .out_code    (lane_code[3]),
    .clip        (lane_clip[3]),
    .fail        (lane_fail[3])
  );

  // dac valid qualified by the core's playback enable
  assign dac_valid_in = seq_code_valid & playback_en;

  cal_dac_output u_dac_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .lane_codes ({lane_code[3], lane_code[2], lane_code[1], lane_code[0]}),
    .valid_in   (dac_valid_in),
    .lane_clips (lane_clip),
    .dac_data   (dac_data),
    .dac_valid  (dac_valid),
    .clip       (clip)
  );

  // history and capture buffers
  cal_record_buffers u_buffers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rec_word          (seq_code),
    .rec_sample        (adc_sample),
    .rec_valid         (seq_code_valid),
    .record_start      (record_start),
    .record_abort      (record_abort),
    .recording         (recording),
    .record_done       (record_done),
    .swap              (swap),
    .active            (active),
    .corr_hist_rd_en   (corr_hist_rd_en),
    .corr_hist_rd_addr (corr_hist_rd_addr),
    .corr_cap_rd_en    (corr_cap_rd_en),
    .corr_cap_rd_addr  (corr_cap_rd_addr),
    .est_hist_rd_en    (est_hist_rd_en),
    .est_hist_rd_addr  (est_hist_rd_addr),
    .est_cap_rd_en     (est_cap_rd_en),
    .est_cap_rd_addr   (est_cap_rd_addr),
    .hist_rd_data      (hist_rd_data),
    .cap_rd_data       (cap_rd_data),
    .bist_bus          (bist_bus),
    .fail              (buffer_fail)
  );

  cal_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (core_rst_n),
    .start        (search_start),
    .abort        (search_abort),
    .phase        (phase),
    .busy         (search_busy),
    .done         (search_done),
    .lag          (search_lag),
    .corr         (search_corr),
    .found        (search_found),
    .hist_rd_en   (corr_hist_rd_en),
    .hist_rd_addr (corr_hist_rd_addr),
    .hist_rd_data (hist_rd_data),
    .cap_rd_en    (corr_cap_rd_en),
    .cap_rd_addr  (corr_cap_rd_addr),
    .cap_rd_data  (cap_rd_data)
  );

  cal_estimator u_estimator (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (core_rst_n),
    .start        (walk_start),
    .abort        (walk_abort),
    .lag          (walk_lag),
    .phase        (phase),
    .ko           (ko),
    .ks           (ks),
    .km           (km),
    .busy         (walk_busy),
    .hist_rd_en   (est_hist_rd_en),
    .hist_rd_addr (est_hist_rd_addr),
    .hist_rd_data (hist_rd_data),
    .cap_rd_en    (est_cap_rd_en),
    .cap_rd_addr  (est_cap_rd_addr),
    .cap_rd_data  (cap_rd_data),
    .est_snl_we   (est_snl_we),
    .est_snl_idx  (est_snl_idx),
    .est_snl_data (est_snl_data),
    .est_mem_we   (est_mem_we),
    .est_mem_idx  (est_mem_idx),
    .est_mem_data (est_mem_data),
    .snl_wr_en    (snl_wr_en),
    .snl_wr_addr  (snl_wr_addr),
    .snl_wr_data  (snl_wr_data),
    .mem_wr_en    (mem_wr_en),
    .mem_wr_addr  (mem_wr_addr),
    .mem_wr_data  (mem_wr_data),
    .tbl_re       (tbl_re),
    .tbl_kind     (tbl_kind),
    .tbl_idx      (tbl_idx),
    .tbl_rdata    (tbl_rdata),
    .tbl_rdone    (tbl_rdone),
    .bist_bus     (bist_bus),
    .fail         (estimator_fail)
  );

  cal_write_bus u_write_bus (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .init_start   (init_start),
    .init_busy    (init_busy),
    .est_snl_we   (est_snl_we),
    .est_snl_idx  (est_snl_idx),
    .est_snl_data (est_snl_data),
    .est_mem_we   (est_mem_we),
    .est_mem_idx  (est_mem_idx),
    .est_mem_data (est_mem_data),
    .ring_we      (tbl_we),
    .ring_kind    (tbl_kind),
    .ring_idx     (tbl_idx),
    .ring_data    (tbl_wdata),
    .ring_done    (ring_done),
    .snl_wr_en    (snl_wr_en),
    .snl_wr_addr  (snl_wr_addr),
    .snl_wr_data  (snl_wr_data),
    .mem_wr_en    (mem_wr_en),
    .mem_wr_addr  (mem_wr_addr),
    .mem_wr_data  (mem_wr_data)
  );

  // bist fail order of the BIST_FAIL register
  assign bist_fail = {buffer_fail,
                      estimator_fail,
                      lane_fail[3][3:2],
                      lane_fail[2][3:2],
                      lane_fail[1][3:2],
                      lane_fail[0][3:2],
                      lane_fail[3][1:0],
                      lane_fail[2][1:0],
                      lane_fail[1][1:0],
                      lane_fail[0][1:0]};

  cal_bist u_bist (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n     (core_rst_n),
    .start     (bist_start),
    .fail_in   (bist_fail),
    .busy      (bist_busy),
    .done      (bist_done),
    .bist_bus  (bist_bus)
  );

  cal_control u_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_s         (req_s),
    .req_bundle    (req_bundle),
    .ack           (ack),
    .clip          (clip),
    .reply         (reply),
    .ready         (ready),
    .init_start    (init_start),
    .init_busy     (init_busy),
    .playback_en   (playback_en),
    .record_start  (record_start),
    .record_abort  (record_abort),
    .recording     (recording),
    .record_done   (record_done),
    .swap          (swap),
    .active        (active),
    .search_start  (search_start),
    .search_abort  (search_abort),
    .search_busy   (search_busy),
    .search_done   (search_done),
    .lag           (search_lag),
    .corr          (search_corr),
    .found         (search_found),
    .walk_start    (walk_start),
    .walk_abort    (walk_abort),
    .walk_lag      (walk_lag),
    .phase         (phase),
    .ko            (ko),
    .ks            (ks),
    .km            (km),
    .walk_busy     (walk_busy),
    .tbl_we        (tbl_we),
    .tbl_re        (tbl_re),
    .tbl_kind      (tbl_kind),
    .tbl_idx       (tbl_idx),
    .tbl_wdata     (tbl_wdata),
    .ring_done     (ring_done),
    .tbl_rdata     (tbl_rdata),
    .tbl_rdone     (tbl_rdone),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .status_ready  (status_ready),
    .status_record (status_record),
    .status_search (status_search),
    .status_walk   (status_walk),
    .status_bist   (status_bist),
    .status_fail   (status_fail)
  );

  cal_ring u_ring (
    .ring_clk    (ring_clk),
    .rst_n       (ring_reset_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .req         (req),
    .req_bundle  (req_bundle),
    .ready_s     (ready_s),
    .ack_s       (ack_s),
    .reply       (reply)
  );

endmodule
