module cal_buffer_1p
  import cal_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  req_en,
  input  logic                  req_we,
  input  logic [8:0]            req_addr,
  input  logic [WIDTH-1:0]      req_wdata,
  output logic [WIDTH-1:0]      rd_data,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  fail
);

  logic             memory_enable;
  logic             write_enable;
  logic             read_enable;
  logic [8:0]       address;
  logic [WIDTH-1:0] write_data;

  // request flops at the macro pins
  // a write leaves the read enable low, so the macro skips write-through and
  // its data out keeps the last word read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      memory_enable <= req_en & ~bist_bus[BIST_HOLD];
      write_enable <= req_we;
      read_enable <= ~req_we;
      address <= req_addr;
      write_data <= req_wdata;
    end
  end

  // data-out flop, nothing between macro pin and flop
  logic [WIDTH-1:0] macro_read;
  logic [WIDTH-1:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= macro_read;
    end
  end

  assign rd_data = read_word;

  // bist collar
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic [WIDTH-1:0] bist_din;

  cal_bist_collar #(
    .WIDTH (WIDTH),
    .PORT  (1'b0)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_bus  (bist_bus),
    .dout      (read_word),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .fail      (fail)
  );

  // macro
  if (WIDTH == 64) begin : g_wide
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable),
      .A_WEN       (write_enable),
      .A_REN       (read_enable),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read),
      .A_BM        ('1),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ('1)
    );
  end else begin : g_narrow
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable),
      .A_WEN       (write_enable),
      .A_REN       (read_enable),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read),
      .A_BM        ('1),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ('1)
    );
  end

endmodule
