module cal_lane
  import cal_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [15:0]           code,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           prev,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  snl_wr_en,
  input  logic [8:0]            snl_wr_addr,
  input  logic [SNL_W-1:0]      snl_wr_data,
  input  logic                  mem_wr_en,
  input  logic [8:0]            mem_wr_addr,
  input  logic [MEM_W-1:0]      mem_wr_data,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic [15:0]           out_code,
  output logic [3:0]            fail
);

  // table reads, addresses straight from the port flops
  logic [SNL_W-1:0] snl_word;
  logic [MEM_W-1:0] mem_word;
  logic             snl_fail_a;
  logic             snl_fail_b;
  logic             mem_fail_a;
  logic             mem_fail_b;

  cal_table_2p #(
    .WIDTH (SNL_W)
  ) u_snl (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (1'b1),
    .rd_addr  (code[15:7]),
    .wr_en    (snl_wr_en),
    .wr_addr  (snl_wr_addr),
    .wr_data  (snl_wr_data),
    .rd_data  (snl_word),
    .bist_bus (bist_bus),
    .fail_a   (snl_fail_a),
    .fail_b   (snl_fail_b)
  );

  cal_table_2p #(
    .WIDTH (MEM_W)
  ) u_mem (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (1'b1),
    .rd_addr  ({code[15:11], prev[15:12]}),
    .wr_en    (mem_wr_en),
    .wr_addr  (mem_wr_addr),
    .wr_data  (mem_wr_data),
    .rd_data  (mem_word),
    .bist_bus (bist_bus),
    .fail_a   (mem_fail_a),
    .fail_b   (mem_fail_b)
  );

  assign fail = {mem_fail_b, mem_fail_a, snl_fail_b, snl_fail_a};

  // code waits for the table words
  logic [15:0] code_delay [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_delay[0] <= MID_SCALE;
      code_delay[1] <= MID_SCALE;
      code_delay[2] <= MID_SCALE;
    end else begin
      code_delay[0] <= code;
      code_delay[1] <= code_delay[0];
      code_delay[2] <= code_delay[1];
    end
  end

  // edge 4: interpolation and first sum
  // code and offset are added above the shifted-out product bits, so the
  // multiply and both adds form one tree with a single carry chain and the
  // floor of the shift is unchanged
  logic signed [15:0] offset;
  logic signed [15:0] slope;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0] scaled_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] first_sum;

  assign offset = signed'(snl_word[31:16]);
  assign slope = signed'(snl_word[15:0]);
  assign scaled_sum = slope * signed'({1'b0, code_delay[2][6:0]})
                    + signed'({2'b00, code_delay[2], 11'b0})
                    + (29'(offset) <<< 7);
  assign first_sum = scaled_sum[28:7];

  logic signed [21:0] first_sum_q;
  logic signed [15:0] correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sum_q <= '0;
      correction <= '0;
    end else begin
      first_sum_q <= first_sum;
      correction <= signed'(mem_word);
    end
  end

  // edge 5: correction, round, saturate
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] second_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign second_sum = first_sum_q + 22'(correction) + 22'sd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_code <= MID_SCALE;
    end else if (second_sum[21]) begin
      out_code <= '0;
    end else if (second_sum[20]) begin
      out_code <= '1;
    end else begin
      out_code <= second_sum[19:4];
    end
  end

endmodule
