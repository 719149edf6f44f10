// Compute-side register file, source-box table and timestep phase machine.
module ipu_regs
  import ipu_pkg::*;
#(
  parameter int ROWS = 8
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // ACCESS PORT
  input logic access_valid,
  input logic access_write,
  input logic [11:0] access_addr,
  input logic [2:0] access_size,
  input logic [31:0] access_wdata,
  output logic access_done,
  output logic access_error,
  output logic [31:0] access_rdata,

  // TIMESTEP
  output logic step_start,
  output logic [1:0] phase,
  output logic sweep_start,

  // CONFIGURATION
  output logic [CUTOFF_BITS-1:0] cutoff,
  output logic [NODE_BITS-1:0] node_id,
  output logic [HOME_COUNT_BITS-1:0] home_count,

  // SOURCE-BOX TABLE
  output logic [BOXES-1:0] box_enable,
  output logic [BOXES-1:0][5:0] box_offset,
  output logic [BOXES-1:0][NODE_BITS-1:0] box_node,
  output logic [BOXES-1:0][SLOT_BITS-1:0] box_base,
  output logic [BOXES-1:0][COUNT_BITS-1:0] box_count,
  output logic [BOXES-1:0][KEY_BITS-1:0] box_first_key,
  output logic [BOXES-1:0][KEY_BITS-1:0] box_last_key,
  output logic [BOXES-1:0] box_order,

  // INGEST
  input logic fill_valid,
  input logic [BOX_BITS-1:0] fill_box,
  input logic [SLOT_BITS-1:0] fill_base,
  input logic [COUNT_BITS-1:0] fill_count,
  input logic [KEY_BITS-1:0] fill_first_key,
  input logic [KEY_BITS-1:0] fill_last_key,
  input logic fill_order,
  input logic repeat_valid,
  input logic [BOX_BITS-1:0] repeat_box,
  input logic error_order,
  input logic error_overflow,
  input logic error_disabled,
  input logic import_done,
  input logic [COUNT_BITS-1:0] slots_used,

  // HOME STORE, SWEEP, COMPACTION AND PAIR OUTPUT
  input logic home_done,
  input logic tests_valid,
  input logic [5:0] tests_count,
  input logic sweep_done,
  input logic pairs_sent_valid,
  input logic [1:0] pairs_sent_count,
  input logic last_sent
);

endmodule
