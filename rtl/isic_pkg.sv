package isic_pkg;

  // transform size
  localparam int N = 4096;
  localparam int N_BITS = 12;

  // head correction window
  localparam int TAPS_MAX = 128;
  localparam int CP_NORMAL = 288;
  localparam int CP_LONG = 352;
  localparam int SYMBOLS_PER_SLOT = 14;

  // register map, byte addresses
  localparam logic [7:0] REG_CAPABILITY = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_FLAGS = 8'h08;
  localparam logic [7:0] REG_TWIDDLE_ADDR = 8'h0C;
  localparam logic [7:0] REG_TWIDDLE_DATA = 8'h10;
  localparam logic [7:0] REG_DEADLINE = 8'h14;
  localparam logic [7:0] REG_TONE_SYMBOLS = 8'h18;

  localparam logic [31:0] DEADLINE_RESET = 32'h0000_4000;

  // FLAGS bits
  localparam int FLAG_FIRST_MISMATCH = 0;
  localparam int FLAG_FINAL_MISMATCH = 1;
  localparam int FLAG_FIRST_EARLY = 2;
  localparam int FLAG_FIRST_LATE = 3;
  localparam int FLAG_FINAL_EARLY = 4;
  localparam int FLAG_FINAL_LATE = 5;
  localparam int FLAG_SAMPLE_EARLY = 6;
  localparam int FLAG_SAMPLE_LATE = 7;
  localparam int FLAG_TAP_LONG = 8;
  localparam int FLAG_DEADLINE = 9;
  localparam int FLAG_COUNT = 10;

endpackage
