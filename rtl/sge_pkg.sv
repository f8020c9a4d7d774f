package sge_pkg;

  // engine size
  localparam int ROWS = 5;
  localparam int LANES = 8;
  localparam int BANKS = 4;

  // tile and mask geometry
  localparam int POSITIONS = 8192;
  localparam int POSITION_BITS = 13;
  localparam int MASK_WORDS = 256;
  localparam int CHANNELS = 128;

  // sums
  localparam int ACC_BITS = 32;

  // stream beat types
  localparam logic [1:0] BEAT_OPERAND = 2'd0;
  localparam logic [1:0] BEAT_MASK = 2'd1;
  localparam logic [1:0] BEAT_GRADIENT = 2'd2;
  localparam logic [1:0] BEAT_END = 2'd3;

endpackage
