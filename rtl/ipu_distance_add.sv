// Sum of the three axis terms of a box distance, compressed to two rows before one carry-select add.
module ipu_distance_add
  import ipu_pkg::*;
(
  input  logic [2:0][COORD_BITS-1:0] axis_part,
  input  logic [2:0]                 axis_one,
  output logic [DIST_BITS-1:0]       distance
);

  logic [COORD_BITS-1:0]  first_sum;
  logic [COORD_BITS-1:0]  first_carry;
  logic [DIST_BITS-1:0]   first_sum_wide;
  logic [DIST_BITS-1:0]   second_in;
  logic [DIST_BITS-1:0]   last_one;
  logic [DIST_BITS-1:0]   second_sum;
  logic [DIST_BITS-2:0]   second_carry;
  logic [DIST_BITS-1:0]   left;
  logic [DIST_BITS-1:0]   right;
  logic                   unused_carry;

  // CARRY-SAVE ROWS
  // The three ones fill the free low bits of the two shifted carry rows and the second row's third input.
  assign first_sum = axis_part[0] ^ axis_part[1] ^ axis_part[2];
  assign first_carry = (axis_part[0] & axis_part[1]) | (axis_part[0] & axis_part[2]) | (axis_part[1] & axis_part[2]);
  assign first_sum_wide = {2'b00, first_sum};
  assign second_in = {1'b0, first_carry, axis_one[0]};
  assign last_one = DIST_BITS'(axis_one[2]);
  assign second_sum = first_sum_wide ^ second_in ^ last_one;
  assign second_carry = (first_sum_wide[DIST_BITS-2:0] & second_in[DIST_BITS-2:0]) | (first_sum_wide[DIST_BITS-2:0] & last_one[DIST_BITS-2:0]) | (second_in[DIST_BITS-2:0] & last_one[DIST_BITS-2:0]);
  assign left = second_sum;
  assign right = {second_carry, axis_one[1]};

  // FINAL ADD
  ipu_carry_select_add #(
    .WIDTH       (DIST_BITS),
    .LOW_BITS    (5),
    .MIDDLE_BITS (5)
  ) u_add (
    .left      (left),
    .right     (right),
    .sum       (distance),
    .carry_out (unused_carry)
  );

endmodule
