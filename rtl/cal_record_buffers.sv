module cal_record_buffers
  import cal_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [63:0]           rec_word,
  input  logic [15:0]           rec_sample,
  input  logic                  rec_valid,
  input  logic                  record_start,
  input  logic                  record_abort,
  output logic                  recording,
  output logic                  record_done,
  input  logic                  swap,
  output logic                  active,
  input  logic                  corr_hist_rd_en,
  input  logic [8:0]            corr_hist_rd_addr,
  input  logic                  corr_cap_rd_en,
  input  logic [8:0]            corr_cap_rd_addr,
  input  logic                  est_hist_rd_en,
  input  logic [8:0]            est_hist_rd_addr,
  input  logic                  est_cap_rd_en,
  input  logic [8:0]            est_cap_rd_addr,
  output logic [63:0]           hist_rd_data,
  output logic [15:0]           cap_rd_data,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic [3:0]            fail
);

  // record address
  // a gap in the valid words restarts the record at address 0, so a record
  // always holds 512 consecutive words
  logic [8:0] write_address;
  logic       record_write;
  logic       last_word;

  assign record_write = recording & rec_valid;
  assign last_word = record_write & (write_address == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recording <= 1'b0;
      write_address <= '0;
      record_done <= 1'b0;
    end else begin
      record_done <= 1'b0;
      if (record_abort) begin
        recording <= 1'b0;
        write_address <= '0;
      end else if (record_start) begin
        recording <= 1'b1;
        write_address <= '0;
      end else if (last_word) begin
        recording <= 1'b0;
        write_address <= '0;
        record_done <= 1'b1;
      end else if (record_write) begin
        write_address <= write_address + 9'd1;
      end else begin
        write_address <= '0;
      end
    end
  end

  // ping-pong select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (swap) begin
      active <= ~active;
    end
  end

  // read requesters, never both at once
  logic       hist_read;
  logic [8:0] hist_read_address;
  logic       cap_read;
  logic [8:0] cap_read_address;

  assign hist_read = corr_hist_rd_en | est_hist_rd_en;
  assign hist_read_address = corr_hist_rd_en ? corr_hist_rd_addr : est_hist_rd_addr;
  assign cap_read = corr_cap_rd_en | est_cap_rd_en;
  assign cap_read_address = corr_cap_rd_en ? corr_cap_rd_addr : est_cap_rd_addr;

  // buffers: the active pair is written, the other one read
  logic [63:0] hist_data [2];
  logic [15:0] cap_data [2];
  logic [1:0]  hist_fail;
  logic [1:0]  cap_fail;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic taking;

    assign taking = active == pair[0];

    cal_buffer_1p #(
      .WIDTH (64)
    ) u_hist (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_en    (taking ? record_write : hist_read),
      .req_we    (taking),
      .req_addr  (taking ? write_address : hist_read_address),
      .req_wdata (rec_word),
      .rd_data   (hist_data[pair]),
      .bist_bus  (bist_bus),
      .fail      (hist_fail[pair])
    );

    cal_buffer_1p #(
      .WIDTH (16)
    ) u_cap (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_en    (taking ? record_write : cap_read),
      .req_we    (taking),
      .req_addr  (taking ? write_address : cap_read_address),
      .req_wdata (rec_sample),
      .rd_data   (cap_data[pair]),
      .bist_bus  (bist_bus),
      .fail      (cap_fail[pair])
    );
  end

  assign fail = {cap_fail, hist_fail};

  // read data comes from the pair that was inactive when the read was issued
  logic [2:0] read_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pair <= '0;
    end else begin
      read_pair <= {read_pair[1:0], ~active};
    end
  end

  assign hist_rd_data = hist_data[read_pair[2]];
  assign cap_rd_data = cap_data[read_pair[2]];

endmodule
