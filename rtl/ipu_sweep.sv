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

  localparam int CREDIT_BITS = $clog2(HIT_FIFO_DEPTH + 1);

  // VISIT PLANNER
  logic                   visit_valid;
  logic [SLOT_BITS-1:0]   visit_base;
  logic [8:0]             visit_words;
  logic [3:0]             visit_last_lanes;
  logic [BOX_BITS-1:0]    visit_box;
  logic [5:0]             visit_offset;
  logic                   visit_tie_ours;
  logic [DIST_BITS-1:0]   visit_limit;
  logic                   visit_by_keys;
  logic                   visit_marker;
  logic [6:0]             visit_group;
  logic [3:0]             visit_atoms;
  logic                   visit_last;
  logic                   visit_pop;
  logic                   marker_issued;

  ipu_visit_planner #(
    .ROWS (ROWS)
  ) u_planner (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .step_start       (step_start),
    .sweep_start      (sweep_start),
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
    .home_read        (home_read),
    .home_read_index  (home_read_index),
    .home_read_data   (home_read_data),
    .preload_valid    (preload_valid),
    .preload_row      (preload_row),
    .preload_present  (preload_present),
    .preload_atom     (preload_atom),
    .marker_issued    (marker_issued),
    .visit_valid      (visit_valid),
    .visit_base       (visit_base),
    .visit_words      (visit_words),
    .visit_last_lanes (visit_last_lanes),
    .visit_box        (visit_box),
    .visit_offset     (visit_offset),
    .visit_tie_ours   (visit_tie_ours),
    .visit_limit      (visit_limit),
    .visit_by_keys    (visit_by_keys),
    .visit_marker     (visit_marker),
    .visit_group      (visit_group),
    .visit_atoms      (visit_atoms),
    .visit_last       (visit_last),
    .visit_pop        (visit_pop)
  );

  // ISSUE STAGE
  logic                 issue_active;
  logic [1:0]           issue_visit;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [8:0]           issue_words_left;
  logic                 issue_final_word;
  logic [3:0]           issue_lanes;
  logic [3:0]           issue_last_lanes;
  logic [BOX_BITS-1:0]  issue_box;
  logic [5:0]           issue_offset;
  logic                 issue_tie_ours;
  logic [DIST_BITS-1:0] issue_limit;
  logic                 issue_by_keys;
  logic                 issue_marker;
  logic [6:0]           issue_group;
  logic [3:0]           issue_atoms;
  logic                 issue_last;
  logic                 issue_fire;
  logic                 count_end;
  logic                 redirect;
  logic                 take_next;

  // CREDITS
  logic [CREDIT_BITS-1:0] credits;
  logic                   squash;

  assign issue_fire = issue_active & (credits != '0);
  assign count_end = issue_fire & issue_final_word & ~issue_by_keys;
  assign take_next = redirect | count_end | ~issue_active;
  assign visit_pop = take_next;
  assign marker_issued = issue_fire & issue_marker;

  assign shell_read = issue_fire & (issue_lanes != '0);
  assign shell_read_slot = issue_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(HIT_FIFO_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(issue_fire) + CREDIT_BITS'(squash) + CREDIT_BITS'(hit_credit_return);
    end
  end

  // POINTER LOOP
  // The redirect from the key compare selects the queued visit in the same cycle, so nothing else may sit on this path.
  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      issue_active <= 1'b0;
      issue_visit <= 2'd0;
      issue_marker <= 1'b0;
    end else if (take_next) begin
      issue_active <= visit_valid;
      if (visit_valid) begin
        issue_visit <= issue_visit + 2'd1;
        issue_marker <= visit_marker;
      end
    end else if (issue_fire) begin
      issue_marker <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      issue_slot <= visit_base;
      issue_words_left <= visit_words;
      issue_final_word <= (visit_words == 9'd1);
      issue_lanes <= (visit_words == 9'd1) ? visit_last_lanes : 4'b1111;
    end else if (issue_fire) begin
      issue_slot <= issue_slot + SLOT_BITS'(4);
      if (issue_words_left != '0) begin
        issue_words_left <= issue_words_left - 1'b1;
      end
      issue_final_word <= (issue_words_left == 9'd2);
      if (issue_words_left == 9'd2) begin
        issue_lanes <= issue_last_lanes;
      end else if (issue_words_left <= 9'd1) begin
        issue_lanes <= 4'b0000;
      end
    end
  end

  // The visit fields sit behind a clock gate, so the redirect drives one enable instead of every field select.
  logic issue_info_clk;

  ipu_clock_gate u_issue_info_gate (
    .clk         (clk),
    .enable      (take_next & visit_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_info_clk)
  );

  always_ff @(posedge issue_info_clk) begin
    issue_last_lanes <= visit_last_lanes;
    issue_box <= visit_box;
    issue_offset <= visit_offset;
    issue_tie_ours <= visit_tie_ours;
    issue_limit <= visit_limit;
    issue_by_keys <= visit_by_keys;
    issue_group <= visit_group;
    issue_atoms <= visit_atoms;
    issue_last <= visit_last;
  end

  // READ STAGE
  logic                 read_valid;
  logic [1:0]           read_visit;
  logic [3:0]           read_lanes;
  logic [BOX_BITS-1:0]  read_box;
  logic [5:0]           read_offset;
  logic                 read_tie_ours;
  logic [DIST_BITS-1:0] read_limit;
  logic                 read_by_keys;
  logic                 read_marker;
  logic [6:0]           read_group;
  logic [3:0]           read_atoms;
  logic                 read_last;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      read_visit <= issue_visit;
      read_lanes <= issue_lanes;
      read_box <= issue_box;
      read_offset <= issue_offset;
      read_tie_ours <= issue_tie_ours;
      read_limit <= issue_limit;
      read_by_keys <= issue_by_keys;
      read_marker <= issue_marker;
      read_group <= issue_group;
      read_atoms <= issue_atoms;
      read_last <= issue_last;
    end
  end

  // KEY STAGE
  logic                              key_valid;
  logic [1:0]                        key_visit;
  logic [3:0]                        key_lanes;
  logic [BOX_BITS-1:0]               key_box;
  logic [5:0]                        key_offset;
  logic                              key_tie_ours;
  logic                              key_by_keys;
  logic                              key_marker;
  logic [6:0]                        key_group;
  logic [3:0]                        key_atoms;
  logic                              key_last;
  logic [3:0][RECORD_BITS-1:0]       key_atom;
  logic                              key_clk;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      key_visit <= read_visit;
      key_lanes <= read_lanes;
      key_box <= read_box;
      key_offset <= read_offset;
      key_tie_ours <= read_tie_ours;
      key_by_keys <= read_by_keys;
      key_marker <= read_marker;
      key_group <= read_group;
      key_atoms <= read_atoms;
      key_last <= read_last;
    end
  end

  ipu_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (read_valid & (read_lanes != '0)),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_atom <= shell_read_data;
  end

  // KEY COMPARE
  // The compare is split across the key register: the read stage compares each nibble of the key with the limit, and the
  // key stage only combines the four results. That keeps the pointer loop to a few gates ahead of the address select.
  logic [3:0][3:0] read_nibble_greater;
  logic [3:0][3:1] read_nibble_equal;
  logic [3:0][3:0] key_nibble_greater;
  logic [3:0][3:1] key_nibble_equal;
  logic [3:0]      key_fail;
  logic            any_fail;
  logic            same_visit;
  logic            kill_valid;
  logic [1:0]      kill_visit;
  logic            killed;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] key;
      logic [15:0] limit;

      key = 16'(shell_read_data[i][KEY_LSB +: KEY_BITS]);
      limit = 16'(read_limit);
      for (int n = 0; n < 4; n++) begin
        read_nibble_greater[i][n] = (key[4*n +: 4] > limit[4*n +: 4]);
      end
      for (int n = 1; n < 4; n++) begin
        read_nibble_equal[i][n] = (key[4*n +: 4] == limit[4*n +: 4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      key_nibble_greater <= read_nibble_greater;
      key_nibble_equal <= read_nibble_equal;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] greater;
      logic [3:1] equal;

      greater = key_nibble_greater[i];
      equal = key_nibble_equal[i][3:1];
      key_fail[i] = key_lanes[i] & (greater[3] | (equal[3] & greater[2]) | (equal[3] & equal[2] & greater[1]) | (equal[3] & equal[2] & equal[1] & greater[0]));
    end
  end

  assign any_fail = (key_fail != '0);
  assign same_visit = issue_active & (key_visit == issue_visit);
  assign redirect = key_valid & key_by_keys & any_fail & same_visit;

  // SQUASH
  // Visit numbers wrap after four, so the kill is dropped as soon as a word of another visit reaches the key stage.
  assign killed = kill_valid & (kill_visit == key_visit);
  assign squash = key_valid & killed;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      kill_valid <= 1'b0;
      kill_visit <= 2'd0;
    end else if (key_valid) begin
      if (killed) begin
        kill_valid <= 1'b1;
      end else if (key_by_keys && any_fail) begin
        kill_valid <= 1'b1;
        kill_visit <= key_visit;
      end else begin
        kill_valid <= 1'b0;
      end
    end
  end

  // STREAM STAGE
  logic       stream_clk;
  logic [2:0] lane_count;

  always_comb begin
    lane_count = '0;
    for (int i = 0; i < 4; i++) begin
      lane_count = lane_count + 3'(key_lanes[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      stream_valid <= 1'b0;
      stream_lane_valid <= '0;
      stream_group_marker <= 1'b0;
      stream_last <= 1'b0;
      tests_valid <= 1'b0;
      tests_count <= '0;
    end else begin
      stream_valid <= key_valid & ~killed;
      stream_lane_valid <= (key_valid & ~killed) ? key_lanes : 4'b0000;
      stream_group_marker <= key_valid & ~killed & key_marker;
      stream_last <= key_valid & ~killed & key_last;
      tests_valid <= key_valid & ~killed & (key_lanes != '0);
      tests_count <= (key_valid & ~killed) ? 6'(lane_count) * 6'(key_atoms) : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_box <= '0;
      stream_offset <= '0;
      stream_tie_ours <= 1'b0;
      stream_group <= '0;
    end else if (key_valid) begin
      stream_box <= key_box;
      stream_offset <= key_offset;
      stream_tie_ours <= key_tie_ours;
      stream_group <= key_group;
    end
  end

  ipu_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (key_valid & ~killed & (key_lanes != '0)),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_atom <= key_atom;
  end

endmodule
