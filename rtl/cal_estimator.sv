module cal_estimator
  import cal_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic                  abort,
  input  logic [7:0]            lag,
  input  logic [1:0]            phase,
  input  logic [3:0]            ko,
  input  logic [3:0]            ks,
  input  logic [3:0]            km,
  output logic                  busy,

  output logic                  hist_rd_en,
  output logic [8:0]            hist_rd_addr,
  input  logic [63:0]           hist_rd_data,
  output logic                  cap_rd_en,
  output logic [8:0]            cap_rd_addr,
  input  logic [15:0]           cap_rd_data,

  output logic                  est_snl_we,
  output logic [8:0]            est_snl_idx,
  output logic [31:0]           est_snl_data,
  output logic                  est_mem_we,
  output logic [8:0]            est_mem_idx,
  output logic [15:0]           est_mem_data,

  input  logic                  snl_wr_en,
  input  logic [8:0]            snl_wr_addr,
  input  logic [31:0]           snl_wr_data,
  input  logic                  mem_wr_en,
  input  logic [8:0]            mem_wr_addr,
  input  logic [15:0]           mem_wr_data,

  input  logic                  tbl_re,
  input  logic                  tbl_kind,
  input  logic [8:0]            tbl_idx,
  output logic [31:0]           tbl_rdata,
  output logic                  tbl_rdone,

  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic [3:0]            fail
);

  // A table read misses the updates of the six samples before it. The
  // update stage takes the sample just ahead from entry 0 of the result
  // window, and the stage before it takes the newest of the next five
  // (entries 0 to 4, one clock earlier) or else the table word.
  localparam int WINDOW = 5;

  logic        gclk;
  logic        gate_enable;
  logic        walk_start;

  logic [1:0]  phase_q;
  logic [3:0]  ko_q;
  logic [3:0]  ks_q;
  logic [3:0]  km_q;
  logic [15:0] mask_offset;
  logic [21:0] mask_slope;
  logic [15:0] mask_memory;

  logic        run;
  logic        run_first;
  logic [8:0]  hist_addr;
  logic [8:0]  cap_addr;
  logic [2:0]  read_valid;
  logic [2:0]  read_first;

  logic        a_valid;
  logic        a_mem;
  logic [15:0] a_x;
  logic [3:0]  a_prev;
  logic [15:0] a_y;
  logic [3:0]  last_sample3;
  logic [15:0] x_sample;
  logic [3:0]  prev_sample;
  logic [16:0] y_minus_x;
  logic [15:0] x_minus_y;

  logic        b_valid;
  logic        b_mem;
  logic        b_negative;
  logic [15:0] b_magnitude;
  logic [6:0]  b_fraction;
  logic [8:0]  b_snl_idx;
  logic [8:0]  b_mem_idx;

  logic        c_valid;
  logic        c_mem;
  logic        c_negative;
  logic [15:0] c_magnitude;
  logic [17:0] c_partial0;
  logic [17:0] c_partial1;
  logic [17:0] c_partial2;
  logic [15:0] c_partial3;
  logic [8:0]  c_snl_idx;
  logic [8:0]  c_mem_idx;

  logic        d_valid;
  logic        d_mem;
  logic        d_negative;
  logic [15:0] d_magnitude;
  logic [19:0] d_product_low;
  logic [18:0] d_product_high;
  logic [8:0]  d_snl_idx;
  logic [8:0]  d_mem_idx;

  logic        e_valid;
  logic        e_mem;
  logic        e_negative;
  logic [15:0] e_magnitude;
  logic [22:0] e_product;
  logic [8:0]  e_snl_idx;
  logic [8:0]  e_mem_idx;

  logic [31:0] lfsr;
  logic [21:0] lfsr_rotated;
  logic [21:0] dither_slope;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] slope_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] slope_high_carry0;
  logic [13:0] slope_high_carry1;
  logic [20:0] slope_sum;

  logic        f_valid;
  logic        f_mem;
  logic        f_negative;
  logic [20:0] f_sum_offset;
  logic [20:0] f_sum_slope;
  logic [20:0] f_sum_memory;
  logic [8:0]  f_snl_idx;
  logic [8:0]  f_mem_idx;
  logic [20:0] shifted_offset;
  logic [20:0] shifted_slope;
  logic [20:0] shifted_memory;
  logic [WINDOW-1:0] snl_match;
  logic [WINDOW-1:0] mem_match;
  logic [WINDOW-1:0] snl_newest;
  logic [WINDOW-1:0] mem_newest;
  logic [31:0] snl_base;
  logic [15:0] mem_base;

  logic        g_valid;
  logic        g_mem;
  logic        g_add;
  logic [17:0] g_operand_offset;
  logic [17:0] g_operand_slope;
  logic [17:0] g_operand_memory;
  logic [8:0]  g_snl_idx;
  logic [8:0]  g_mem_idx;
  logic [31:0] g_snl_base;
  logic [15:0] g_mem_base;
  logic        snl_near;
  logic        mem_near;
  logic        g_offset_near;
  logic        g_slope_near;
  logic        g_memory_near;

  logic [15:0] offset_old;
  logic [15:0] slope_old;
  logic [15:0] memory_old;
  logic [31:0] snl_new;
  logic [15:0] mem_new;

  logic [WINDOW-1:0] window_snl_valid;
  logic [8:0]        window_snl_idx  [WINDOW];
  logic [31:0]       window_snl_data [WINDOW];
  logic [WINDOW-1:0] window_mem_valid;
  logic [8:0]        window_mem_idx  [WINDOW];
  logic [15:0]       window_mem_data [WINDOW];

  logic        walk_snl_re;
  logic        walk_mem_re;
  logic [8:0]  walk_snl_addr;
  logic [8:0]  walk_mem_addr;

  logic        ring_re_seen;
  logic        ring_pending;
  logic        ring_kind_q;
  logic [8:0]  ring_idx_q;
  logic        ring_rd_en;
  logic        ring_rd_kind;
  logic [8:0]  ring_rd_idx;
  logic [2:0]  ring_flight;
  logic [2:0]  ring_flight_kind;

  logic        snl_rd_en;
  logic [8:0]  snl_rd_addr;
  logic [31:0] snl_rd_data;
  logic        mem_rd_en;
  logic [8:0]  mem_rd_addr;
  logic [15:0] mem_rd_data;

  function automatic logic [15:0] clamp_step(input logic [20:0] value);
    clamp_step = (|value[20:16]) ? 16'hffff : value[15:0];
  endfunction

  // the step is added as it stands for e < 0, else inverted with a carry in
  function automatic logic [17:0] step_operand(input logic [15:0] step, input logic add);
    step_operand = add ? {2'b00, step} : ~{2'b00, step};
  endfunction

  // carry select on the upper half, this adder closes the update loop
  function automatic logic [15:0] apply_step(input logic [15:0] old_value,
                                             input logic [17:0] operand,
                                             input logic        add);
    logic [8:0]  low;
    logic [9:0]  high_carry0;
    logic [9:0]  high_carry1;
    logic [17:0] sum;
    low = {1'b0, old_value[7:0]} + {1'b0, operand[7:0]} + {8'd0, ~add};
    high_carry0 = {{2{old_value[15]}}, old_value[15:8]} + operand[17:8];
    high_carry1 = {{2{old_value[15]}}, old_value[15:8]} + operand[17:8] + 10'd1;
    sum = {low[8] ? high_carry1 : high_carry0, low[7:0]};
    if ((sum[17:15] != 3'b000) && (sum[17:15] != 3'b111)) begin
      apply_step = sum[17] ? 16'h8000 : 16'h7fff;
    end else begin
      apply_step = sum[15:0];
    end
  endfunction

  // clock gate, open while any update is in flight
  assign gate_enable = start | busy | abort;

  cal_clock_gate walk_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  assign busy = run | (|read_valid) | a_valid | b_valid | c_valid | d_valid | e_valid | f_valid | g_valid
              | window_snl_valid[0] | window_snl_valid[1] | window_snl_valid[2] | window_snl_valid[3];

  // Start is not checked against busy because control never starts a walk
  // while one runs. A start in a walk would drop the updates in flight.
  assign walk_start = start;

  // settings of the walk
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
      ko_q <= 4'd12;
      ks_q <= 4'd12;
      km_q <= 4'd12;
      mask_offset <= 16'h0fff;
      mask_slope <= 22'h07ffff;
      mask_memory <= 16'h0fff;
    end else if (walk_start) begin
      phase_q <= phase;
      ko_q <= ko;
      ks_q <= ks;
      km_q <= km;
      mask_offset <= (16'd1 << ko) - 16'd1;
      mask_slope <= (22'd1 << (5'd7 + {1'b0, ks})) - 22'd1;
      mask_memory <= (16'd1 << km) - 16'd1;
    end
  end

  // sample reads, history i and capture i + lag
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      run_first <= 1'b0;
      hist_addr <= 9'd0;
      cap_addr <= 9'd0;
    end else if (walk_start) begin
      run <= 1'b1;
      run_first <= 1'b1;
      hist_addr <= 9'd0;
      cap_addr <= {1'b0, lag};
    end else if (run) begin
      run <= ~abort & (cap_addr != 9'd511);
      run_first <= 1'b0;
      hist_addr <= hist_addr + 9'd1;
      cap_addr <= cap_addr + 9'd1;
    end
  end

  assign hist_rd_en = run;
  assign hist_rd_addr = hist_addr;
  assign cap_rd_en = run;
  assign cap_rd_addr = cap_addr;

  // buffer latency
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      read_first <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], run} & {3{~abort}};
      read_first <= {read_first[1:0], run_first};
    end
  end

  // stage a: samples of the record
  always_comb begin
    case (phase_q)
      2'd0: x_sample = hist_rd_data[15:0];
      2'd1: x_sample = hist_rd_data[31:16];
      2'd2: x_sample = hist_rd_data[47:32];
      default: x_sample = hist_rd_data[63:48];
    endcase
  end

  always_comb begin
    case (phase_q)
      2'd0: prev_sample = last_sample3;
      2'd1: prev_sample = hist_rd_data[15:12];
      2'd2: prev_sample = hist_rd_data[31:28];
      default: prev_sample = hist_rd_data[47:44];
    endcase
  end

  // sample 0 at phase 0 has no recorded previous code, so no memory update
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_mem <= 1'b0;
      a_x <= 16'd0;
      a_prev <= 4'd0;
      a_y <= 16'd0;
      last_sample3 <= 4'd0;
    end else begin
      a_valid <= read_valid[2] & ~abort;
      if (read_valid[2]) begin
        a_mem <= ~(read_first[2] & (phase_q == 2'd0));
        a_x <= x_sample;
        a_prev <= prev_sample;
        a_y <= cap_rd_data;
        last_sample3 <= hist_rd_data[63:60];
      end
    end
  end

  // stage b: error magnitude and sign
  assign y_minus_x = {1'b0, a_y} - {1'b0, a_x};
  assign x_minus_y = a_x - a_y;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_mem <= 1'b0;
      b_negative <= 1'b0;
      b_magnitude <= 16'd0;
      b_fraction <= 7'd0;
      b_snl_idx <= 9'd0;
      b_mem_idx <= 9'd0;
    end else begin
      b_valid <= a_valid & ~abort;
      if (a_valid) begin
        b_mem <= a_mem;
        b_negative <= y_minus_x[16];
        b_magnitude <= y_minus_x[16] ? x_minus_y : y_minus_x[15:0];
        b_fraction <= a_x[6:0];
        b_snl_idx <= a_x[15:7];
        b_mem_idx <= {a_x[15:11], a_prev};
      end
    end
  end

  // stage c: partial products of the slope term, table read issued
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_mem <= 1'b0;
      c_negative <= 1'b0;
      c_magnitude <= 16'd0;
      c_partial0 <= 18'd0;
      c_partial1 <= 18'd0;
      c_partial2 <= 18'd0;
      c_partial3 <= 16'd0;
      c_snl_idx <= 9'd0;
      c_mem_idx <= 9'd0;
    end else begin
      c_valid <= b_valid & ~abort;
      if (b_valid) begin
        c_mem <= b_mem;
        c_negative <= b_negative;
        c_magnitude <= b_magnitude;
        c_partial0 <= b_magnitude * b_fraction[1:0];
        c_partial1 <= b_magnitude * b_fraction[3:2];
        c_partial2 <= b_magnitude * b_fraction[5:4];
        c_partial3 <= b_fraction[6] ? b_magnitude : 16'd0;
        c_snl_idx <= b_snl_idx;
        c_mem_idx <= b_mem_idx;
      end
    end
  end

  // stage d: halves of the slope product
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_mem <= 1'b0;
      d_negative <= 1'b0;
      d_magnitude <= 16'd0;
      d_product_low <= 20'd0;
      d_product_high <= 19'd0;
      d_snl_idx <= 9'd0;
      d_mem_idx <= 9'd0;
    end else begin
      d_valid <= c_valid & ~abort;
      if (c_valid) begin
        d_mem <= c_mem;
        d_negative <= c_negative;
        d_magnitude <= c_magnitude;
        d_product_low <= {2'd0, c_partial0} + {c_partial1, 2'd0};
        d_product_high <= {1'd0, c_partial2} + {1'd0, c_partial3, 2'd0};
        d_snl_idx <= c_snl_idx;
        d_mem_idx <= c_mem_idx;
      end
    end
  end

  // stage e: slope product
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_mem <= 1'b0;
      e_negative <= 1'b0;
      e_magnitude <= 16'd0;
      e_product <= 23'd0;
      e_snl_idx <= 9'd0;
      e_mem_idx <= 9'd0;
    end else begin
      e_valid <= d_valid & ~abort;
      if (d_valid) begin
        e_mem <= d_mem;
        e_negative <= d_negative;
        e_magnitude <= d_magnitude;
        e_product <= {3'd0, d_product_low} + {d_product_high, 4'd0};
        e_snl_idx <= d_snl_idx;
        e_mem_idx <= d_mem_idx;
      end
    end
  end

  // dither generator, one state per walked sample
  // it is not reloaded at a walk's start: the same record walked again would
  // round each rarely visited entry the same way, and the steps would be biased
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
    end else if (abort) begin
      lfsr <= LFSR_SEED;
    end else if (e_valid) begin
      lfsr <= (lfsr >> 1) ^ (lfsr[0] ? LFSR_TAPS : 32'd0);
    end
  end

  // low 22 bits of the state rotated left by 11
  assign lfsr_rotated = {lfsr[10:0], lfsr[31:21]};

  // stage f: dithered magnitudes
  // The slope sum is split at bit 14 with a carry select, and bits 6:0 only
  // feed the carry because the step drops them.
  assign dither_slope = lfsr_rotated & mask_slope;
  assign slope_low = {1'b0, e_product[9:0], 4'd0} + {1'b0, dither_slope[13:0]};
  assign slope_high_carry0 = {1'b0, e_product[22:10]} + {6'd0, dither_slope[21:14]};
  assign slope_high_carry1 = {1'b0, e_product[22:10]} + {6'd0, dither_slope[21:14]} + 14'd1;
  assign slope_sum = {slope_low[14] ? slope_high_carry1 : slope_high_carry0, slope_low[13:7]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_mem <= 1'b0;
      f_negative <= 1'b0;
      f_sum_offset <= 21'd0;
      f_sum_slope <= 21'd0;
      f_sum_memory <= 21'd0;
      f_snl_idx <= 9'd0;
      f_mem_idx <= 9'd0;
    end else begin
      f_valid <= e_valid & ~abort;
      if (e_valid) begin
        f_mem <= e_mem;
        f_negative <= e_negative;
        f_sum_offset <= {1'b0, e_magnitude, 4'd0} + {5'd0, lfsr[15:0] & mask_offset};
        f_sum_slope <= slope_sum;
        f_sum_memory <= {1'b0, e_magnitude, 4'd0} + {5'd0, lfsr[31:16] & mask_memory};
        f_snl_idx <= e_snl_idx;
        f_mem_idx <= e_mem_idx;
      end
    end
  end

  // stage g: steps, and the entry as left by all but the sample just ahead
  assign shifted_offset = f_sum_offset >> ko_q;
  assign shifted_slope = f_sum_slope >> ks_q;
  assign shifted_memory = f_sum_memory >> km_q;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      snl_match[k] = window_snl_valid[k] & (window_snl_idx[k] == f_snl_idx);
      mem_match[k] = window_mem_valid[k] & (window_mem_idx[k] == f_mem_idx);
    end
  end

  assign snl_newest = snl_match & ~(snl_match - 1'b1);
  assign mem_newest = mem_match & ~(mem_match - 1'b1);

  always_comb begin
    snl_base = (snl_match == '0) ? snl_rd_data : 32'd0;
    mem_base = (mem_match == '0) ? mem_rd_data : 16'd0;
    for (int k = 0; k < WINDOW; k++) begin
      snl_base = snl_base | (snl_newest[k] ? window_snl_data[k] : 32'd0);
      mem_base = mem_base | (mem_newest[k] ? window_mem_data[k] : 16'd0);
    end
  end

  // the sample just ahead, one select flop per field to split the fanout
  assign snl_near = g_valid & (g_snl_idx == f_snl_idx);
  assign mem_near = g_valid & g_mem & (g_mem_idx == f_mem_idx);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
      g_mem <= 1'b0;
      g_add <= 1'b0;
      g_operand_offset <= 18'd0;
      g_operand_slope <= 18'd0;
      g_operand_memory <= 18'd0;
      g_snl_idx <= 9'd0;
      g_mem_idx <= 9'd0;
      g_snl_base <= 32'd0;
      g_mem_base <= 16'd0;
      g_offset_near <= 1'b0;
      g_slope_near <= 1'b0;
      g_memory_near <= 1'b0;
    end else begin
      g_valid <= f_valid & ~abort;
      if (f_valid) begin
        g_mem <= f_mem;
        g_add <= f_negative;
        g_operand_offset <= step_operand(clamp_step(shifted_offset), f_negative);
        g_operand_slope <= step_operand(clamp_step(shifted_slope), f_negative);
        g_operand_memory <= step_operand(clamp_step(shifted_memory), f_negative);
        g_snl_idx <= f_snl_idx;
        g_mem_idx <= f_mem_idx;
        g_snl_base <= snl_base;
        g_mem_base <= mem_base;
        g_offset_near <= snl_near;
        g_slope_near <= snl_near;
        g_memory_near <= mem_near;
      end
    end
  end

  // update stage, the only loop
  assign offset_old = g_offset_near ? window_snl_data[0][31:16] : g_snl_base[31:16];
  assign slope_old = g_slope_near ? window_snl_data[0][15:0] : g_snl_base[15:0];
  assign memory_old = g_memory_near ? window_mem_data[0] : g_mem_base;

  assign snl_new[31:16] = apply_step(offset_old, g_operand_offset, g_add);
  assign snl_new[15:0] = apply_step(slope_old, g_operand_slope, g_add);
  assign mem_new = apply_step(memory_old, g_operand_memory, g_add);

  // result window, entry 0 is the write bus request
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_snl_valid <= '0;
      window_mem_valid <= '0;
      for (int k = 0; k < WINDOW; k++) begin
        window_snl_idx[k] <= 9'd0;
        window_snl_data[k] <= 32'd0;
        window_mem_idx[k] <= 9'd0;
        window_mem_data[k] <= 16'd0;
      end
    end else if (walk_start) begin
      window_snl_valid <= '0;
      window_mem_valid <= '0;
    end else begin
      window_snl_valid <= {window_snl_valid[WINDOW-2:0], g_valid & ~abort};
      window_mem_valid <= {window_mem_valid[WINDOW-2:0], g_valid & g_mem & ~abort};
      window_snl_idx[0] <= g_snl_idx;
      window_snl_data[0] <= snl_new;
      window_mem_idx[0] <= g_mem_idx;
      window_mem_data[0] <= mem_new;
      for (int k = 1; k < WINDOW; k++) begin
        window_snl_idx[k] <= window_snl_idx[k-1];
        window_snl_data[k] <= window_snl_data[k-1];
        window_mem_idx[k] <= window_mem_idx[k-1];
        window_mem_data[k] <= window_mem_data[k-1];
      end
    end
  end

  assign est_snl_we = window_snl_valid[0];
  assign est_snl_idx = window_snl_idx[0];
  assign est_snl_data = window_snl_data[0];
  assign est_mem_we = window_mem_valid[0];
  assign est_mem_idx = window_mem_idx[0];
  assign est_mem_data = window_mem_data[0];

  // ring reads of the own copy, on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_re_seen <= 1'b0;
      ring_pending <= 1'b0;
      ring_kind_q <= 1'b0;
      ring_idx_q <= 9'd0;
      ring_rd_en <= 1'b0;
      ring_rd_kind <= 1'b0;
      ring_rd_idx <= 9'd0;
    end else begin
      ring_re_seen <= tbl_re;
      ring_rd_en <= ring_pending & ~busy;
      if (tbl_re & ~ring_re_seen) begin
        ring_pending <= 1'b1;
        ring_kind_q <= tbl_kind;
        ring_idx_q <= tbl_idx;
      end else if (~busy) begin
        ring_pending <= 1'b0;
      end
      if (ring_pending & ~busy) begin
        ring_rd_kind <= ring_kind_q;
        ring_rd_idx <= ring_idx_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_flight <= 3'd0;
      ring_flight_kind <= 3'd0;
      tbl_rdata <= 32'd0;
      tbl_rdone <= 1'b0;
    end else begin
      ring_flight <= {ring_flight[1:0], ring_rd_en};
      ring_flight_kind <= {ring_flight_kind[1:0], ring_rd_kind};
      tbl_rdone <= ring_flight[2];
      if (ring_flight[2]) begin
        tbl_rdata <= ring_flight_kind[2] ? {16'd0, mem_rd_data} : snl_rd_data;
      end
    end
  end

  // read ports of the own copies
  assign walk_snl_re = c_valid;
  assign walk_mem_re = c_valid & c_mem;
  assign walk_snl_addr = c_snl_idx;
  assign walk_mem_addr = c_mem_idx;

  assign snl_rd_en = walk_snl_re | (ring_rd_en & ~ring_rd_kind);
  assign snl_rd_addr = walk_snl_re ? walk_snl_addr : ring_rd_idx;
  assign mem_rd_en = walk_mem_re | (ring_rd_en & ring_rd_kind);
  assign mem_rd_addr = walk_mem_re ? walk_mem_addr : ring_rd_idx;

  cal_table_2p #(
    .WIDTH (SNL_W)
  ) snl_table (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (snl_rd_en),
    .rd_addr  (snl_rd_addr),
    .wr_en    (snl_wr_en),
    .wr_addr  (snl_wr_addr),
    .wr_data  (snl_wr_data),
    .rd_data  (snl_rd_data),
    .bist_bus (bist_bus),
    .fail_a   (fail[0]),
    .fail_b   (fail[1])
  );

  cal_table_2p #(
    .WIDTH (MEM_W)
  ) mem_table (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (mem_rd_en),
    .rd_addr  (mem_rd_addr),
    .wr_en    (mem_wr_en),
    .wr_addr  (mem_wr_addr),
    .wr_data  (mem_wr_data),
    .rd_data  (mem_rd_data),
    .bist_bus (bist_bus),
    .fail_a   (fail[2]),
    .fail_b   (fail[3])
  );

endmodule
