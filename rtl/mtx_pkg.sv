package mtx_pkg;

  // record fields, shared by stimulus and observation records
  localparam int KIND_HI = 31;
  localparam int KIND_LO = 30;
  localparam int AGENT_HI = 29;
  localparam int AGENT_LO = 27;
  localparam int OP_HI = 26;
  localparam int OP_LO = 25;
  localparam int FAULT_BIT = 24;
  localparam int TAG_HI = 23;
  localparam int TAG_LO = 20;
  localparam int GRANULE_HI = 19;
  localparam int GRANULE_LO = 7;
  localparam int SEQ_HI = 6;
  localparam int SEQ_LO = 0;

  // configuration record fields
  localparam int CFG_WRITE_BIT = 29;
  localparam int CFG_ADDR_HI = 23;
  localparam int CFG_ADDR_LO = 16;
  localparam int CFG_DATA_HI = 15;
  localparam int CFG_DATA_LO = 0;

  // granule address split
  localparam int ROW_HI = 12;
  localparam int ROW_LO = 5;
  localparam int BANK_HI = 4;
  localparam int BANK_LO = 2;
  localparam int ENTRY_HI = 1;
  localparam int ENTRY_LO = 0;

  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_COMPLETION = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_TAG_WRITE = 2'd2;
  localparam logic [1:0] OP_RETAG = 2'd3;

  // shadow entry fields
  localparam int ENTRY_C_HI = 15;
  localparam int ENTRY_C_LO = 12;
  localparam int ENTRY_R_HI = 11;
  localparam int ENTRY_R_LO = 8;
  localparam int ENTRY_F_BIT = 7;
  localparam int ENTRY_S_HI = 6;
  localparam int ENTRY_S_LO = 0;

  // verdict classes
  localparam logic [2:0] CLASS_NO_FAULT = 3'd0;
  localparam logic [2:0] CLASS_FAULT = 3'd1;
  localparam logic [2:0] CLASS_RACE = 3'd2;
  localparam logic [2:0] CLASS_MISSED = 3'd3;
  localparam logic [2:0] CLASS_FALSE = 3'd4;

  // bank request kinds
  localparam logic [1:0] REQ_READ = 2'd0;
  localparam logic [1:0] REQ_UPDATE = 2'd1;
  localparam logic [1:0] REQ_SCRUB = 2'd2;

  // register addresses
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_WINDOW = 8'h01;
  localparam logic [7:0] REG_PRESCALE = 8'h02;
  localparam logic [7:0] REG_MIX = 8'h03;
  localparam logic [7:0] REG_GRANULES = 8'h04;
  localparam logic [7:0] REG_AGENTS = 8'h05;
  localparam logic [7:0] REG_SEED = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h07;
  localparam logic [7:0] REG_DROPPED = 8'h08;
  localparam logic [7:0] REG_LOGGED = 8'h09;
  localparam logic [7:0] REG_DISCARDED = 8'h0a;
  localparam logic [7:0] REG_PEAK_CHECKS = 8'h0b;
  localparam logic [7:0] REG_PEAK_CYCLES = 8'h0c;
  localparam logic [7:0] REG_SATURATED_0 = 8'h0d;
  localparam logic [7:0] REG_SATURATED_1 = 8'h0e;
  localparam logic [7:0] REG_SATURATED_2 = 8'h0f;
  localparam logic [7:0] REG_COUNT_BASE = 8'h40;

  localparam logic [6:0] WINDOW_MAX = 7'd48;
  localparam logic [7:0] PRESCALE_MIN = 8'd8;

endpackage
