// Import link receiver that writes shell records and fills the source-box table.
module ipu_ingest
  import ipu_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,

  // IMPORT LINK
  input logic [1:0] imp_valid,
  input logic imp_last,
  input logic [BOX_BITS-1:0] imp_box,
  input logic [2*RECORD_BITS-1:0] imp_data,
  output logic imp_credit,

  // TIMESTEP AND TABLE
  input logic step_start,
  input logic [1:0] phase,
  input logic [BOXES-1:0] box_enable,
  input logic [BOXES-1:0][5:0] box_offset,

  // SHELL BANKS
  output logic [3:0] shell_write,
  output logic [3:0][BANK_ADDR_BITS-1:0] shell_write_addr,
  output logic [3:0][RECORD_BITS-1:0] shell_write_data,

  // FILL FIELDS AND ERRORS
  output logic fill_valid,
  output logic [BOX_BITS-1:0] fill_box,
  output logic [SLOT_BITS-1:0] fill_base,
  output logic [COUNT_BITS-1:0] fill_count,
  output logic [KEY_BITS-1:0] fill_first_key,
  output logic [KEY_BITS-1:0] fill_last_key,
  output logic fill_order,
  output logic repeat_valid,
  output logic [BOX_BITS-1:0] repeat_box,
  output logic error_order,
  output logic error_overflow,
  output logic error_disabled,
  output logic import_done,
  output logic [COUNT_BITS-1:0] slots_used
);

endmodule
