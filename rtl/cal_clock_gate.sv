module cal_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  logic gate;

  // open while in reset, so that every gated flop sees its reset on a clock
  // edge too; a start state without a reset edge then still clears them
  assign gate = enable | ~rst_n;

  sg13g2_slgcp_1 u_gate (
    .GCLK (gclk),
    .GATE (gate),
    .CLK  (clk),
    .SCE  (test_mode)
  );

endmodule
