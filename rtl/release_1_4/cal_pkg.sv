package cal_pkg;

  // sizes
  localparam int LAGS = 24;
  localparam int SEARCH_LAGS = 256;

  // table formats
  localparam int SNL_W = 32;
  localparam int MEM_W = 16;
  localparam logic [15:0] MID_SCALE = 16'h8000;

  // bist broadcast bus
  localparam int BIST_BUS_W = 19;
  localparam int BIST_HOLD = 0;
  localparam int BIST_EN = 1;
  localparam int BIST_PORT = 2;
  localparam int BIST_MEN = 3;
  localparam int BIST_WEN = 4;
  localparam int BIST_REN = 5;
  localparam int BIST_ADDR_LO = 6;
  localparam int BIST_ADDR_HI = 14;
  localparam int BIST_WBIT = 15;
  localparam int BIST_CHECKER = 16;
  localparam int BIST_CMP = 17;
  localparam int BIST_CLEAR = 18;
  localparam int BIST_FAIL_W = 24;

  // ring commands
  localparam logic [3:0] CMD_SNAPSHOT = 4'd0;
  localparam logic [3:0] CMD_RECORD = 4'd1;
  localparam logic [3:0] CMD_SWAP = 4'd2;
  localparam logic [3:0] CMD_SEARCH = 4'd3;
  localparam logic [3:0] CMD_WALK = 4'd4;
  localparam logic [3:0] CMD_TABLE_WRITE = 4'd5;
  localparam logic [3:0] CMD_TABLE_READ = 4'd6;
  localparam logic [3:0] CMD_BIST = 4'd7;

  // reply codes
  localparam logic [1:0] REPLY_ACCEPTED = 2'd0;
  localparam logic [1:0] REPLY_REJECTED = 2'd1;
  localparam logic [1:0] REPLY_PENDING = 2'd2;

  // ring registers
  localparam int RING_FRAME_W = 40;
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONFIG = 7'h01;
  localparam logic [6:0] REG_TABLE_INDEX = 7'h02;
  localparam logic [6:0] REG_TABLE_WDATA = 7'h03;
  localparam logic [6:0] REG_COMMAND = 7'h04;
  localparam logic [6:0] REG_RING_STATUS = 7'h05;
  localparam logic [6:0] REG_CORE_STATUS = 7'h06;
  localparam logic [6:0] REG_RESULT = 7'h07;
  localparam logic [6:0] REG_CORRELATION = 7'h08;
  localparam logic [6:0] REG_BIST_FAIL = 7'h09;
  localparam logic [6:0] REG_TABLE_RDATA = 7'h0A;
  localparam logic [31:0] ID_VALUE = 32'hB21C_0A10;

  // ring to core request bundle: {code, phase, ko, ks, km, kind, index, wdata}
  localparam int REQ_W = 4 + 2 + 4 + 4 + 4 + 1 + 9 + 32;

  // core to ring reply bundle: {core_status, lag, found, corr, bist_fail, rdata}
  localparam int CORE_STATUS_W = 12;
  localparam int REPLY_W = CORE_STATUS_W + 8 + 1 + 25 + BIST_FAIL_W + 32;

  // dither generator
  localparam logic [31:0] LFSR_SEED = 32'hB5AD_4ECE;
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

endpackage
