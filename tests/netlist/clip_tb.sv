`timescale 1ns/1ps

module clip_tb;

  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 7.3;
  localparam real RESET_LENGTH = 4 * RING_PERIOD;

  // no ring run here needs a millisecond, so a longer one has hung
  localparam real TIME_LIMIT = 1_000_000.0;

  localparam int READY_POLLS_MAX = 20;
  localparam int DONE_POLLS_MAX = 20;
  localparam int PLAYED_WORDS = 16;
  localparam int LATENCY = 6;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_TABLE_INDEX = 7'h02;
  localparam logic [6:0] ADDR_TABLE_WDATA = 7'h03;
  localparam logic [6:0] ADDR_COMMAND = 7'h04;
  localparam logic [6:0] ADDR_RING_STATUS = 7'h05;
  localparam logic [6:0] ADDR_CORE_STATUS = 7'h06;
  localparam logic [31:0] ID_VALUE = 32'hB21C_0A10;
  localparam logic [3:0] COMMAND_SNAPSHOT = 4'd0;
  localparam logic [3:0] COMMAND_TABLE_WRITE = 4'd5;
  localparam int CLIPPED_BIT = 12;

  // SNL entries at both ends of the code range: offset +16 codes at the top
  // entry and -16 codes at the bottom one, slope 0
  localparam logic [8:0] SNL_TOP = 9'h1FF;
  localparam logic [8:0] SNL_BOTTOM = 9'h000;
  localparam logic [31:0] OFFSET_UP = {16'sd256, 16'sd0};
  localparam logic [31:0] OFFSET_DOWN = {-16'sd256, 16'sd0};

  // lanes 0 and 2 at full scale, lanes 1 and 3 at zero, and codes just
  // inside the same entries, which the offsets move without clipping
  localparam logic [63:0] RAIL_WORD = {16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF};
  localparam logic [63:0] NEAR_WORD = {16'h0070, 16'hFF80, 16'h0070, 16'hFF80};
  localparam logic [63:0] NEAR_SHIFTED = {16'h0060, 16'hFF90, 16'h0060, 16'hFF90};
  localparam logic [63:0] MID_WORD = {4{16'h8000}};

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [63:0] seq_data = MID_WORD;
  logic        seq_valid = 1'b0;
  logic [15:0] adc_data = '0;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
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

  // the core clock at the grade's period (+period_ns), 8.33 ns by default
  real clk_period;
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.33;
    end
    $display("clk period %0.2f ns", clk_period);
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL at %0d ns: %s", $time, message);
  endfunction

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("time limit of %0.0f ns reached", TIME_LIMIT));
    $display("NETLIST clip FAIL with %0d errors", errors);
    $fatal(1, "time limit");
  end

  // one frame: shift in, execute, shift out the register's value
  task automatic ring_access(input logic write, input logic [6:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [39:0] frame;
    logic [39:0] reply;
    frame = {write, address, data};
    @(negedge ring_clk);
    ring_shift = 1'b1;
    for (int index = 39; index >= 0; index--) begin
      ring_in = frame[index];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift = 1'b1;
    for (int index = 39; index >= 0; index--) begin
      reply[index] = ring_out;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    if (reply[39:32] !== {1'b0, address}) begin
      fail($sformatf("ring frame of address %h came back as %h", address, reply[39:32]));
    end
    value = reply[31:0];
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    ring_access(1'b0, address, 32'h0, value);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(1'b1, address, data, value);
  endtask

  task automatic wait_ring_ready();
    logic [31:0] ring_status;
    int polls;
    polls = 0;
    do begin
      ring_read(ADDR_RING_STATUS, ring_status);
      polls++;
    end while (ring_status[0] !== 1'b1 && polls < READY_POLLS_MAX);
    if (ring_status[0] !== 1'b1) begin
      fail($sformatf("the ring does not see the core ready after %0d polls, RING_STATUS %h", polls, ring_status));
    end else begin
      $display("the ring saw ready at poll %0d", polls);
    end
  endtask

  // issue a command and poll until it is acknowledged with no sticky refusal
  task automatic command(input logic [3:0] code, input string name);
    logic [31:0] ring_status;
    int polls;
    ring_write(ADDR_COMMAND, {28'h0, code});
    polls = 0;
    do begin
      ring_read(ADDR_RING_STATUS, ring_status);
      polls++;
    end while (!(ring_status[0] === 1'b1 && ring_status[1] === 1'b0 && ring_status[2] === 1'b1) && polls < DONE_POLLS_MAX);
    if (polls >= DONE_POLLS_MAX) begin
      fail($sformatf("%s not done after %0d polls, RING_STATUS %h", name, polls, ring_status));
    end else if (ring_status[6:3] !== 4'b0) begin
      fail($sformatf("%s done with RING_STATUS %h", name, ring_status));
    end
  endtask

  task automatic table_write(input logic kind, input logic [8:0] index, input logic [31:0] word);
    ring_write(ADDR_TABLE_INDEX, {19'h0, kind, 3'h0, index});
    ring_write(ADDR_TABLE_WDATA, word);
    command(COMMAND_TABLE_WRITE, "TABLE_WRITE");
  endtask

  task automatic snapshot(input string step, output logic [31:0] core_status);
    command(COMMAND_SNAPSHOT, "SNAPSHOT");
    ring_read(ADDR_CORE_STATUS, core_status);
    $display("CORE_STATUS %h %s", core_status, step);
    if ($isunknown(core_status)) begin
      fail($sformatf("CORE_STATUS %h has unknown bits %s", core_status, step));
    end
    if (core_status[11:10] !== 2'b00) begin
      fail($sformatf("SNAPSHOT reply code %b %s", core_status[11:10], step));
    end
  endtask

  // one word for a number of clocks, each checked six clocks after the port
  task automatic play(input logic [63:0] word, input logic [63:0] expected, input string step);
    int bad;
    bad = 0;
    @(negedge clk);
    seq_data = word;
    seq_valid = 1'b1;
    for (int clock = 0; clock <= PLAYED_WORDS + LATENCY; clock++) begin
      @(negedge clk);
      if (clock == PLAYED_WORDS - 1) begin
        seq_valid = 1'b0;
        seq_data = MID_WORD;
      end
      if (clock >= LATENCY && clock < PLAYED_WORDS + LATENCY) begin
        if (dac_valid !== 1'b1 || dac_data !== expected) begin
          if (bad == 0) begin
            $display("word %0d of %h: dac_valid %b dac_data %h", clock - LATENCY, word, dac_valid, dac_data);
          end
          bad++;
        end
      end
    end
    repeat (4) @(negedge clk);
    if (bad != 0) begin
      fail($sformatf("%0d of %0d words of %h not played as %h %s", bad, PLAYED_WORDS, word, expected, step));
    end else begin
      $display("%0d words of %h played as %h %s", PLAYED_WORDS, word, expected, step);
    end
    if (dac_valid !== 1'b0) begin
      fail($sformatf("dac_valid %b after the words %s", dac_valid, step));
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] core_status;

    // both resets for the minimum length, then ready through the ring
    #(3 * RING_PERIOD);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset released at %0d ns", $time);
    ring_read(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    wait_ring_ready();

    // codes at the rails through identity tables leave unclipped
    play(RAIL_WORD, RAIL_WORD, "through identity tables");
    snapshot("after the unclipped rail codes", core_status);
    if (core_status[CLIPPED_BIT] !== 1'b0) begin
      fail("clipped set by rail codes that were not clipped");
    end

    // entries at both ends moved by 16 codes, seen inside the range first
    table_write(1'b0, SNL_TOP, OFFSET_UP);
    table_write(1'b0, SNL_BOTTOM, OFFSET_DOWN);
    play(NEAR_WORD, NEAR_SHIFTED, "through the shifted SNL entries");
    snapshot("after the shifted codes inside the range", core_status);
    if (core_status[CLIPPED_BIT] !== 1'b0) begin
      fail("clipped set by shifted codes inside the range");
    end

    // the rail codes now clip in every lane
    play(RAIL_WORD, RAIL_WORD, "through the shifted SNL entries");

    snapshot("after the clipped words", core_status);
    if (core_status[CLIPPED_BIT] !== 1'b1) begin
      fail($sformatf("CORE_STATUS bit %0d is %b after clipped words, expected 1", CLIPPED_BIT, core_status[CLIPPED_BIT]));
    end

    snapshot("at the next reply, no clip since", core_status);
    if (core_status[CLIPPED_BIT] !== 1'b0) begin
      fail($sformatf("CORE_STATUS bit %0d is %b at the reply after the one that carried it, expected 0",
                     CLIPPED_BIT, core_status[CLIPPED_BIT]));
    end

    repeat (4) @(negedge ring_clk);
    if (errors == 0) begin
      $display("NETLIST clip PASS at %0d ns", $time);
    end else begin
      $error("NETLIST clip FAIL with %0d errors at %0d ns", errors, $time);
    end
    $finish;
  end

endmodule
