// Manhattan distance from a home atom to a source box, left as axis terms for the next stage to add.
module ipu_box_distance
  import ipu_pkg::*;
(
  input  logic [HOME_BITS-1:0]  atom,
  input  logic [5:0]            offset,     // z, y, x in bits 5:4, 3:2, 1:0
  output logic [2:0][COORD_BITS-1:0] axis_part,
  output logic [2:0]                 axis_one
);

  // PER AXIS
  // Each axis distance is split into a carry-free part and a one, and the distance is the sum of all six.
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [COORD_BITS-1:0] coordinate;
      logic [1:0]            box_offset;
      logic [2:0]            high;
      logic [COORD_BITS:0]   shifted;
      logic                  below;
      logic                  above;

      coordinate = atom[a*COORD_BITS +: COORD_BITS];
      box_offset = offset[a*2 +: 2];

      // The box spans 2048*offset to 2048*offset + 2047, and only the bits above 2047 see the offset.
      high = {coordinate[COORD_BITS-1], coordinate[COORD_BITS-1:11]} - {box_offset[1], box_offset};
      shifted = {high, coordinate[10:0]};
      below = shifted[COORD_BITS];
      above = ~shifted[COORD_BITS] & (shifted[COORD_BITS-1:11] != 2'd0);

      // Below the box the distance is ~shifted + 1, above it (shifted - 2048) + 1.
      if (below) begin
        axis_part[a] = ~shifted[COORD_BITS-1:0];
      end else if (above) begin
        axis_part[a] = {shifted[COORD_BITS-1:11] - 2'd1, shifted[10:0]};
      end else begin
        axis_part[a] = '0;
      end
      axis_one[a] = below | above;
    end
  end


endmodule
