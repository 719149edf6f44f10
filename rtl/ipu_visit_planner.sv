// Visit planner that loads each group, computes box limits and queues the visits ahead of issue.
module ipu_visit_planner
  import ipu_pkg::*;
#(
  parameter int ROWS = 8,
  parameter int QUEUE_DEPTH = 2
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

  output logic                                 home_read,
  output logic [HOME_INDEX_BITS-1:0]           home_read_index,
  input  logic [HOME_BITS-1:0]                 home_read_data,

  output logic                                 preload_valid,
  output logic [3:0]                           preload_row,
  output logic                                 preload_present,
  output logic [HOME_BITS-1:0]                 preload_atom,

  input  logic                                 marker_issued,

  output logic                                 visit_valid,
  output logic [SLOT_BITS-1:0]                 visit_base,
  output logic [8:0]                           visit_words,
  output logic [3:0]                           visit_last_lanes,
  output logic [BOX_BITS-1:0]                  visit_box,
  output logic [5:0]                           visit_offset,
  output logic                                 visit_tie_ours,
  output logic [DIST_BITS-1:0]                 visit_limit,
  output logic                                 visit_by_keys,
  output logic                                 visit_marker,
  output logic [6:0]                           visit_group,
  output logic [3:0]                           visit_atoms,
  output logic                                 visit_last,
  input  logic                                 visit_pop
);

  localparam int ROW_BITS = 4;
  localparam int QUADS = (ROWS + 3) / 4;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_BITS = SLOT_BITS + 9 + 4 + BOX_BITS + 6 + 1 + DIST_BITS + 1 + 1 + 7 + 4 + 1;

  // The next group's home reads start four cycles after the marker was issued, so the array takes row r's preload three
  // cycles after the marker has passed that row.
  localparam int MARKER_WAIT = 2;

  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_WAIT,
    PLAN_LOAD,
    PLAN_WALK,
    PLAN_END,
    PLAN_DONE
  } plan_state_t;

  plan_state_t plan_state;

  // All pairs are compared at once, so a maximum of four costs one compare and a select.
  function automatic logic [DIST_BITS-1:0] maximum_of_four(input logic [3:0][DIST_BITS-1:0] value);
    logic [3:0]           wins;
    logic [DIST_BITS-1:0] result;

    wins = '1;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & (value[i] > value[j]);
        end else if (j > i) begin
          wins[i] = wins[i] & (value[i] >= value[j]);
        end
      end
    end
    result = '0;
    for (int i = 0; i < 4; i++) begin
      result = result | (value[i] & {DIST_BITS{wins[i]}});
    end
    return result;
  endfunction

  logic plan_move;
  logic queue_full;

  assign plan_move = ~queue_full;

  // GROUP STATE
  logic [6:0]                 group;
  logic [HOME_COUNT_BITS-1:0] atoms_left;
  logic [3:0]                 group_atoms;
  logic                       group_first;
  logic                       group_final;

  assign group_atoms = (atoms_left >= HOME_COUNT_BITS'(ROWS)) ? 4'(ROWS) : atoms_left[3:0];
  assign group_final = (atoms_left <= HOME_COUNT_BITS'(ROWS));

  // MARKER WAIT
  logic       marker_seen;
  logic [1:0] marker_age;
  logic       load_ready;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      marker_seen <= 1'b0;
      marker_age <= 2'd0;
    end else if (marker_issued) begin
      marker_seen <= 1'b1;
      marker_age <= 2'd0;
    end else begin
      if (plan_state == PLAN_WAIT && load_ready) begin
        marker_seen <= 1'b0;
      end
      if (marker_age != 2'd3) begin
        marker_age <= marker_age + 2'd1;
      end
    end
  end

  // GROUP LOAD
  logic [ROW_BITS-1:0]        load_row;
  logic [HOME_INDEX_BITS-1:0] load_index;
  logic                       load_present;
  logic                       capture_valid;
  logic [ROW_BITS-1:0]        capture_row;
  logic                       capture_present;
  logic                       p1_valid;
  logic                       p2_valid;

  assign load_present = (load_row < group_atoms);
  assign load_ready = (group_first | (marker_seen & (marker_age >= 2'(MARKER_WAIT)))) & ~p1_valid & ~p2_valid;
  assign home_read = (plan_state == PLAN_LOAD) & load_present;
  assign home_read_index = load_index;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      capture_valid <= 1'b0;
      capture_row <= '0;
      capture_present <= 1'b0;
    end else begin
      capture_valid <= (plan_state == PLAN_LOAD);
      capture_row <= load_row;
      capture_present <= load_present;
    end
  end

  // PLAN ATOMS
  logic [ROWS-1:0][HOME_BITS-1:0] plan_atom;
  logic [ROWS-1:0]                plan_present;

  for (genvar r = 0; r < ROWS; r++) begin : g_plan_row
    logic                 row_write;
    logic                 row_clk;
    logic [HOME_BITS-1:0] atom;

    assign row_write = capture_valid & (capture_row == ROW_BITS'(r));

    ipu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      atom <= home_read_data;
    end

    assign plan_atom[r] = atom;

    always_ff @(posedge clk) begin
      if (rst) begin
        plan_present[r] <= 1'b0;
      end else if (row_write) begin
        plan_present[r] <= capture_present;
      end
    end
  end

  // PRELOAD
  logic preload_clk;

  ipu_clock_gate u_preload_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (preload_clk)
  );

  always_ff @(posedge preload_clk) begin
    if (capture_present) begin
      preload_atom <= home_read_data;
    end else begin
      preload_atom <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      preload_valid <= 1'b0;
      preload_row <= '0;
      preload_present <= 1'b0;
    end else begin
      preload_valid <= capture_valid;
      preload_row <= capture_row;
      preload_present <= capture_valid & capture_present;
    end
  end

  // WALK
  logic [BOXES-1:0]    candidates;
  logic [BOXES-1:0]    remaining;
  logic [BOXES-1:0]    remaining_rest;
  logic [BOX_BITS-1:0] walk_box;
  logic                walk_last;
  logic                walk_emit;

  always_comb begin
    for (int b = 0; b < BOXES; b++) begin
      candidates[b] = box_enable[b] & (box_count[b] != '0);
    end
  end

  // The first candidate is found by halving and the last one by a pair tree, to keep both shallow.
  always_comb begin
    logic [14:0] half;
    logic [6:0]  quarter;
    logic [2:0]  eighth;
    logic        first_of_pair;

    walk_box[4] = (remaining[15:0] == '0);
    half = walk_box[4] ? remaining[30:16] : remaining[14:0];
    walk_box[3] = (half[7:0] == '0);
    quarter = walk_box[3] ? half[14:8] : half[6:0];
    walk_box[2] = (quarter[3:0] == '0);
    eighth = walk_box[2] ? quarter[6:4] : quarter[2:0];
    walk_box[1] = (eighth[1:0] == '0);
    first_of_pair = walk_box[1] ? eighth[2] : eighth[0];
    walk_box[0] = ~first_of_pair;
  end

  always_comb begin
    logic [BOXES-1:0] any;
    logic [BOXES-1:0] several;

    any = remaining;
    several = '0;
    for (int width = 1; width < BOXES; width = width * 2) begin
      for (int b = 0; b < BOXES; b = b + 2 * width) begin
        several[b] = several[b] | several[b + width] | (any[b] & any[b + width]);
        any[b] = any[b] | any[b + width];
      end
    end
    walk_last = ~several[0];
  end

  always_comb begin
    remaining_rest = remaining;
    remaining_rest[walk_box] = 1'b0;
  end

  assign walk_emit = plan_move & ((plan_state == PLAN_WALK) | (plan_state == PLAN_END));

  // PLAN SEQUENCE
  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      plan_state <= PLAN_IDLE;
      group <= '0;
      atoms_left <= '0;
      group_first <= 1'b0;
      load_row <= '0;
      load_index <= '0;
      remaining <= '0;
    end else begin
      case (plan_state)
        PLAN_IDLE: begin
          if (sweep_start) begin
            group <= '0;
            atoms_left <= home_count;
            group_first <= 1'b1;
            load_index <= '0;
            if (home_count == '0) begin
              plan_state <= PLAN_END;
            end else begin
              plan_state <= PLAN_WAIT;
            end
          end
        end

        PLAN_WAIT: begin
          load_row <= '0;
          if (load_ready) begin
            plan_state <= PLAN_LOAD;
          end
        end

        PLAN_LOAD: begin
          load_row <= load_row + 1'b1;
          if (load_present) begin
            load_index <= load_index + 1'b1;
          end
          if (load_row == ROW_BITS'(ROWS - 1)) begin
            remaining <= candidates;
            plan_state <= PLAN_WALK;
          end
        end

        PLAN_WALK: begin
          if (plan_move) begin
            remaining <= remaining_rest;
            if (walk_last) begin
              group_first <= 1'b0;
              if (group_final) begin
                plan_state <= PLAN_END;
              end else begin
                group <= group + 1'b1;
                atoms_left <= atoms_left - HOME_COUNT_BITS'(ROWS);
                plan_state <= PLAN_WAIT;
              end
            end
          end
        end

        PLAN_END: begin
          if (plan_move) begin
            plan_state <= PLAN_DONE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // STAGE 1: ITEM
  logic [BOX_BITS-1:0] p1_box;
  logic                p1_group_end;
  logic                p1_empty;
  logic                p1_end;
  logic [6:0]          p1_group;
  logic [3:0]          p1_atoms;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      p1_valid <= 1'b0;
    end else if (plan_move) begin
      p1_valid <= walk_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_move) begin
      p1_box <= walk_box;
      p1_group_end <= walk_last;
      p1_empty <= (remaining == '0);
      p1_end <= (plan_state == PLAN_END);
      p1_group <= group;
      p1_atoms <= group_atoms;
    end
  end

  // STAGE 2: BOX FIELDS
  logic [SLOT_BITS-1:0]  p2_base;
  logic [COUNT_BITS-1:0] p2_count;
  logic [KEY_BITS-1:0]   p2_first_key;
  logic [KEY_BITS-1:0]   p2_last_key;
  logic                  p2_order;
  logic [5:0]            p2_offset;
  logic [ROWS-1:0][5:0]  p2_row_offset;   // fan-out copies for the distance units
  logic                  p2_tie_ours;
  logic [BOX_BITS-1:0]   p2_box;
  logic                  p2_group_end;
  logic                  p2_empty;
  logic                  p2_end;
  logic [6:0]            p2_group;
  logic [3:0]            p2_atoms;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      p2_valid <= 1'b0;
    end else if (plan_move) begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_move) begin
      p2_base <= box_base[p1_box];
      p2_count <= box_count[p1_box];
      p2_first_key <= box_first_key[p1_box];
      p2_last_key <= box_last_key[p1_box];
      p2_order <= box_order[p1_box];
      p2_offset <= box_offset[p1_box];
      for (int r = 0; r < ROWS; r++) begin
        p2_row_offset[r] <= box_offset[p1_box];
      end
      p2_tie_ours <= (node_id < box_node[p1_box]);
      p2_box <= p1_box;
      p2_group_end <= p1_group_end;
      p2_empty <= p1_empty;
      p2_end <= p1_end;
      p2_group <= p1_group;
      p2_atoms <= p1_atoms;
    end
  end

  // STAGE 3: DISTANCE TERMS
  // The z one is added here, and the two others enter the next stage's sum as carries.
  logic [ROWS-1:0][2:0][COORD_BITS-1:0] row_part;
  logic [ROWS-1:0][2:0]                 row_one;
  logic [ROWS-1:0][1:0][COORD_BITS-1:0] p3_part;
  logic [ROWS-1:0][COORD_BITS-1:0]      p3_z;
  logic [ROWS-1:0][1:0]                 p3_one;
  logic                           p3_valid;
  logic [SLOT_BITS-1:0]           p3_base;
  logic [8:0]                     p3_words;
  logic [3:0]                     p3_last_lanes;
  logic [KEY_BITS-1:0]            p3_first_key;
  logic [KEY_BITS-1:0]            p3_last_key;
  logic                           p3_order;
  logic [5:0]                     p3_offset;
  logic                           p3_tie_ours;
  logic [BOX_BITS-1:0]            p3_box;
  logic                           p3_group_end;
  logic                           p3_empty;
  logic                           p3_end;
  logic [6:0]                     p3_group;
  logic [3:0]                     p3_atoms;
  logic [3:0]                     last_lanes;

  for (genvar r = 0; r < ROWS; r++) begin : g_distance
    ipu_box_distance u_distance (
      .atom       (plan_atom[r]),
      .offset     (p2_row_offset[r]),
      .axis_part  (row_part[r]),
      .axis_one   (row_one[r])
    );
  end

  always_comb begin
    case (p2_count[1:0])
      2'd1: last_lanes = 4'b0001;
      2'd2: last_lanes = 4'b0011;
      2'd3: last_lanes = 4'b0111;
      default: last_lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      p3_valid <= 1'b0;
    end else if (plan_move) begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_move) begin
      for (int r = 0; r < ROWS; r++) begin
        p3_part[r] <= plan_present[r] ? row_part[r][1:0] : '0;
        p3_z[r] <= plan_present[r] ? row_part[r][2] + COORD_BITS'(row_one[r][2]) : '0;
        p3_one[r] <= plan_present[r] ? row_one[r][1:0] : '0;
      end
      p3_base <= p2_base;
      p3_words <= p2_count[COUNT_BITS-1:2] + 9'(p2_count[1:0] != 2'd0);
      p3_last_lanes <= last_lanes;
      p3_first_key <= p2_first_key;
      p3_last_key <= p2_last_key;
      p3_order <= p2_order;
      p3_offset <= p2_offset;
      p3_tie_ours <= p2_tie_ours;
      p3_box <= p2_box;
      p3_group_end <= p2_group_end;
      p3_empty <= p2_empty;
      p3_end <= p2_end;
      p3_group <= p2_group;
      p3_atoms <= p2_atoms;
    end
  end

  // STAGE 4: DISTANCES
  logic [ROWS-1:0][DIST_BITS-1:0]       p4_distance;
  logic                                 p4_valid;
  logic [SLOT_BITS-1:0]                 p4_base;
  logic [8:0]                           p4_words;
  logic [3:0]                           p4_last_lanes;
  logic [KEY_BITS-1:0]                  p4_first_key;
  logic [KEY_BITS-1:0]                  p4_last_key;
  logic                                 p4_order;
  logic [5:0]                           p4_offset;
  logic                                 p4_tie_ours;
  logic [BOX_BITS-1:0]                  p4_box;
  logic                                 p4_group_end;
  logic                                 p4_empty;
  logic                                 p4_end;
  logic [6:0]                           p4_group;
  logic [3:0]                           p4_atoms;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      p4_valid <= 1'b0;
    end else if (plan_move) begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_move) begin
      for (int r = 0; r < ROWS; r++) begin
        p4_distance[r] <= DIST_BITS'(p3_part[r][0]) + DIST_BITS'(p3_part[r][1]) + DIST_BITS'(p3_z[r]) + DIST_BITS'(p3_one[r][0]) + DIST_BITS'(p3_one[r][1]);
      end
      p4_base <= p3_base;
      p4_words <= p3_words;
      p4_last_lanes <= p3_last_lanes;
      p4_first_key <= p3_first_key;
      p4_last_key <= p3_last_key;
      p4_order <= p3_order;
      p4_offset <= p3_offset;
      p4_tie_ours <= p3_tie_ours;
      p4_box <= p3_box;
      p4_group_end <= p3_group_end;
      p4_empty <= p3_empty;
      p4_end <= p3_end;
      p4_group <= p3_group;
      p4_atoms <= p3_atoms;
    end
  end

  // STAGE 5: MAXIMUM OF EACH FOUR ROWS
  logic [4*QUADS-1:0][DIST_BITS-1:0] padded_distance;
  logic [QUADS-1:0][DIST_BITS-1:0]   quad_maximum;
  logic [QUADS-1:0][DIST_BITS-1:0]   p5_maximum;
  logic                              p5_valid;
  logic [SLOT_BITS-1:0]              p5_base;
  logic [8:0]                        p5_words;
  logic [3:0]                        p5_last_lanes;
  logic [KEY_BITS-1:0]               p5_first_key;
  logic [KEY_BITS-1:0]               p5_last_key;
  logic                              p5_order;
  logic [5:0]                        p5_offset;
  logic                              p5_tie_ours;
  logic [BOX_BITS-1:0]               p5_box;
  logic                              p5_group_end;
  logic                              p5_empty;
  logic                              p5_end;
  logic [6:0]                        p5_group;
  logic [3:0]                        p5_atoms;

  always_comb begin
    padded_distance = '0;
    for (int r = 0; r < ROWS; r++) begin
      padded_distance[r] = p4_distance[r];
    end
  end

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quad_maximum[q] = maximum_of_four(padded_distance[4*q +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      p5_valid <= 1'b0;
    end else if (plan_move) begin
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_move) begin
      p5_maximum <= quad_maximum;
      p5_base <= p4_base;
      p5_words <= p4_words;
      p5_last_lanes <= p4_last_lanes;
      p5_first_key <= p4_first_key;
      p5_last_key <= p4_last_key;
      p5_order <= p4_order;
      p5_offset <= p4_offset;
      p5_tie_ours <= p4_tie_ours;
      p5_box <= p4_box;
      p5_group_end <= p4_group_end;
      p5_empty <= p4_empty;
      p5_end <= p4_end;
      p5_group <= p4_group;
      p5_atoms <= p4_atoms;
    end
  end

  // STAGE 6: LIMIT
  logic [3:0][DIST_BITS-1:0] padded_maximum;
  logic [DIST_BITS-1:0]      limit;
  logic [DIST_BITS-1:0]      p6_limit;
  logic                      p6_valid;
  logic [SLOT_BITS-1:0]      p6_base;
  logic [8:0]                p6_words;
  logic [3:0]                p6_last_lanes;
  logic                      first_within;
  logic                      last_beyond;
  logic                      p6_first_within;
  logic                      p6_last_beyond;
  logic                      p6_order;
  logic [5:0]                p6_offset;
  logic                      p6_tie_ours;
  logic [BOX_BITS-1:0]       p6_box;
  logic                      p6_group_end;
  logic                      p6_empty;
  logic                      p6_end;
  logic [6:0]                p6_group;
  logic [3:0]                p6_atoms;

  always_comb begin
    padded_maximum = '0;
    for (int q = 0; q < QUADS; q++) begin
      padded_maximum[q] = p5_maximum[q];
    end
  end

  assign limit = maximum_of_four(padded_maximum);

  // The keys are compared with each partial maximum beside the last maximum, so the decision leaves a register.
  always_comb begin
    first_within = 1'b0;
    last_beyond = 1'b1;
    for (int q = 0; q < QUADS; q++) begin
      first_within = first_within | (DIST_BITS'(p5_first_key) <= p5_maximum[q]);
      last_beyond = last_beyond & (DIST_BITS'(p5_last_key) > p5_maximum[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      p6_valid <= 1'b0;
    end else if (plan_move) begin
      p6_valid <= p5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_move) begin
      p6_limit <= limit;
      p6_base <= p5_base;
      p6_words <= p5_words;
      p6_last_lanes <= p5_last_lanes;
      p6_first_within <= first_within;
      p6_last_beyond <= last_beyond;
      p6_order <= p5_order;
      p6_offset <= p5_offset;
      p6_tie_ours <= p5_tie_ours;
      p6_box <= p5_box;
      p6_group_end <= p5_group_end;
      p6_empty <= p5_empty;
      p6_end <= p5_end;
      p6_group <= p5_group;
      p6_atoms <= p5_atoms;
    end
  end

  // VISIT DECISION
  logic                  box_item;
  logic                  take_visit;
  logic                  take_marker;
  logic                  take_end;
  logic                  push;
  logic                  group_pushed;
  logic [ENTRY_BITS-1:0] push_entry;

  assign box_item = p6_valid & ~p6_empty & ~p6_end;
  assign take_visit = box_item & (p6_order | p6_first_within);
  assign take_marker = p6_valid & ~p6_end & p6_group_end & ~take_visit & ~group_pushed;
  assign take_end = p6_valid & p6_end;
  assign push = plan_move & (take_visit | take_marker | take_end);

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      group_pushed <= 1'b0;
    end else if (plan_move && p6_valid) begin
      if (p6_group_end) begin
        group_pushed <= 1'b0;
      end else if (take_visit) begin
        group_pushed <= 1'b1;
      end
    end
  end

  always_comb begin
    if (take_visit) begin
      push_entry = {
        p6_base,
        p6_words,
        p6_last_lanes,
        p6_box,
        p6_offset,
        p6_tie_ours,
        p6_limit,
        ~p6_order & p6_last_beyond,
        ~group_pushed,
        p6_group,
        p6_atoms,
        1'b0
      };
    end else begin
      push_entry = {
        SLOT_BITS'(0),
        9'd1,
        4'b0000,
        BOX_BITS'(0),
        6'd0,
        1'b0,
        DIST_BITS'(0),
        1'b0,
        take_marker,
        p6_group,
        p6_atoms,
        take_end
      };
    end
  end

  // VISIT QUEUE
  // The next visit waits in its own head register, so the issue stage reads it without a pointer mux, and a redirect
  // only opens the head's clock gate.
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [POINTER_BITS-1:0]                queue_write_pointer;
  logic [POINTER_BITS-1:0]                queue_read_pointer;
  logic [POINTER_BITS:0]                  queue_count;
  logic                                   queue_empty;
  logic                                   queue_write;
  logic                                   queue_read;
  logic                                   pop;
  logic                                   head_valid;
  logic                                   head_load;
  logic                                   head_clk;
  logic [ENTRY_BITS-1:0]                  head_entry;
  logic [ENTRY_BITS-1:0]                  head_next;

  assign queue_empty = (queue_count == '0);
  assign queue_full = (queue_count == (POINTER_BITS+1)'(QUEUE_DEPTH));
  assign pop = visit_pop & head_valid;
  assign head_load = (pop | ~head_valid) & (~queue_empty | push);
  assign queue_read = head_load & ~queue_empty;
  assign queue_write = push & ~(head_load & queue_empty);
  assign head_next = queue_empty ? push_entry : queue_entry[queue_read_pointer];
  assign visit_valid = head_valid;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue_entry
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    assign entry_write = queue_write & (queue_write_pointer == POINTER_BITS'(e));

    ipu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign queue_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (queue_write) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (queue_read) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      if (queue_write && !queue_read) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_read && !queue_write) begin
        queue_count <= queue_count - 1'b1;
      end
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  ipu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_next;
  end

  assign {
    visit_base,
    visit_words,
    visit_last_lanes,
    visit_box,
    visit_offset,
    visit_tie_ours,
    visit_limit,
    visit_by_keys,
    visit_marker,
    visit_group,
    visit_atoms,
    visit_last
  } = head_entry;

endmodule
