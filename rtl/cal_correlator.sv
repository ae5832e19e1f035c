module cal_correlator #(
  parameter int LAGS = cal_pkg::LAGS
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [1:0]  phase,
  output logic        busy,
  output logic        done,
  output logic [7:0]  lag,
  output logic [24:0] corr,
  output logic        found,
  output logic        hist_rd_en,
  output logic [8:0]  hist_rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] hist_rd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cap_rd_en,
  output logic [8:0]  cap_rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] cap_rd_data
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int PASSES = (cal_pkg::SEARCH_LAGS + LAGS - 1) / LAGS;
  localparam int LAST_OFFSET = LAGS * (PASSES - 1);
  localparam int GROUP = 4;
  localparam int GROUPS = (LAGS + GROUP - 1) / GROUP;
  localparam int INDEX_W = $clog2(LAGS);

  // clock gate
  // start comes from a free-running flop and goes straight into the enable,
  // so a start that arrives while the gate is closed still gets its own edge
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = start | busy | done;

  cal_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gclk      (gated_clk)
  );

  // read requests, one word of each buffer per clock
  logic       capture_request;
  logic [8:0] sample_index;
  logic       history_request;
  logic [9:0] history_index;
  logic [7:0] pass_offset;
  logic       issue_first;
  logic       issue_hold;
  logic [1:0] phase_held;

  logic       last_sample;
  logic       last_pass;
  logic [7:0] next_offset;
  logic [9:0] next_history_index;

  assign last_sample = sample_index == 9'd511;
  assign last_pass = pass_offset == 8'(LAST_OFFSET);
  assign next_offset = pass_offset + 8'(LAGS);
  assign next_history_index = last_sample ? 10'd0 - {2'b00, next_offset} : history_index + 10'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_request <= 1'b0;
      sample_index <= '0;
      history_request <= 1'b0;
      history_index <= '0;
      pass_offset <= '0;
      issue_first <= 1'b0;
      issue_hold <= 1'b0;
      phase_held <= '0;
    end else if (abort) begin
      capture_request <= 1'b0;
      history_request <= 1'b0;
      issue_first <= 1'b0;
      issue_hold <= 1'b0;
    end else if (start) begin
      capture_request <= 1'b1;
      sample_index <= '0;
      history_request <= 1'b1;
      history_index <= '0;
      pass_offset <= '0;
      issue_first <= 1'b1;
      issue_hold <= 1'b0;
      phase_held <= phase;
    end else if (capture_request && last_sample && last_pass) begin
      capture_request <= 1'b0;
      history_request <= 1'b0;
      issue_first <= 1'b0;
      issue_hold <= 1'b1;
    end else if (capture_request) begin
      sample_index <= sample_index + 9'd1;
      history_index <= next_history_index;
      history_request <= ~next_history_index[9];
      issue_first <= last_sample;
      issue_hold <= last_sample;
      if (last_sample) begin
        pass_offset <= next_offset;
      end
    end else begin
      issue_hold <= 1'b0;
    end
  end

  assign cap_rd_en = capture_request;
  assign cap_rd_addr = sample_index;
  assign hist_rd_en = history_request;
  assign hist_rd_addr = history_index[8:0];

  // request tags, delayed to meet the read data
  logic [2:0] tags [3];
  logic       history_valid;
  logic       first_valid;
  logic       hold_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tags[0] <= '0;
      tags[1] <= '0;
      tags[2] <= '0;
    end else if (abort || start) begin
      tags[0] <= '0;
      tags[1] <= '0;
      tags[2] <= '0;
    end else begin
      tags[0] <= {history_request, issue_first, issue_hold};
      tags[1] <= tags[0];
      tags[2] <= tags[1];
    end
  end

  assign history_valid = tags[2][2];
  assign first_valid = tags[2][1];
  assign hold_valid = tags[2][0];

  // sample conversion, offset binary top byte to signed
  logic [7:0]        history_byte;
  logic signed [7:0] history_sample;
  logic signed [7:0] capture_sample;

  assign history_byte = hist_rd_data[{phase_held, 4'd8} +: 8];
  assign history_sample = history_valid ? {~history_byte[7], history_byte[6:0]} : 8'sd0;
  assign capture_sample = {~cap_rd_data[15], cap_rd_data[14:8]};

  // capture sample and restart mark, one copy per group of units
  // the copies carry keep so that synthesis does not join them again and
  // leave one flop driving every multiplier
  (* keep *) logic signed [7:0] capture_copy [GROUPS];
  (* keep *) logic              restart_copy [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_copy[group] <= '0;
        restart_copy[group] <= 1'b0;
      end else begin
        capture_copy[group] <= capture_sample;
        restart_copy[group] <= first_valid;
      end
    end
  end

  // hold of the finished pass
  // the held sums load on the one edge that this gate lets through, which
  // saves an enable mux per bit
  // in test mode the gate is open and they follow the running sums, so a
  // search with test_mode high returns a wrong result
  logic hold_pass;
  logic hold_clk;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pass <= 1'b0;
    end else if (abort || start) begin
      hold_pass <= 1'b0;
    end else begin
      hold_pass <= hold_valid;
    end
  end

  cal_clock_gate u_hold_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (hold_pass),
    .test_mode (test_mode),
    .gclk      (hold_clk)
  );

  // history shift register, cleared by the first sample of a pass
  logic signed [7:0] history_shift [LAGS];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_shift[0] <= '0;
    end else begin
      history_shift[0] <= history_sample;
    end
  end

  for (genvar position = 1; position < LAGS; position++) begin : g_shift
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        history_shift[position] <= '0;
      end else if (first_valid) begin
        history_shift[position] <= '0;
      end else begin
        history_shift[position] <= history_shift[position - 1];
      end
    end
  end

  // multiply-accumulate units
  logic signed [24:0] held_sum [LAGS];

  for (genvar unit = 0; unit < LAGS; unit++) begin : g_unit
    cal_mac u_mac (
      .clk            (gated_clk),
      .hold_clk       (hold_clk),
      .rst_n          (rst_n),
      .capture_sample (capture_copy[unit / GROUP]),
      .history_sample (history_shift[unit]),
      .restart        (restart_copy[unit / GROUP]),
      .held_sum       (held_sum[unit])
    );
  end

  // peak search, two clocks per lag
  // the winner has the largest C(l)/(512-l), compared as
  // C(l)*(512-best) > C(best)*(512-l)
  // best_scaled keeps the right side and drops by C(best) at each lag, so the
  // one multiplier forms only C(l)*(512-best) and, for a winner, C(l)*(511-l)
  logic                     fetch;
  logic [INDEX_W-1:0]       candidate_index;
  logic [7:0]               lag_counter;
  logic signed [24:0]       candidate_sum;
  logic [7:0]               candidate_lag;
  logic                     candidate_last;
  logic                     step_a;
  logic                     step_b;
  logic                     update_scaled;
  logic                     won;
  logic                     finishing;
  logic signed [35:0]       product;
  logic signed [35:0]       best_scaled;
  logic signed [24:0]       best_sum;
  logic [7:0]               best_lag;
  logic [9:0]               best_overlap;
  logic                     best_found;

  logic                     take;
  logic                     index_end;
  logic [9:0]               multiplier_operand;
  logic signed [35:0]       product_next;
  logic                     win;
  logic signed [24:0]       held_slot;

  assign take = fetch | (step_b & ~candidate_last);
  assign index_end = candidate_index == INDEX_W'(LAGS - 1);

  // The candidate index wraps at LAGS - 1. The select names each unit, so that
  // no read lies outside the sums when LAGS is not a power of two: with an
  // indexed read, codes 24 to 31 were undefined and the equivalence check of
  // the placed netlist found no proof.
  always_comb begin
    held_slot = '0;
    for (int unit = 0; unit < LAGS; unit++) begin
      if (candidate_index == INDEX_W'(unit)) begin
        held_slot = held_sum[unit];
      end
    end
  end
  assign multiplier_operand = step_a ? best_overlap : {2'b01, ~candidate_lag};
  assign product_next = candidate_sum * $signed({1'b0, multiplier_operand});
  assign win = product > best_scaled;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= 1'b0;
      step_a <= 1'b0;
      step_b <= 1'b0;
      update_scaled <= 1'b0;
      finishing <= 1'b0;
    end else if (abort || start) begin
      fetch <= 1'b0;
      step_a <= 1'b0;
      step_b <= 1'b0;
      update_scaled <= 1'b0;
      finishing <= 1'b0;
    end else begin
      fetch <= hold_pass;
      step_a <= take;
      step_b <= step_a;
      update_scaled <= step_b;
      finishing <= step_b & candidate_last & (candidate_lag == 8'd255);
    end
  end

  // candidate fetch
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_index <= '0;
      lag_counter <= '0;
      candidate_sum <= '0;
      candidate_lag <= '0;
      candidate_last <= 1'b0;
    end else if (start) begin
      candidate_index <= '0;
      lag_counter <= '0;
    end else if (take) begin
      candidate_index <= index_end ? '0 : candidate_index + 1'b1;
      lag_counter <= lag_counter + 8'd1;
      candidate_sum <= held_slot;
      candidate_lag <= lag_counter;
      candidate_last <= index_end | (lag_counter == 8'd255);
    end
  end

  // cross products
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= product_next;
    end
  end

  // best so far
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sum <= '0;
      best_lag <= '0;
      best_overlap <= 10'd512;
      best_found <= 1'b0;
      won <= 1'b0;
    end else if (start) begin
      best_sum <= '0;
      best_lag <= '0;
      best_overlap <= 10'd512;
      best_found <= 1'b0;
      won <= 1'b0;
    end else if (step_b) begin
      won <= win;
      if (win) begin
        best_sum <= candidate_sum;
        best_lag <= candidate_lag;
        best_overlap <= 10'd512 - {2'b00, candidate_lag};
        best_found <= 1'b1;
      end
    end
  end

  // C(best)*(512-l) for the next lag
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_scaled <= '0;
    end else if (start) begin
      best_scaled <= '0;
    end else if (update_scaled) begin
      best_scaled <= won ? product : best_scaled - {{11{best_sum[24]}}, best_sum};
    end
  end

  // status and result
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      lag <= '0;
      corr <= '0;
      found <= 1'b0;
    end else if (abort) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (finishing) begin
      busy <= 1'b0;
      done <= 1'b1;
      lag <= best_lag;
      corr <= best_sum;
      found <= best_found;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
