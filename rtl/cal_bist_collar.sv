module cal_bist_collar
  import cal_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter bit PORT = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  input  logic [WIDTH-1:0]      dout,
  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [8:0]            bist_addr,
  output logic [WIDTH-1:0]      bist_din,
  output logic                  fail
);

  logic             selected;
  logic             background;
  logic             checkerboard;
  logic [8:0]       address;
  logic [WIDTH-1:0] pattern;

  assign selected = bist_bus[BIST_PORT] == PORT;
  assign background = bist_bus[BIST_WBIT];
  assign checkerboard = bist_bus[BIST_CHECKER];
  assign address = bist_bus[BIST_ADDR_HI:BIST_ADDR_LO];

  // background pattern, odd bits inverted in the checkerboard
  assign pattern = {WIDTH{background}} ^ ({(WIDTH / 2){~address[0], address[0]}} & {WIDTH{checkerboard}});

  // macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_din <= '0;
    end else begin
      bist_en <= bist_bus[BIST_EN];
      bist_men <= bist_bus[BIST_MEN] & selected;
      bist_wen <= bist_bus[BIST_WEN];
      bist_ren <= bist_bus[BIST_REN];
      bist_addr <= address;
      bist_din <= pattern;
    end
  end

  // expected word follows the read to the data-out flop
  logic [2:0] compare_delay;
  logic [2:0] background_delay;
  logic [2:0] checkerboard_delay;
  logic [2:0] parity_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_delay <= '0;
      background_delay <= '0;
      checkerboard_delay <= '0;
      parity_delay <= '0;
    end else begin
      compare_delay <= {compare_delay[1:0], bist_bus[BIST_CMP] & selected};
      background_delay <= {background_delay[1:0], background};
      checkerboard_delay <= {checkerboard_delay[1:0], checkerboard};
      parity_delay <= {parity_delay[1:0], address[0]};
    end
  end

  logic [WIDTH-1:0] expected;

  assign expected = {WIDTH{background_delay[2]}} ^ ({(WIDTH / 2){~parity_delay[2], parity_delay[2]}} & {WIDTH{checkerboard_delay[2]}});

  // sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_bus[BIST_CLEAR]) begin
      fail <= 1'b0;
    end else if (compare_delay[2] && dout != expected) begin
      fail <= 1'b1;
    end
  end

endmodule
