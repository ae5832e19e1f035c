module cal_table_2p
  import cal_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rd_en,
  input  logic [8:0]            rd_addr,
  input  logic                  wr_en,
  input  logic [8:0]            wr_addr,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [WIDTH-1:0]      rd_data,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  fail_a,
  output logic                  fail_b
);

  logic             hold;
  logic             read_enable;
  logic [8:0]       read_address;
  logic             write_enable;
  logic [8:0]       write_address;
  logic [WIDTH-1:0] write_data;

  assign hold = bist_bus[BIST_HOLD];

  // request flops at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      read_enable <= rd_en & ~hold;
      read_address <= rd_addr;
      write_enable <= wr_en & ~hold;
      write_address <= wr_addr;
      write_data <= wr_data;
    end
  end

  // collision bypass
  // the macro has no conflict handling, so a read sampled on the same edge as
  // a write of the same address is replaced by the written word
  logic             collision;
  logic [WIDTH-1:0] collision_word;
  logic             collision_late;
  logic [WIDTH-1:0] collision_word_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collision <= 1'b0;
      collision_word <= '0;
      collision_late <= 1'b0;
      collision_word_late <= '0;
    end else begin
      collision <= read_enable & write_enable & (read_address == write_address);
      collision_word <= write_data;
      collision_late <= collision;
      collision_word_late <= collision_word;
    end
  end

  // data-out flops, nothing between macro pin and flop
  logic [WIDTH-1:0] macro_read;
  logic [WIDTH-1:0] macro_write_port;
  logic [WIDTH-1:0] read_word;
  logic [WIDTH-1:0] write_port_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      write_port_word <= '0;
    end else begin
      read_word <= macro_read;
      write_port_word <= macro_write_port;
    end
  end

  assign rd_data = collision_late ? collision_word_late : read_word;

  // bist collars
  logic             bist_en_a;
  logic             bist_men_a;
  logic             bist_wen_a;
  logic             bist_ren_a;
  logic [8:0]       bist_addr_a;
  logic [WIDTH-1:0] bist_din_a;
  logic             bist_en_b;
  logic             bist_men_b;
  logic             bist_wen_b;
  logic             bist_ren_b;
  logic [8:0]       bist_addr_b;
  logic [WIDTH-1:0] bist_din_b;

  cal_bist_collar #(
    .WIDTH (WIDTH),
    .PORT  (1'b0)
  ) u_collar_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_bus  (bist_bus),
    .dout      (read_word),
    .bist_en   (bist_en_a),
    .bist_men  (bist_men_a),
    .bist_wen  (bist_wen_a),
    .bist_ren  (bist_ren_a),
    .bist_addr (bist_addr_a),
    .bist_din  (bist_din_a),
    .fail      (fail_a)
  );

  cal_bist_collar #(
    .WIDTH (WIDTH),
    .PORT  (1'b1)
  ) u_collar_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_bus  (bist_bus),
    .dout      (write_port_word),
    .bist_en   (bist_en_b),
    .bist_men  (bist_men_b),
    .bist_wen  (bist_wen_b),
    .bist_ren  (bist_ren_b),
    .bist_addr (bist_addr_b),
    .bist_din  (bist_din_b),
    .fail      (fail_b)
  );

  // macro: port a reads, port b writes
  if (WIDTH == 32) begin : g_wide
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (read_enable),
      .A_WEN       (1'b0),
      .A_REN       (1'b1),
      .A_ADDR      (read_address),
      .A_DIN       ('0),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read),
      .A_BM        ('1),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_a),
      .A_BIST_MEN  (bist_men_a),
      .A_BIST_WEN  (bist_wen_a),
      .A_BIST_REN  (bist_ren_a),
      .A_BIST_ADDR (bist_addr_a),
      .A_BIST_DIN  (bist_din_a),
      .A_BIST_BM   ('1),
      .B_CLK       (clk),
      .B_MEN       (write_enable),
      .B_WEN       (1'b1),
      .B_REN       (1'b0),
      .B_ADDR      (write_address),
      .B_DIN       (write_data),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_write_port),
      .B_BM        ('1),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_en_b),
      .B_BIST_MEN  (bist_men_b),
      .B_BIST_WEN  (bist_wen_b),
      .B_BIST_REN  (bist_ren_b),
      .B_BIST_ADDR (bist_addr_b),
      .B_BIST_DIN  (bist_din_b),
      .B_BIST_BM   ('1)
    );
  end else begin : g_narrow
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (read_enable),
      .A_WEN       (1'b0),
      .A_REN       (1'b1),
      .A_ADDR      (read_address),
      .A_DIN       ('0),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read),
      .A_BM        ('1),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_a),
      .A_BIST_MEN  (bist_men_a),
      .A_BIST_WEN  (bist_wen_a),
      .A_BIST_REN  (bist_ren_a),
      .A_BIST_ADDR (bist_addr_a),
      .A_BIST_DIN  (bist_din_a),
      .A_BIST_BM   ('1),
      .B_CLK       (clk),
      .B_MEN       (write_enable),
      .B_WEN       (1'b1),
      .B_REN       (1'b0),
      .B_ADDR      (write_address),
      .B_DIN       (write_data),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_write_port),
      .B_BM        ('1),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_en_b),
      .B_BIST_MEN  (bist_men_b),
      .B_BIST_WEN  (bist_wen_b),
      .B_BIST_REN  (bist_ren_b),
      .B_BIST_ADDR (bist_addr_b),
      .B_BIST_DIN  (bist_din_b),
      .B_BIST_BM   ('1)
    );
  end

endmodule
