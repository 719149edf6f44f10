// Sweep controller that plans visits, runs the pointer loop and streams shell words into the array.
module ipu_sweep
  import ipu_pkg::*;
#(
  parameter int ROWS = 8,
  parameter int HIT_FIFO_DEPTH = 16
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 step_start,
  input  logic                                 sweep_start,
  input  logic [NODE_BITS-1:0]                 node_id,
  input  logic [HOME_COUNT_BITS-1:0]           home_count,
  input  logic [BOXES-1:0]                     box_enable,
  input  logic [BOXES-1:0][5:0]                box_offset,
  input  logic [BOXES-1:0][NODE_BITS-1:0]      box_node,
  input  logic [BOXES-1:0][SLOT_BITS-1:0]      box_base,
  input  logic [BOXES-1:0][COUNT_BITS-1:0]     box_count,
  input  logic [BOXES-1:0][KEY_BITS-1:0]       box_first_key,
  input  logic [BOXES-1:0][KEY_BITS-1:0]       box_last_key,
  input  logic [BOXES-1:0]                     box_order,

  output logic                                 shell_read,
  output logic [SLOT_BITS-1:0]                 shell_read_slot,
  input  logic [3:0][RECORD_BITS-1:0]          shell_read_data,

  output logic                                 home_read,
  output logic [HOME_INDEX_BITS-1:0]           home_read_index,
  input  logic [HOME_BITS-1:0]                 home_read_data,

  output logic                                 stream_valid,
  output logic [3:0]                           stream_lane_valid,
  output logic [3:0][RECORD_BITS-1:0]          stream_atom,
  output logic [BOX_BITS-1:0]                  stream_box,
  output logic [5:0]                           stream_offset,
  output logic                                 stream_tie_ours,
  output logic                                 stream_group_marker,
  output logic [6:0]                           stream_group,
  output logic                                 stream_last,

  output logic                                 preload_valid,
  output logic [3:0]                           preload_row,
  output logic                                 preload_present,
  output logic [HOME_BITS-1:0]                 preload_atom,

  input  logic [1:0]                           hit_credit_return,

  output logic                                 tests_valid,
  output logic [5:0]                           tests_count
);

  assign shell_read = 1'b0;
  assign shell_read_slot = '0;
  assign home_read = 1'b0;
  assign home_read_index = '0;
  assign stream_valid = 1'b0;
  assign stream_lane_valid = '0;
  assign stream_atom = '0;
  assign stream_box = '0;
  assign stream_offset = '0;
  assign stream_tie_ours = 1'b0;
  assign stream_group_marker = 1'b0;
  assign stream_group = '0;
  assign stream_last = 1'b0;
  assign preload_valid = 1'b0;
  assign preload_row = '0;
  assign preload_present = 1'b0;
  assign preload_atom = '0;
  assign tests_valid = 1'b0;
  assign tests_count = '0;

endmodule
