// Comparator cell that tests one streamed atom against the row's home atom.
module ipu_cell
  import ipu_pkg::*;
(
  input  logic                   clk,
  input  logic                   stage_clk,          // gated on a valid word
  input  logic                   rst,
  input  logic [HOME_BITS-1:0]   home_atom,
  input  logic [HOME_BITS-1:0]   stream_atom,
  input  logic [CUTOFF_BITS-1:0] cutoff,
  input  logic [CUTOFF_BITS:0]   sum_limit,
  input  logic                   lane_valid,
  input  logic [KEY_BITS-1:0]    key,
  input  logic                   tie_ours,
  input  logic [DIST_BITS-1:0]   distance,
  input  logic                   present,
  output logic                   hit
);

  localparam int AXES = 3;

  logic [AXES-1:0][COORD_BITS:0]   forward;
  logic [AXES-1:0][COORD_BITS:0]   backward;
  logic [AXES-1:0][COORD_BITS-1:0] magnitude;
  logic [AXES-1:0][COORD_BITS-1:0] magnitude_q;
  logic [AXES-1:0]                 axis_in_range;
  logic [CUTOFF_BITS+1:0]          sum;
  logic                            in_range;
  logic                            ours;

  // STAGE 1
  // Both differences are formed so that the absolute value is a select, not a negation.
  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      forward[axis] = {home_atom[axis*COORD_BITS+COORD_BITS-1], home_atom[axis*COORD_BITS +: COORD_BITS]} - {stream_atom[axis*COORD_BITS+COORD_BITS-1], stream_atom[axis*COORD_BITS +: COORD_BITS]};
      backward[axis] = {stream_atom[axis*COORD_BITS+COORD_BITS-1], stream_atom[axis*COORD_BITS +: COORD_BITS]} - {home_atom[axis*COORD_BITS+COORD_BITS-1], home_atom[axis*COORD_BITS +: COORD_BITS]};
      magnitude[axis] = forward[axis][COORD_BITS] ? backward[axis][COORD_BITS-1:0] : forward[axis][COORD_BITS-1:0];
    end
  end

  always_ff @(posedge stage_clk) begin
    magnitude_q <= magnitude;
  end

  // STAGE 2
  // The sum drops bit 12 of each magnitude, which is only set when that axis already fails.
  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      axis_in_range[axis] = magnitude_q[axis] <= {1'b0, cutoff};
    end
  end

  assign sum = {2'b00, magnitude_q[0][CUTOFF_BITS-1:0]} + {2'b00, magnitude_q[1][CUTOFF_BITS-1:0]} + {2'b00, magnitude_q[2][CUTOFF_BITS-1:0]};
  assign in_range = (&axis_in_range) && (sum <= {1'b0, sum_limit});
  assign ours = {distance, tie_ours} > {1'b0, key, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= 1'b0;
    end else begin
      hit <= lane_valid && present && ours && in_range;
    end
  end

endmodule
