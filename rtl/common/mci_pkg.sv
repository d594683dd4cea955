// Baraboo-MCI shared constants and link layout

package mci_pkg;

  // Picture and line schedule
  localparam int PIXELS_PER_ROW = 1920;
  localparam int WORDS_PER_ROW = 480;
  localparam int LANE_PIXELS = 480;
  localparam int LANE_WORDS = 120;
  localparam int WINDOW_WORDS = 128;
  localparam int WINDOW_MARGIN_WORDS = 4;
  localparam int BLOCKS_PER_ROW = 240;
  localparam int LANE_BLOCKS = 60;
  localparam int LINE_CYCLES = 1500;
  localparam int WRITE_OPEN = 1010;
  localparam int WRITE_CLOSE = 1490;
  localparam int PRIME_ROWS = 9;
  localparam int READ_SLOTS = 484;

  // Register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_PHASE = 10'h001;
  localparam logic [9:0] REG_MATTE_SHIFT = 10'h002;
  localparam logic [9:0] REG_ACTIVE_LINES = 10'h003;
  localparam logic [9:0] REG_FRAME_LINES = 10'h004;
  localparam logic [9:0] REG_BIST_CTRL = 10'h008;
  localparam logic [9:0] REG_BIST_STATUS = 10'h009;
  localparam logic [9:0] REG_BIST_FAIL = 10'h00A;
  localparam logic [9:0] REG_STATUS = 10'h010;
  localparam logic [9:0] REG_LATE_COUNT = 10'h011;
  localparam logic [9:0] REG_FIRST_ERRORS = 10'h012;
  localparam logic [9:0] REG_STANDIN_BASE = 10'h014;
  localparam logic [31:0] ID_VALUE = 32'h4D43_4901;

  // Forward link: reference word from the previous frame
  localparam int F_RP_VALID = 0;
  localparam int F_RP_ROW = 1;
  localparam int F_RP_WORD = 12;
  localparam int F_RP_DATA = 21;

  // Forward link: reference word from the next frame
  localparam int F_RN_VALID = 85;
  localparam int F_RN_ROW = 86;
  localparam int F_RN_WORD = 97;
  localparam int F_RN_DATA = 106;

  // Forward link: block word for one lane
  localparam int F_VEC_VALID = 170;
  localparam int F_VEC_LANE = 171;
  localparam int F_VEC_DATA = 173;

  // Forward link: line start with the frame's settings and matte carry-in
  localparam int F_LINE_VALID = 221;
  localparam int F_LINE_Y = 222;
  localparam int F_LINE_LAST = 233;
  localparam int F_LINE_PHASE = 244;
  localparam int F_LINE_SHIFT = 252;
  localparam int F_LINE_CARRY = 255;

  // Forward link: halt, BIST operation and counter clear
  localparam int F_HALT = 319;
  localparam int F_BIST_EN = 320;
  localparam int F_BIST_MEN = 321;
  localparam int F_BIST_WE = 322;
  localparam int F_BIST_ADDR = 323;
  localparam int F_BIST_BG = 333;
  localparam int F_BIST_CMP = 334;
  localparam int F_BIST_CLR = 335;
  localparam int F_CLR_STANDIN = 336;
  localparam int FWD_W = 340;

  // Return link: 20 bits per lane, lane 0 in the lowest field
  localparam int R_FAIL = 0;
  localparam int R_STANDIN = 4;
  localparam int RET_LANE_W = 20;
  localparam int RET_W = 80;

endpackage
