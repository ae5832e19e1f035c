`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 512;
  localparam real SHIFT_PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [63:0] seq_data = '0;
  logic        seq_valid = 1'b0;
  logic [15:0] adc_data = '0;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [63:0] dac_data;
  wire         dac_valid;
  wire         ring_out;
  wire  [7:0]  scan_out;
  wire         status_ready;
  wire         status_record;
  wire         status_search;
  wire         status_walk;
  wire         status_bist;
  wire         status_fail;

  brioude_cal dut (.*);

  // both clocks at the shift rate, in phase
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;

  int   flush;
  int   expected [CHAINS];
  logic pattern [CHAINS][PATTERN_BITS];
  logic observed [CHAINS][$];

  // zeros, one marker bit, the pattern, then zeros again
  function automatic logic stream_bit(int chain, int index);
    if (index < flush) begin
      return 1'b0;
    end
    if (index == flush) begin
      return 1'b1;
    end
    if (index <= flush + PATTERN_BITS) begin
      return pattern[chain][index - flush - 1];
    end
    return 1'b0;
  endfunction

  // alternating bits, pairs, then a sequence of its own for each chain
  task automatic make_patterns();
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain + 1);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (bit_index < 64) begin
          pattern[chain][bit_index] = bit_index[0];
        end else if (bit_index < 128) begin
          pattern[chain][bit_index] = bit_index[1];
        end else begin
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
          pattern[chain][bit_index] = state[0];
        end
      end
    end
  endtask

  initial begin
    int cycles;
    int length;
    int mismatches;
    int first_mismatch;
    int passed;
    int failed;

    if (!$value$plusargs("flush=%d", flush)) begin
      flush = 1024;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        expected[chain] = -1;
      end
    end
    make_patterns();
    cycles = 2 * flush + PATTERN_BITS + 1;

    // scan_out is read before scan_in changes, half a period after each edge
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = stream_bit(chain, index);
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain].push_back(scan_out[chain]);
    end

    // the marker gives the length, then every bit must follow it
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (int index = 0; index < observed[chain].size(); index++) begin
        if (observed[chain][index] === 1'b1) begin
          length = index - flush;
          break;
        end
      end
      mismatches = 0;
      first_mismatch = -1;
      if (length > 0) begin
        for (int index = 0; index + length < observed[chain].size(); index++) begin
          if (observed[chain][index + length] !== stream_bit(chain, index)) begin
            if (first_mismatch < 0) begin
              first_mismatch = index;
            end
            mismatches++;
          end
        end
      end
      if (length > 0 && mismatches == 0 && (expected[chain] < 0 || length == expected[chain])) begin
        passed++;
        $display("chain %0d: length %0d, expected %0d, pattern of %0d bits intact", chain, length,
                 expected[chain], PATTERN_BITS + 1);
      end else begin
        failed++;
        $display("chain %0d: FAIL length %0d, expected %0d, %0d bits wrong, first at input bit %0d",
                 chain, length, expected[chain], mismatches, first_mismatch);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains", passed);
    end else begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
