// Array row with four cells, its stream registers and its current and preloaded home atoms.
module ipu_row
  import ipu_pkg::*;
#(
  parameter bit LOOKAHEAD = 1'b1
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [CUTOFF_BITS-1:0]           cutoff,
  input  logic [CUTOFF_BITS:0]             sum_limit,

  input  logic                             in_valid,
  input  logic [3:0]                       in_lane_valid,
  input  logic [3:0][RECORD_BITS-1:0]      in_atom,
  input  logic [BOX_BITS-1:0]              in_box,
  input  logic [5:0]                       in_offset,
  input  logic                             in_tie_ours,
  input  logic                             in_group_marker,
  input  logic [6:0]                       in_group,
  input  logic                             in_last,

  input  logic                             marker_ahead,       // the marker word enters this row next cycle
  input  logic                             preload_write,
  input  logic                             preload_present,
  input  logic [HOME_BITS-1:0]             preload_atom,

  output logic                             out_valid,
  output logic [3:0]                       out_lane_valid,
  output logic [3:0][RECORD_BITS-1:0]      out_atom,
  output logic [BOX_BITS-1:0]              out_box,
  output logic [5:0]                       out_offset,
  output logic                             out_tie_ours,
  output logic                             out_group_marker,
  output logic [6:0]                       out_group,
  output logic                             out_last,

  output logic [3:0]                       hit
);

  localparam int AXES = 3;
  localparam int LANES = 4;

  logic                          preload_clk;
  logic                          home_clk;
  logic                          stage_clk;
  logic                          swap;
  logic [HOME_BITS-1:0]          preload_atom_q;
  logic                          preload_present_q;
  logic [HOME_BITS-1:0]          home_atom_q;
  logic                          home_present_q;
  logic [HOME_BITS-1:0]          home_atom;
  logic                          home_present;
  logic [AXES-1:0][COORD_BITS:0] shifted;
  logic [AXES-1:0][COORD_BITS-1:0] axis_distance;
  logic [DIST_BITS-1:0]          distance;
  logic [DIST_BITS-1:0]          distance_q;
  logic                          present_q;

  // PRELOADED HOME ATOM
  ipu_clock_gate u_preload_gate (
    .clk         (clk),
    .enable      (preload_write),
    .test_enable (scan_en),
    .gated_clk   (preload_clk)
  );

  always_ff @(posedge preload_clk) begin
    preload_atom_q <= preload_atom;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      preload_present_q <= 1'b0;
    end else if (preload_write) begin
      preload_present_q <= preload_present;
    end
  end

  // CURRENT HOME ATOM
  // A row that sees the marker one row ahead swaps as the marker word enters it. The first row
  // has no such view, so it tests the marker word against the preloaded atom while the swap
  // is registered. Either way the home atom changes exactly between two words.
  if (LOOKAHEAD) begin : g_lookahead
    assign swap = marker_ahead;
    assign home_atom = home_atom_q;
    assign home_present = home_present_q;
  end else begin : g_first
    logic unused_marker_ahead;

    assign unused_marker_ahead = marker_ahead;
    assign swap = in_valid && in_group_marker;
    assign home_atom = swap ? preload_atom_q : home_atom_q;
    assign home_present = swap ? preload_present_q : home_present_q;
  end

  ipu_clock_gate u_home_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (home_clk)
  );

  always_ff @(posedge home_clk) begin
    home_atom_q <= preload_atom_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      home_present_q <= 1'b0;
    end else if (swap) begin
      home_present_q <= preload_present_q;
    end
  end

  // DISTANCE FROM THE HOME ATOM TO THE SOURCE BOX
  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      shifted[axis] = {home_atom[axis*COORD_BITS+COORD_BITS-1], home_atom[axis*COORD_BITS +: COORD_BITS]} - {in_offset[2*axis+1], in_offset[2*axis +: 2], 11'd0};
      if (shifted[axis][COORD_BITS]) begin
        axis_distance[axis] = COORD_BITS'(-shifted[axis]);
      end else if (shifted[axis][COORD_BITS-1:11] != '0) begin
        axis_distance[axis] = COORD_BITS'(shifted[axis] - 14'd2047);
      end else begin
        axis_distance[axis] = '0;
      end
    end
  end

  assign distance = {2'b00, axis_distance[0]} + {2'b00, axis_distance[1]} + {2'b00, axis_distance[2]};

  // STREAM AND STAGE 1 REGISTERS
  ipu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_atom <= in_atom;
    out_box <= in_box;
    out_offset <= in_offset;
    out_tie_ours <= in_tie_ours;
    out_group_marker <= in_group_marker;
    out_group <= in_group;
    out_last <= in_last;
    distance_q <= distance;
    present_q <= home_present;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_lane_valid <= '0;
    end else begin
      out_valid <= in_valid;
      out_lane_valid <= in_valid ? in_lane_valid : 4'b0000;
    end
  end

  // CELLS
  // Stage 2 takes the key, tie and lane flags from this row's outgoing stream registers, which
  // hold the same word as the stage-1 registers and do not depend on the home atom.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ipu_cell u_cell (
      .clk         (clk),
      .stage_clk   (stage_clk),
      .rst         (rst),
      .home_atom   (home_atom),
      .stream_atom (in_atom[lane][HOME_BITS-1:0]),
      .cutoff      (cutoff),
      .sum_limit   (sum_limit),
      .lane_valid  (out_lane_valid[lane]),
      .key         (out_atom[lane][KEY_LSB +: KEY_BITS]),
      .tie_ours    (out_tie_ours),
      .distance    (distance_q),
      .present     (present_q),
      .hit         (hit[lane])
    );
  end

endmodule
