`timescale 1ns/1ps

package gyor_ipu_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERRORS = 12'h00C;
  localparam logic [11:0] REG_CUTOFF = 12'h010;
  localparam logic [11:0] REG_NODE_ID = 12'h014;
  localparam logic [11:0] REG_HOME_COUNT = 12'h018;
  localparam logic [11:0] REG_TESTS_ISSUED = 12'h020;
  localparam logic [11:0] REG_SWEEP_CYCLES = 12'h024;
  localparam logic [11:0] REG_PAIRS_OUT = 12'h028;
  localparam logic [11:0] REG_REVISION = 12'h02C;
  localparam logic [11:0] REG_BOX_CFG = 12'h100;
  localparam logic [11:0] REG_BOX_FILL = 12'h104;
  localparam logic [11:0] REG_BOX_KEYS = 12'h108;

  localparam logic [23:0] ID_TAG = 24'h495055;
  localparam logic [31:0] REVISION = 32'h2;
  localparam logic [31:0] PAIR_WAITED = 32'h80;      // STATUS bit

  // ERROR FLAGS
  localparam int ERR_BOX_REPEAT = 0;
  localparam int ERR_KEY_ORDER = 1;
  localparam int ERR_SHELL_OVERFLOW = 2;
  localparam int ERR_NODE_EQUAL = 3;
  localparam int ERR_BOX_DISABLED = 4;

  // AHB-LITE CODES
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABANDONED = 2;

  // VECTOR FILE LINES
  localparam int LINE_BITS = 160;
  localparam logic [7:0] TAG_HEAD = 8'h10;
  localparam logic [7:0] TAG_CASE = 8'h11;
  localparam logic [7:0] TAG_CONFIG = 8'h12;
  localparam logic [7:0] TAG_BEAT = 8'h13;
  localparam logic [7:0] TAG_HOME = 8'h14;
  localparam logic [7:0] TAG_WORD = 8'h15;
  localparam logic [7:0] TAG_CHECK = 8'h16;
  localparam logic [7:0] TAG_VISIT = 8'h17;
  localparam logic [7:0] TAG_END = 8'h1F;
  localparam logic [7:0] TAG_EOF = 8'hFF;

  typedef struct packed {
    logic [4:0] box;
    logic last;
    logic [1:0] valid;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] value;
  } check_t;

  typedef struct {
    int box;
    int base;                           // first slot
    int words;                          // reads that hold the whole box
    int reads;                          // counted reads
    bit key_ended;
  } visit_t;

  // SHELL BANK PROBE
  // A probe of the shell banks is compiled in only for the project's own read
  // check. Each probe marks its bank at time 0 and sets the read flags at a clk
  // edge, and the bench reads and clears them at the falling edge that follows.
  logic [3:0] shell_banks_probed = '0;
  logic [3:0] bank_read = '0;
  logic [3:0][7:0] bank_read_word = '0;

endpackage
