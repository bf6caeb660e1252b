package efc_pkg;

  // sensor array
  localparam int COLUMNS = 240;
  localparam int ROWS = 180;

  // bitmap geometry, per set and macro
  localparam int MACROS = 4;
  localparam int ROW_WORDS = 16;
  localparam int SET_WORDS = 720;
  localparam int ADDR_BITS = 10;

  // words read per scan cycle, 4 or 2
  localparam int SCAN_WORDS = 4;

endpackage
