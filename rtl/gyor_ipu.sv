// Import and pair unit: decides which cross-boundary atom pairs this node computes.
module gyor_ipu
  import ipu_pkg::*;
#(
  parameter int ROWS = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hclk,
  input  logic                          hresetn,

  // IMPORT LINK
  input  logic [1:0]                    imp_valid,
  input  logic                          imp_last,
  input  logic [BOX_BITS-1:0]           imp_box,
  input  logic [2*RECORD_BITS-1:0]      imp_data,
  output logic                          imp_credit,

  // HOME-ATOM LOAD
  input  logic                          home_valid,
  input  logic [HOME_BITS-1:0]          home_data,
  output logic                          home_ready,

  // PAIR OUTPUT
  output logic                          pair_valid,
  output logic [RECORD_BITS-1:0]        pair_data,
  input  logic                          pair_credit,

  // AHB-LITE
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,

  // SCAN
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,  // stitched after placement
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int HIT_FIFO_DEPTH = ROWS + 8;

  // COMPUTE RESET
  logic rst;

  ipu_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  // SCAN CHAINS
  // The chains are stitched into the placed netlist, so the outputs stay low here.
  assign scan_out = '0;

  // REGISTERS TO UNITS
  logic                                 step_start;
  logic [1:0]                           phase;
  logic                                 sweep_start;
  logic [CUTOFF_BITS-1:0]               cutoff;
  logic [NODE_BITS-1:0]                 node_id;
  logic [HOME_COUNT_BITS-1:0]           home_count;
  logic [BOXES-1:0]                     box_enable;
  logic [BOXES-1:0][5:0]                box_offset;
  logic [BOXES-1:0][NODE_BITS-1:0]      box_node;
  logic [BOXES-1:0][SLOT_BITS-1:0]      box_base;
  logic [BOXES-1:0][COUNT_BITS-1:0]     box_count;
  logic [BOXES-1:0][KEY_BITS-1:0]       box_first_key;
  logic [BOXES-1:0][KEY_BITS-1:0]       box_last_key;
  logic [BOXES-1:0]                     box_order;

  // INGEST TO REGISTERS AND SHELL STORE
  logic [3:0]                           shell_write;
  logic [3:0][BANK_ADDR_BITS-1:0]       shell_write_addr;
  logic [3:0][RECORD_BITS-1:0]          shell_write_data;
  logic                                 fill_valid;
  logic [BOX_BITS-1:0]                  fill_box;
  logic [SLOT_BITS-1:0]                 fill_base;
  logic [COUNT_BITS-1:0]                fill_count;
  logic [KEY_BITS-1:0]                  fill_first_key;
  logic [KEY_BITS-1:0]                  fill_last_key;
  logic                                 fill_order;
  logic                                 repeat_valid;
  logic [BOX_BITS-1:0]                  repeat_box;
  logic                                 error_order;
  logic                                 error_overflow;
  logic                                 error_disabled;
  logic                                 import_done;
  logic [COUNT_BITS-1:0]                slots_used;

  // SWEEP, STORES, ARRAY AND COMPACTION
  logic                                 home_done;
  logic                                 shell_read;
  logic [SLOT_BITS-1:0]                 shell_read_slot;
  logic [3:0][RECORD_BITS-1:0]          shell_read_data;
  logic                                 home_read;
  logic [HOME_INDEX_BITS-1:0]           home_read_index;
  logic [HOME_BITS-1:0]                 home_read_data;
  logic                                 stream_valid;
  logic [3:0]                           stream_lane_valid;
  logic [3:0][RECORD_BITS-1:0]          stream_atom;
  logic [BOX_BITS-1:0]                  stream_box;
  logic [5:0]                           stream_offset;
  logic                                 stream_tie_ours;
  logic                                 stream_group_marker;
  logic [6:0]                           stream_group;
  logic                                 stream_last;
  logic                                 preload_valid;
  logic [3:0]                           preload_row;
  logic                                 preload_present;
  logic [HOME_BITS-1:0]                 preload_atom;
  logic                                 array_valid;
  logic                                 array_last;
  logic [3:0][ROWS-1:0]                 array_hits;
  logic [3:0][INDEX_BITS-1:0]           array_index;
  logic [BOX_BITS-1:0]                  array_box;
  logic [HOME_INDEX_BITS-1:0]           array_base;
  logic [1:0]                           hit_credit_return;
  logic                                 tests_valid;
  logic [5:0]                           tests_count;
  logic                                 queue_ready;
  logic                                 queue_write;
  logic [RECORD_BITS-1:0]               queue_write_data;
  logic                                 sweep_done;
  logic                                 pairs_sent_valid;
  logic [1:0]                           pairs_sent_count;
  logic                                 last_sent;
  logic                                 pair_waiting;

  // BRIDGE
  logic                                 req_toggle;
  logic                                 req_write;
  logic [11:0]                          req_addr;
  logic [2:0]                           req_size;
  logic [31:0]                          req_wdata;
  logic                                 ack_toggle;
  logic                                 ack_error;
  logic [31:0]                          ack_rdata;
  logic                                 compute_in_reset;
  logic                                 bridge_ready;
  logic                                 access_valid;
  logic                                 access_write;
  logic [11:0]                          access_addr;
  logic [2:0]                           access_size;
  logic [31:0]                          access_wdata;
  logic                                 access_done;
  logic                                 access_error;
  logic [31:0]                          access_rdata;

  // AHB-LITE SLAVE
  ipu_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_size         (req_size),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .ack_error        (ack_error),
    .ack_rdata        (ack_rdata),
    .compute_in_reset (compute_in_reset),
    .bridge_ready     (bridge_ready)
  );

  ipu_reg_bridge u_reg_bridge (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .clk              (clk),
    .rst              (rst),
    .rst_n            (rst_n),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_size         (req_size),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .ack_error        (ack_error),
    .ack_rdata        (ack_rdata),
    .compute_in_reset (compute_in_reset),
    .bridge_ready     (bridge_ready),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_size      (access_size),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_rdata     (access_rdata)
  );

  // REGISTERS
  ipu_regs #(
    .ROWS (ROWS)
  ) u_regs (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_size      (access_size),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_rdata     (access_rdata),
    .step_start       (step_start),
    .phase            (phase),
    .sweep_start      (sweep_start),
    .cutoff           (cutoff),
    .node_id          (node_id),
    .home_count       (home_count),
    .box_enable       (box_enable),
    .box_offset       (box_offset),
    .box_node         (box_node),
    .box_base         (box_base),
    .box_count        (box_count),
    .box_first_key    (box_first_key),
    .box_last_key     (box_last_key),
    .box_order        (box_order),
    .fill_valid       (fill_valid),
    .fill_box         (fill_box),
    .fill_base        (fill_base),
    .fill_count       (fill_count),
    .fill_first_key   (fill_first_key),
    .fill_last_key    (fill_last_key),
    .fill_order       (fill_order),
    .repeat_valid     (repeat_valid),
    .repeat_box       (repeat_box),
    .error_order      (error_order),
    .error_overflow   (error_overflow),
    .error_disabled   (error_disabled),
    .import_done      (import_done),
    .slots_used       (slots_used),
    .home_done        (home_done),
    .tests_valid      (tests_valid),
    .tests_count      (tests_count),
    .sweep_done       (sweep_done),
    .pairs_sent_valid (pairs_sent_valid),
    .pairs_sent_count (pairs_sent_count),
    .last_sent        (last_sent),
    .pair_waiting     (pair_waiting)
  );

  // INGEST
  ipu_ingest u_ingest (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .imp_valid        (imp_valid),
    .imp_last         (imp_last),
    .imp_box          (imp_box),
    .imp_data         (imp_data),
    .imp_credit       (imp_credit),
    .step_start       (step_start),
    .phase            (phase),
    .box_enable       (box_enable),
    .box_offset       (box_offset),
    .shell_write      (shell_write),
    .shell_write_addr (shell_write_addr),
    .shell_write_data (shell_write_data),
    .fill_valid       (fill_valid),
    .fill_box         (fill_box),
    .fill_base        (fill_base),
    .fill_count       (fill_count),
    .fill_first_key   (fill_first_key),
    .fill_last_key    (fill_last_key),
    .fill_order       (fill_order),
    .repeat_valid     (repeat_valid),
    .repeat_box       (repeat_box),
    .error_order      (error_order),
    .error_overflow   (error_overflow),
    .error_disabled   (error_disabled),
    .import_done      (import_done),
    .slots_used       (slots_used)
  );

  // SHELL AND HOME STORES
  ipu_shell_store u_shell_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .shell_write      (shell_write),
    .shell_write_addr (shell_write_addr),
    .shell_write_data (shell_write_data),
    .shell_read       (shell_read),
    .shell_read_slot  (shell_read_slot),
    .shell_read_data  (shell_read_data)
  );

  ipu_home_store u_home_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .step_start       (step_start),
    .home_count       (home_count),
    .home_valid       (home_valid),
    .home_data        (home_data),
    .home_ready       (home_ready),
    .home_done        (home_done),
    .home_read        (home_read),
    .home_read_index  (home_read_index),
    .home_read_data   (home_read_data)
  );

  // SWEEP CONTROLLER
  ipu_sweep #(
    .ROWS           (ROWS),
    .HIT_FIFO_DEPTH (HIT_FIFO_DEPTH)
  ) u_sweep (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .step_start          (step_start),
    .sweep_start         (sweep_start),
    .node_id             (node_id),
    .home_count          (home_count),
    .box_enable          (box_enable),
    .box_offset          (box_offset),
    .box_node            (box_node),
    .box_base            (box_base),
    .box_count           (box_count),
    .box_first_key       (box_first_key),
    .box_last_key        (box_last_key),
    .box_order           (box_order),
    .shell_read          (shell_read),
    .shell_read_slot     (shell_read_slot),
    .shell_read_data     (shell_read_data),
    .home_read           (home_read),
    .home_read_index     (home_read_index),
    .home_read_data      (home_read_data),
    .stream_valid        (stream_valid),
    .stream_lane_valid   (stream_lane_valid),
    .stream_atom         (stream_atom),
    .stream_box          (stream_box),
    .stream_offset       (stream_offset),
    .stream_tie_ours     (stream_tie_ours),
    .stream_group_marker (stream_group_marker),
    .stream_group        (stream_group),
    .stream_last         (stream_last),
    .preload_valid       (preload_valid),
    .preload_row         (preload_row),
    .preload_present     (preload_present),
    .preload_atom        (preload_atom),
    .hit_credit_return   (hit_credit_return),
    .tests_valid         (tests_valid),
    .tests_count         (tests_count)
  );

  // COMPARATOR ARRAY
  ipu_array #(
    .ROWS (ROWS)
  ) u_array (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cutoff              (cutoff),
    .stream_valid        (stream_valid),
    .stream_lane_valid   (stream_lane_valid),
    .stream_atom         (stream_atom),
    .stream_box          (stream_box),
    .stream_offset       (stream_offset),
    .stream_tie_ours     (stream_tie_ours),
    .stream_group_marker (stream_group_marker),
    .stream_group        (stream_group),
    .stream_last         (stream_last),
    .preload_valid       (preload_valid),
    .preload_row         (preload_row),
    .preload_present     (preload_present),
    .preload_atom        (preload_atom),
    .array_valid         (array_valid),
    .array_last          (array_last),
    .array_hits          (array_hits),
    .array_index         (array_index),
    .array_box           (array_box),
    .array_base          (array_base)
  );

  // COMPACTION AND PAIR OUTPUT
  ipu_compact #(
    .ROWS           (ROWS),
    .HIT_FIFO_DEPTH (HIT_FIFO_DEPTH)
  ) u_compact (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .step_start        (step_start),
    .array_valid       (array_valid),
    .array_last        (array_last),
    .array_hits        (array_hits),
    .array_index       (array_index),
    .array_box         (array_box),
    .array_base        (array_base),
    .hit_credit_return (hit_credit_return),
    .queue_ready       (queue_ready),
    .queue_write       (queue_write),
    .queue_write_data  (queue_write_data),
    .sweep_done        (sweep_done)
  );

  ipu_pair_out u_pair_out (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .queue_write      (queue_write),
    .queue_write_data (queue_write_data),
    .queue_ready      (queue_ready),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_credit      (pair_credit),
    .pairs_sent_valid (pairs_sent_valid),
    .pairs_sent_count (pairs_sent_count),
    .last_sent        (last_sent),
    .waiting          (pair_waiting)
  );

endmodule
