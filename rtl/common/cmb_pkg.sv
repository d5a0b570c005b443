// Makiling-CMB common definitions
package cmb_pkg;

  // request operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // response status
  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_DENIED = 2'd1;
  localparam logic [1:0] STATUS_ISOLATED = 2'd2;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd3;

  // error event kinds reported by a bank
  localparam logic [1:0] ERR_CORRECTED = 2'd0;
  localparam logic [1:0] ERR_UNCORRECTABLE = 2'd1;
  localparam logic [1:0] ERR_ISOLATED_READ = 2'd2;
  localparam logic [1:0] ERR_ISOLATED_WRITE = 2'd3;

  // sources, fixed everywhere
  localparam int SOURCE_HOST0 = 0;
  localparam int SOURCE_HOST1 = 1;
  localparam int SOURCE_FETCH = 2;
  localparam int SOURCES = 3;

  // sizes
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 512;
  localparam int WORD_BITS = 9;
  localparam int DATA_BITS = 128;
  localparam int BYTE_ENABLES = 16;
  localparam int TAG_BITS = 10;
  localparam int BANK_SCAN_CHAINS = 14;
  localparam int TOP_SCAN_CHAINS = 20;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
