`timescale 1ns/1ps

module netlist_tb;

  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 7.3;

  // specification minimum for each reset: 4 periods of both clocks
  localparam real RESET_LENGTH = 4 * RING_PERIOD;

  localparam int INIT_CLOCKS_MAX = 2000;
  localparam int BIST_CLOCKS_MAX = 60000;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_COMMAND = 7'h04;
  localparam logic [6:0] ADDR_RING_STATUS = 7'h05;
  localparam logic [6:0] ADDR_CORE_STATUS = 7'h06;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h09;
  localparam logic [31:0] ID_VALUE = 32'hB21C_0A10;
  localparam logic [3:0] COMMAND_SNAPSHOT = 4'd0;
  localparam logic [3:0] COMMAND_BIST = 4'd7;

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

  string   test_name;
  realtime command_time = 0;
  realtime bist_rise = -1;
  realtime bist_fall = -1;

  always @(posedge status_bist) bist_rise = $realtime;
  always @(negedge status_bist) bist_fall = $realtime;

  int      errors = 0;
  bit      watching = 1'b0;
  string   unknown_seen [string];

  function automatic void fail(string message);
    errors++;
    $display("FAIL at %0d ns: %s", $time, message);
  endfunction

  // control outputs, by name, that are X or Z now
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(dac_valid)) names = {names, " dac_valid"};
    if ($isunknown(ring_out)) names = {names, " ring_out"};
    if ($isunknown(status_ready)) names = {names, " status_ready"};
    if ($isunknown(status_record)) names = {names, " status_record"};
    if ($isunknown(status_search)) names = {names, " status_search"};
    if ($isunknown(status_walk)) names = {names, " status_walk"};
    if ($isunknown(status_bist)) names = {names, " status_bist"};
    if ($isunknown(status_fail)) names = {names, " status_fail"};
    for (int index = 0; index < 8; index++) begin
      if ($isunknown(scan_out[index])) names = {names, $sformatf(" scan_out[%0d]", index)};
    end
    for (int lane = 0; lane < 4; lane++) begin
      if ($isunknown(dac_data[16 * lane +: 16])) names = {names, $sformatf(" dac_data[%0d:%0d]", 16 * lane + 15, 16 * lane)};
    end
    return names;
  endfunction

  // every output is watched at both clocks from the end of reset on
  task automatic watch_outputs();
    string names;
    names = unknown_outputs();
    if (watching && names != "" && !unknown_seen.exists(names)) begin
      unknown_seen[names] = 1'b1;
      fail($sformatf("unknown after reset:%s", names));
    end
  endtask

  always @(negedge clk) watch_outputs();
  always @(negedge ring_clk) watch_outputs();

  // both resets low together for the minimum length, clocks running
  task automatic apply_reset();
    #(3 * RING_PERIOD);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset released at %0d ns after %0.1f ns low", $time, RESET_LENGTH);
    watching = test_name == "reset";
  endtask

  task automatic wait_ready();
    int clocks;
    clocks = 0;
    while (status_ready !== 1'b1 && clocks < INIT_CLOCKS_MAX) begin
      @(posedge clk);
      clocks++;
    end
    if (status_ready !== 1'b1) begin
      fail($sformatf("status_ready not high %0d clocks after reset", INIT_CLOCKS_MAX));
    end else begin
      $display("status_ready high %0d clocks after reset release", clocks);
    end
  endtask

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
    command_time = $realtime;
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

  // poll until the last command was acknowledged and the core is ready
  task automatic wait_command_done(input int limit, output logic [31:0] ring_status);
    int polls;
    polls = 0;
    do begin
      ring_read(ADDR_RING_STATUS, ring_status);
      polls++;
    end while (!(ring_status[0] === 1'b1 && ring_status[1] === 1'b0 && ring_status[2] === 1'b1) && polls < limit);
    if (polls >= limit) begin
      fail($sformatf("command not done after %0d polls, RING_STATUS %h", polls, ring_status));
    end
  endtask

  task automatic wait_ring_ready();
    logic [31:0] ring_status;
    int polls;
    polls = 0;
    do begin
      ring_read(ADDR_RING_STATUS, ring_status);
      polls++;
    end while (ring_status[0] !== 1'b1 && polls < 20);
    if (ring_status[0] !== 1'b1) begin
      fail($sformatf("the ring does not see the core ready, RING_STATUS %h", ring_status));
    end
  endtask

  task automatic test_reset();
    logic [31:0] value;
    string names;
    apply_reset();
    names = unknown_outputs();
    $display("unknown at reset release:%s", names == "" ? " none" : names);
    wait_ready();
    names = unknown_outputs();
    $display("unknown when ready:%s", names == "" ? " none" : names);
    if (dac_valid !== 1'b0 || dac_data !== {4{16'h8000}}) begin
      fail($sformatf("idle playback outputs dac_valid %b dac_data %h", dac_valid, dac_data));
    end
    if ({status_record, status_search, status_walk, status_bist, status_fail} !== 5'b0) begin
      fail("a status output other than status_ready is high after reset");
    end

    // the ring answers and sees the core ready
    ring_read(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    ring_read(ADDR_RING_STATUS, value);
    if (value[0] !== 1'b1 || value[6:1] !== 6'b0) begin
      fail($sformatf("RING_STATUS reads %h after reset", value));
    end

    // tables hold the identity after initialization
    @(negedge clk);
    for (int word = 0; word < 24; word++) begin
      seq_valid = 1'b1;
      seq_data = {16'h4000 + 16'(word * 997), 16'h8000 - 16'(word * 331), 16'h0123 + 16'(word * 4099), 16'hF00D - 16'(word * 17)};
      @(negedge clk);
      if (word >= 6 && dac_valid !== 1'b1) begin
        fail($sformatf("dac_valid %b six clocks after a valid word", dac_valid));
      end
    end
    seq_valid = 1'b0;
    repeat (8) @(negedge clk);
    if (dac_valid !== 1'b0) begin
      fail("dac_valid stays high after the words");
    end
  endtask

  // identity check of the played words, six clocks after the port
  logic [63:0] played [$];
  always @(negedge clk) begin
    if (test_name == "reset" && watching) begin
      if (dac_valid === 1'b1) begin
        if (played.size() == 0) begin
          fail("dac_valid without a played word");
        end else if (dac_data !== played.pop_front()) begin
          fail($sformatf("dac_data %h is not the played word", dac_data));
        end
      end
    end
  end
  always @(posedge clk) begin
    if (test_name == "reset" && seq_valid === 1'b1 && status_ready === 1'b1) begin
      played.push_back(seq_data);
    end
  end

  task automatic test_bist();
    logic [31:0] ring_status;
    logic [31:0] core_status;
    logic [31:0] bist_fail;
    realtime start;
    realtime ready_again;
    apply_reset();
    wait_ready();
    wait_ring_ready();

    // start through the ring, then wait for the core to be ready again
    ring_write(ADDR_COMMAND, {28'h0, COMMAND_BIST});
    start = command_time;
    do begin
      ring_read(ADDR_RING_STATUS, ring_status);
    end while (!(bist_rise > start && ring_status[0] === 1'b1) && $realtime - start < BIST_CLOCKS_MAX * clk_period);
    ready_again = $realtime;
    if (bist_rise < start) begin
      fail("status_bist never rose");
    end else if (ring_status[0] !== 1'b1) begin
      fail($sformatf("ready not back %0d clocks after the command", BIST_CLOCKS_MAX));
    end else begin
      $display("status_bist high %0.1f us after the command, for %0.1f us (%0d core clocks)",
               (bist_rise - start) / 1000, (bist_fall - bist_rise) / 1000, int'((bist_fall - bist_rise) / clk_period));
      $display("the ring saw ready again %0.1f us after the command", (ready_again - start) / 1000);
    end
    if (ring_status[6:3] !== 4'b0) begin
      fail($sformatf("RING_STATUS %h after BIST", ring_status));
    end

    // snapshot, then read the results
    ring_write(ADDR_COMMAND, {28'h0, COMMAND_SNAPSHOT});
    wait_command_done(20, ring_status);
    ring_read(ADDR_CORE_STATUS, core_status);
    ring_read(ADDR_BIST_FAIL, bist_fail);
    $display("CORE_STATUS %h, BIST_FAIL %h, status_fail %b", core_status, bist_fail, status_fail);
    for (int port = 0; port < 24; port++) begin
      if (bist_fail[port] !== 1'b0) begin
        $display("BIST_FAIL bit %0d set", port);
      end
    end
    if (core_status[4] !== 1'b1) begin
      fail("CORE_STATUS does not show BIST done");
    end
    if (core_status[3] !== 1'b0) begin
      fail("CORE_STATUS shows BIST still running");
    end
    if (core_status[5] !== 1'b0) begin
      fail("CORE_STATUS shows BIST fail");
    end
    if (bist_fail !== 32'h0) begin
      fail($sformatf("BIST_FAIL %h", bist_fail));
    end
    if (status_fail !== 1'b0) begin
      fail($sformatf("status_fail %b", status_fail));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset";
    end
    case (test_name)
      "reset": test_reset();
      "bist": test_bist();
      default: fail($sformatf("no test %s", test_name));
    endcase
    repeat (4) @(negedge ring_clk);
    if (errors == 0) begin
      $display("NETLIST %s PASS", test_name);
    end else begin
      $error("NETLIST %s FAIL with %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
