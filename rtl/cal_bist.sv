module cal_bist
  import cal_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_mode,
  input  logic                   rst_n,
  input  logic                   start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BIST_FAIL_W-1:0] fail_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   busy,
  output logic                   done,
  output logic [BIST_BUS_W-1:0]  bist_bus
);

  // clock gate, open until the done pulse has cleared
  logic gclk;

  cal_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start | busy | done),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // session sequence
  // every change of the bist enable at the macro pins is framed by at least
  // three clocks with all memory enables low, where the datasheet asks for one
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    ARM,
    MARCH,
    SETTLE,
    DISARM,
    RELEASE
  } state_t;

  localparam logic [3:0] DRAIN_CLOCKS = 4'd14;
  localparam logic [3:0] GUARD_CLOCKS = 4'd3;

  state_t     state;
  logic [3:0] wait_count;
  logic       waited;

  assign waited = wait_count == 4'd0;

  // march counters
  logic       port_select;
  logic       background;
  logic [2:0] element;
  logic [8:0] address;
  logic       phase;
  logic       single;
  logic       step_done;
  logic       last_address;
  logic       last_element;
  logic       last_operation;

  assign single = element == 3'd0 || element == 3'd5;
  assign step_done = single || phase;
  assign last_address = address == 9'd511;
  assign last_element = element == 3'd5;
  assign last_operation = port_select & background & last_element & last_address;

  // operation of the current step
  logic       read_operation;
  logic       read_background;
  logic       write_background;
  logic       descending;
  logic       operation_background;
  logic [8:0] operation_address;

  assign read_operation = single ? last_element : ~phase;
  assign read_background = element == 3'd2 || element == 3'd4;
  assign write_background = element == 3'd1 || element == 3'd3;
  assign descending = element == 3'd3 || element == 3'd4;
  assign operation_background = read_operation ? read_background : write_background;
  assign operation_address = descending ? ~address : address;

  // bus flops
  logic       hold;
  logic       enable;
  logic       bus_port;
  logic       bus_men;
  logic       bus_wen;
  logic       bus_ren;
  logic [8:0] bus_address;
  logic       bus_background;
  logic       bus_checkerboard;
  logic       bus_compare;
  logic       bus_clear;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      hold <= 1'b0;
      enable <= 1'b0;
      bus_clear <= 1'b0;
    end else begin
      done <= 1'b0;
      bus_clear <= 1'b0;
      if (!waited) begin
        wait_count <= wait_count - 4'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            wait_count <= DRAIN_CLOCKS;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (waited) begin
            hold <= 1'b1;
            bus_clear <= 1'b1;
            wait_count <= GUARD_CLOCKS;
            state <= ENTER;
          end
        end
        ENTER: begin
          if (waited) begin
            enable <= 1'b1;
            wait_count <= GUARD_CLOCKS;
            state <= ARM;
          end
        end
        ARM: begin
          if (waited) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (last_operation) begin
            wait_count <= GUARD_CLOCKS;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (waited) begin
            enable <= 1'b0;
            wait_count <= GUARD_CLOCKS;
            state <= DISARM;
          end
        end
        DISARM: begin
          if (waited) begin
            hold <= 1'b0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          busy <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0),
  // solid then checkerboard background, port a then port b
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      port_select <= 1'b0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else if (state != MARCH) begin
      port_select <= 1'b0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else if (!step_done) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      address <= address + 9'd1;
      if (last_address) begin
        element <= last_element ? 3'd0 : element + 3'd1;
        if (last_element) begin
          background <= ~background;
          if (background) begin
            port_select <= ~port_select;
          end
        end
      end
    end
  end

  // one operation per clock
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bus_port <= 1'b0;
      bus_men <= 1'b0;
      bus_wen <= 1'b0;
      bus_ren <= 1'b0;
      bus_address <= '0;
      bus_background <= 1'b0;
      bus_checkerboard <= 1'b0;
      bus_compare <= 1'b0;
    end else if (state == MARCH) begin
      bus_port <= port_select;
      bus_men <= 1'b1;
      bus_wen <= ~read_operation;
      bus_ren <= read_operation;
      bus_address <= operation_address;
      bus_background <= operation_background;
      bus_checkerboard <= background;
      bus_compare <= read_operation;
    end else begin
      bus_port <= 1'b0;
      bus_men <= 1'b0;
      bus_wen <= 1'b0;
      bus_ren <= 1'b0;
      bus_address <= '0;
      bus_background <= 1'b0;
      bus_checkerboard <= 1'b0;
      bus_compare <= 1'b0;
    end
  end

  always_comb begin
    bist_bus = '0;
    bist_bus[BIST_HOLD] = hold;
    bist_bus[BIST_EN] = enable;
    bist_bus[BIST_PORT] = bus_port;
    bist_bus[BIST_MEN] = bus_men;
    bist_bus[BIST_WEN] = bus_wen;
    bist_bus[BIST_REN] = bus_ren;
    bist_bus[BIST_ADDR_HI:BIST_ADDR_LO] = bus_address;
    bist_bus[BIST_WBIT] = bus_background;
    bist_bus[BIST_CHECKER] = bus_checkerboard;
    bist_bus[BIST_CMP] = bus_compare;
    bist_bus[BIST_CLEAR] = bus_clear;
  end

endmodule
