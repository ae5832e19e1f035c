module cal_write_bus (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_start,
  output logic        init_busy,

  input  logic        est_snl_we,
  input  logic [8:0]  est_snl_idx,
  input  logic [31:0] est_snl_data,
  input  logic        est_mem_we,
  input  logic [8:0]  est_mem_idx,
  input  logic [15:0] est_mem_data,

  input  logic        ring_we,
  input  logic        ring_kind,
  input  logic [8:0]  ring_idx,
  input  logic [31:0] ring_data,
  output logic        ring_done,

  output logic        snl_wr_en,
  output logic [8:0]  snl_wr_addr,
  output logic [31:0] snl_wr_data,
  output logic        mem_wr_en,
  output logic [8:0]  mem_wr_addr,
  output logic [15:0] mem_wr_data
);

  logic        init_active;
  logic [8:0]  init_addr;
  logic [2:0]  init_drain;

  logic        ring_wait;
  logic [2:0]  ring_flight;
  logic        ring_grant;
  logic        ring_snl;
  logic        ring_mem;

  logic        snl_arb_en;
  logic [8:0]  snl_arb_addr;
  logic [31:0] snl_arb_data;
  logic        mem_arb_en;
  logic [8:0]  mem_arb_addr;
  logic [15:0] mem_arb_data;

  // initialization sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_addr <= 9'd0;
    end else if (init_start) begin
      init_active <= 1'b1;
      init_addr <= 9'd0;
    end else if (init_active) begin
      init_active <= (init_addr != 9'd511);
      init_addr <= init_addr + 9'd1;
    end
  end

  // the last zero lands three clocks after it left the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_drain <= 3'd0;
    end else begin
      init_drain <= {init_drain[1:0], init_active};
    end
  end

  assign init_busy = init_start | init_active | (|init_drain);

  // ring request
  // ring_we is a level held until ring_done. It is granted once, and the
  // next request is taken only after ring_we was seen low.
  assign ring_snl = ring_we & ~ring_wait & ~ring_kind & ~init_active & ~est_snl_we;
  assign ring_mem = ring_we & ~ring_wait & ring_kind & ~init_active & ~est_mem_we;
  assign ring_grant = ring_snl | ring_mem;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wait <= 1'b0;
      ring_flight <= 3'd0;
      ring_done <= 1'b0;
    end else begin
      ring_flight <= {ring_flight[1:0], ring_grant};
      ring_done <= ring_flight[2];
      if (ring_grant) begin
        ring_wait <= 1'b1;
      end else if (~ring_we & ~(|ring_flight) & ~ring_done) begin
        ring_wait <= 1'b0;
      end
    end
  end

  // arbiter, priority init > estimator > ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snl_arb_en <= 1'b0;
      snl_arb_addr <= 9'd0;
      snl_arb_data <= 32'd0;
    end else begin
      snl_arb_en <= init_active | est_snl_we | ring_snl;
      if (init_active) begin
        snl_arb_addr <= init_addr;
        snl_arb_data <= 32'd0;
      end else if (est_snl_we) begin
        snl_arb_addr <= est_snl_idx;
        snl_arb_data <= est_snl_data;
      end else begin
        snl_arb_addr <= ring_idx;
        snl_arb_data <= ring_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_arb_en <= 1'b0;
      mem_arb_addr <= 9'd0;
      mem_arb_data <= 16'd0;
    end else begin
      mem_arb_en <= init_active | est_mem_we | ring_mem;
      if (init_active) begin
        mem_arb_addr <= init_addr;
        mem_arb_data <= 16'd0;
      end else if (est_mem_we) begin
        mem_arb_addr <= est_mem_idx;
        mem_arb_data <= est_mem_data;
      end else begin
        mem_arb_addr <= ring_idx;
        mem_arb_data <= ring_data[15:0];
      end
    end
  end

  // distribution to the five copies of each kind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snl_wr_en <= 1'b0;
      snl_wr_addr <= 9'd0;
      snl_wr_data <= 32'd0;
      mem_wr_en <= 1'b0;
      mem_wr_addr <= 9'd0;
      mem_wr_data <= 16'd0;
    end else begin
      snl_wr_en <= snl_arb_en;
      snl_wr_addr <= snl_arb_addr;
      snl_wr_data <= snl_arb_data;
      mem_wr_en <= mem_arb_en;
      mem_wr_addr <= mem_arb_addr;
      mem_wr_data <= mem_arb_data;
    end
  end

endmodule
