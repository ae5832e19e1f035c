module cal_dac_output
  import cal_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] lane_codes,
  input  logic        valid_in,
  input  logic [3:0]  lane_clips,
  output logic [63:0] dac_data,
  output logic        dac_valid,
  output logic        clip
);

  // valid follows the codes through the five lane stages
  logic [4:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[3:0], valid_in};
    end
  end

  // port flops, mid-scale while not valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= {4{MID_SCALE}};
      dac_valid <= 1'b0;
    end else begin
      dac_data <= valid_delay[4] ? lane_codes : {4{MID_SCALE}};
      dac_valid <= valid_delay[4];
    end
  end

  // a valid sample leaving a lane's last stage was clipped: the codes that
  // the port flops take at the next edge
  assign clip = valid_delay[4] & |lane_clips;

endmodule
