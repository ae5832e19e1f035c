module cal_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic released;

  // asynchronous assert, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // test mode takes the reset from the pin so scan controls every flop
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
