module cal_adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] adc_data,
  output logic [15:0] sample
);

  // port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= adc_data;
    end
  end

endmodule
