module cal_mac (
  input  logic               clk,
  input  logic               hold_clk,
  input  logic               rst_n,
  input  logic signed [7:0]  capture_sample,
  input  logic signed [7:0]  history_sample,
  input  logic               restart,
  output logic signed [24:0] held_sum
);

  logic signed [15:0] product;
  logic signed [24:0] sum;
  logic signed [24:0] base;

  assign product = capture_sample * history_sample;
  assign base = restart ? 25'sd0 : sum;

  // running sum, restarted by the first product of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= base + {{9{product[15]}}, product};
    end
  end

  // sum of the finished pass, read by the peak search
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sum <= '0;
    end else begin
      held_sum <= sum;
    end
  end

endmodule
