// Manhattan distance from a home atom to a source box of the given offsets.
module ipu_box_distance
  import ipu_pkg::*;
(
  input  logic [HOME_BITS-1:0] atom,
  input  logic [5:0]           offset,     // z, y, x in bits 5:4, 3:2, 1:0
  output logic [DIST_BITS-1:0] distance
);

  // PER AXIS
  logic [2:0][COORD_BITS-1:0] axis_distance;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [COORD_BITS-1:0] coordinate;
      logic [1:0]            box_offset;
      logic [COORD_BITS:0]   shifted;

      coordinate = atom[a*COORD_BITS +: COORD_BITS];
      box_offset = offset[a*2 +: 2];

      // The box spans 2048*offset to 2048*offset + 2047, so shift the coordinate to the box's own frame.
      shifted = {coordinate[COORD_BITS-1], coordinate} - {box_offset[1], box_offset, 11'd0};

      if (shifted[COORD_BITS]) begin
        axis_distance[a] = COORD_BITS'(-shifted);
      end else if (shifted[COORD_BITS-1:11] != '0) begin
        axis_distance[a] = COORD_BITS'(shifted - 14'd2047);
      end else begin
        axis_distance[a] = '0;
      end
    end
  end

  // SUM
  assign distance = DIST_BITS'(axis_distance[0]) + DIST_BITS'(axis_distance[1]) + DIST_BITS'(axis_distance[2]);

endmodule
