// Comparator array of ROWS rows that streams four shell atoms east past the stationary home atoms.
module ipu_array
  import ipu_pkg::*;
#(
  parameter int ROWS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [CUTOFF_BITS-1:0]      cutoff,

  input  logic                        stream_valid,
  input  logic [3:0]                  stream_lane_valid,
  input  logic [3:0][RECORD_BITS-1:0] stream_atom,
  input  logic [BOX_BITS-1:0]         stream_box,
  input  logic [5:0]                  stream_offset,
  input  logic                        stream_tie_ours,
  input  logic                        stream_group_marker,
  input  logic [6:0]                  stream_group,
  input  logic                        stream_last,

  input  logic                        preload_valid,
  input  logic [3:0]                  preload_row,
  input  logic                        preload_present,
  input  logic [HOME_BITS-1:0]        preload_atom,

  output logic                        array_valid,
  output logic                        array_last,
  output logic [3:0][ROWS-1:0]        array_hits,
  output logic [3:0][INDEX_BITS-1:0]  array_index,
  output logic [BOX_BITS-1:0]         array_box,
  output logic [HOME_INDEX_BITS-1:0]  array_base   // home index of row 0
);

  localparam int LANES = 4;

  logic [ROWS-1:0][CUTOFF_BITS-1:0]    cutoff_q;
  logic [ROWS-1:0][CUTOFF_BITS:0]      sum_limit_q;
  logic [ROWS:0]                       valid;
  logic [ROWS:0][3:0][RECORD_BITS-1:0] atom;
  logic [ROWS:0][BOX_BITS-1:0]         box;
  logic [ROWS:0][6:0]                  group;
  logic [ROWS:0]                       last;

  // The last row drives these east outputs for nothing, and synthesis removes their registers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROWS:0][3:0]                  lane_valid;
  logic [ROWS:0][5:0]                  offset;
  logic [ROWS:0]                       tie_ours;
  logic [ROWS:0]                       group_marker;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROWS-1:0]                     marker_ahead;
  logic [ROWS-1:0][3:0]                row_hit;
  logic                                output_clk;

  // CUTOFF LIMITS
  // Each row keeps its own copy, passed east from row to row, so that no register drives the
  // compares of the whole array. CUTOFF only changes while idle, and a sweep starts far more
  // than ROWS cycles after the last configuration write.
  localparam int SETTLE_BITS = $clog2(ROWS);

  logic                   cutoff_changed;
  logic [SETTLE_BITS-1:0] settle_count;
  logic                   limit_clk;

  assign cutoff_changed = (cutoff != cutoff_q[0]);

  // The copies are clocked only while a new cutoff walks east, since they hold equal values
  // once it has reached the last row.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (cutoff_changed) begin
      settle_count <= SETTLE_BITS'(ROWS - 1);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  ipu_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (rst | cutoff_changed | (settle_count != '0)),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (rst) begin
      cutoff_q <= '0;
      sum_limit_q <= '0;
    end else begin
      cutoff_q[0] <= cutoff;
      sum_limit_q[0] <= {1'b0, cutoff} + (({1'b0, cutoff} + 13'd1) >> 1) + (({1'b0, cutoff} + 13'd3) >> 2);
      for (int row = 1; row < ROWS; row++) begin
        cutoff_q[row] <= cutoff_q[row-1];
        sum_limit_q[row] <= sum_limit_q[row-1];
      end
    end
  end

  // ROWS
  assign valid[0] = stream_valid;
  assign lane_valid[0] = stream_lane_valid;
  assign atom[0] = stream_atom;
  assign box[0] = stream_box;
  assign offset[0] = stream_offset;
  assign tie_ours[0] = stream_tie_ours;
  assign group_marker[0] = stream_group_marker;
  assign group[0] = stream_group;
  assign last[0] = stream_last;

  // Row r sees the marker word at the input of row r-1 one cycle before it arrives.
  assign marker_ahead[0] = 1'b0;

  for (genvar row = 1; row < ROWS; row++) begin : g_ahead
    assign marker_ahead[row] = valid[row-1] && group_marker[row-1];
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    ipu_row #(
      .LOOKAHEAD (row != 0)
    ) u_row (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .cutoff           (cutoff_q[row]),
      .sum_limit        (sum_limit_q[row]),
      .in_valid         (valid[row]),
      .in_lane_valid    (lane_valid[row]),
      .in_atom          (atom[row]),
      .in_box           (box[row]),
      .in_offset        (offset[row]),
      .in_tie_ours      (tie_ours[row]),
      .in_group_marker  (group_marker[row]),
      .in_group         (group[row]),
      .in_last          (last[row]),
      .marker_ahead     (marker_ahead[row]),
      .preload_write    (preload_valid && (preload_row == 4'(row))),
      .preload_present  (preload_present),
      .preload_atom     (preload_atom),
      .out_valid        (valid[row+1]),
      .out_lane_valid   (lane_valid[row+1]),
      .out_atom         (atom[row+1]),
      .out_box          (box[row+1]),
      .out_offset       (offset[row+1]),
      .out_tie_ours     (tie_ours[row+1]),
      .out_group_marker (group_marker[row+1]),
      .out_group        (group[row+1]),
      .out_last         (last[row+1]),
      .hit              (row_hit[row])
    );
  end

  // HIT ALIGNMENT
  // Row r settles its hit bit ROWS-1-r cycles before the last row, so each bit is delayed
  // by that many cycles to meet its word at the east end.
  for (genvar row = 0; row < ROWS; row++) begin : g_align
    localparam int DELAY = ROWS - 1 - row;
    if (DELAY == 0) begin : g_direct
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign array_hits[lane][row] = row_hit[row][lane];
      end
    end else begin : g_delay
      logic [DELAY-1:0][3:0] stage;
      logic                  stage_clk;

      // Hits are rare, and a line of zeros shifting in zeros holds its value, so the line is
      // clocked only while it holds or takes a hit, and in reset.
      ipu_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (rst || (row_hit[row] != '0) || (stage != '0)),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        if (rst) begin
          stage <= '0;
        end else begin
          stage[0] <= row_hit[row];
          for (int step = 1; step < DELAY; step++) begin
            stage[step] <= stage[step-1];
          end
        end
      end

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign array_hits[lane][row] = stage[DELAY-1][lane];
      end
    end
  end

  // EAST OUTPUT
  ipu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid[ROWS]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    array_last <= last[ROWS];
    array_box <= box[ROWS];
    array_base <= HOME_INDEX_BITS'(group[ROWS] * ROWS);
    for (int lane = 0; lane < LANES; lane++) begin
      array_index[lane] <= atom[ROWS][lane][INDEX_LSB +: INDEX_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      array_valid <= 1'b0;
    end else begin
      array_valid <= valid[ROWS];
    end
  end

endmodule
