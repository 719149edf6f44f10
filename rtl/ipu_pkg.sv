// Shared widths, record fields and register addresses of the import and pair unit.
package ipu_pkg;

  // COORDINATES AND RECORDS
  localparam int COORD_BITS = 13;
  localparam int KEY_BITS = 14;
  localparam int INDEX_BITS = 11;
  localparam int DIST_BITS = 15;
  localparam int RECORD_BITS = 64;
  localparam int HOME_BITS = 39;

  localparam int X_LSB = 0;
  localparam int Y_LSB = 13;
  localparam int Z_LSB = 26;
  localparam int KEY_LSB = 39;
  localparam int INDEX_LSB = 53;

  // STORES
  localparam int SHELL_SLOTS = 1024;
  localparam int SLOT_BITS = 10;
  localparam int COUNT_BITS = 11;
  localparam int BANK_ADDR_BITS = 8;
  localparam int HOME_ATOMS = 512;
  localparam int HOME_INDEX_BITS = 9;
  localparam int HOME_COUNT_BITS = 10;
  localparam int QUEUE_ADDR_BITS = 7;

  // SOURCE BOXES
  localparam int BOXES = 32;
  localparam int BOX_BITS = 5;
  localparam int NODE_BITS = 8;
  localparam int CUTOFF_BITS = 12;

  // PAIR WORD
  localparam int PAIR_BITS = 26;
  localparam int SEQUENCE_LSB = 52;
  localparam int SEQUENCE_BITS = 11;
  localparam int LAST_BIT = 63;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_CUTOFF = 12'h010;
  localparam logic [11:0] ADDR_NODE_ID = 12'h014;
  localparam logic [11:0] ADDR_HOME_COUNT = 12'h018;
  localparam logic [11:0] ADDR_TESTS_ISSUED = 12'h020;
  localparam logic [11:0] ADDR_SWEEP_CYCLES = 12'h024;
  localparam logic [11:0] ADDR_PAIRS_OUT = 12'h028;
  localparam logic [11:0] ADDR_REVISION = 12'h02C;
  localparam logic [11:0] ADDR_BOX_BASE = 12'h100;

  // PHASES
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_LOAD = 2'd1;
  localparam logic [1:0] PHASE_SWEEP = 2'd2;
  localparam logic [1:0] PHASE_DRAIN = 2'd3;

  // SCAN
  localparam int SCAN_CHAINS = 8;

endpackage
