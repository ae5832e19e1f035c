module cal_seq_input
  import cal_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] seq_data,
  input  logic        seq_valid,
  output logic [63:0] code,
  output logic        valid,
  output logic [15:0] prev_lane3
);

  // port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= {4{MID_SCALE}};
      valid <= 1'b0;
    end else begin
      code <= seq_data;
      valid <= seq_valid;
    end
  end

  // lane 3 of the previous clock, taken whether or not the word was valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_lane3 <= MID_SCALE;
    end else begin
      prev_lane3 <= code[63:48];
    end
  end

endmodule
