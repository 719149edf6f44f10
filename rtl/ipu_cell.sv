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
  input  logic [CUTOFF_BITS+1:0] sum_complement,     // 2^14 - 1 - sum limit
  input  logic                   lane_valid,
  input  logic [KEY_BITS-1:0]    key,
  input  logic                   tie_ours,
  input  logic [DIST_BITS-1:0]   distance,
  input  logic                   present,
  output logic                   hit
);

  localparam int AXES = 3;
  localparam int SUM_BITS = CUTOFF_BITS + 2;

  // Carry out of a + b + carry_in, from a tree of generate and propagate pairs.
  function automatic logic carry_out(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b, input logic carry_in);
    logic [15:0] generate_term;
    logic [15:0] propagate_term;

    generate_term = {1'b0, a & b, carry_in};
    propagate_term = {1'b1, a | b, 1'b0};
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        generate_term[k] = generate_term[2*k+1] | (propagate_term[2*k+1] & generate_term[2*k]);
        propagate_term[k] = propagate_term[2*k+1] & propagate_term[2*k];
      end
    end
    return generate_term[0];
  endfunction

  logic [AXES-1:0][COORD_BITS-1:0] home_biased;
  logic [AXES-1:0][COORD_BITS-1:0] stream_inverted;
  logic [AXES-1:0][COORD_BITS-1:0] difference;
  logic [AXES-1:0]                 home_greater;
  logic [AXES-1:0][COORD_BITS-1:0] part;
  logic [AXES-1:0][COORD_BITS-1:0] part_q;
  logic [AXES-1:0]                 one_q;
  logic [AXES-1:0]                 axis_in_range;
  logic [CUTOFF_BITS-1:0]          first_sum;
  logic [CUTOFF_BITS-1:0]          first_carry;
  logic [SUM_BITS-1:0]             first_sum_wide;
  logic [SUM_BITS-1:0]             second_in;
  logic [SUM_BITS-1:0]             second_sum;
  logic [SUM_BITS-2:0]             second_carry;
  logic                            sum_in_range;
  logic                            in_range;
  logic                            ours;
  (* keep *) logic                 test_hit;

  // STAGE 1
  // With both coordinates biased to unsigned, home + ~stream is the difference less one, and its carry
  // says that the home coordinate is the greater. The magnitude is then that sum plus one, or its
  // complement, so it is kept as a part and a one that stage 2 adds.
  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      home_biased[axis] = home_atom[axis*COORD_BITS +: COORD_BITS] ^ {1'b1, {(COORD_BITS-1){1'b0}}};
      stream_inverted[axis] = ~(stream_atom[axis*COORD_BITS +: COORD_BITS] ^ {1'b1, {(COORD_BITS-1){1'b0}}});
    end
  end

  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
    ipu_carry_select_add #(
      .WIDTH       (COORD_BITS),
      .LOW_BITS    (5),
      .MIDDLE_BITS (4)
    ) u_difference (
      .left      (home_biased[axis]),
      .right     (stream_inverted[axis]),
      .sum       (difference[axis]),
      .carry_out (home_greater[axis])
    );

    assign part[axis] = difference[axis] ^ {COORD_BITS{~home_greater[axis]}};
  end

  always_ff @(posedge stage_clk) begin
    part_q <= part;
    one_q <= home_greater;
  end

  // STAGE 2
  // Bit 12 of a part only matters to the axis test, because an axis that sets it fails. The sum is
  // tested by adding the complement of its limit, so that one carry decides.
  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      axis_in_range[axis] = ~part_q[axis][CUTOFF_BITS] & ((part_q[axis][CUTOFF_BITS-1:0] < cutoff) | (~one_q[axis] & (part_q[axis][CUTOFF_BITS-1:0] == cutoff)));
    end
  end

  assign first_sum = part_q[0][CUTOFF_BITS-1:0] ^ part_q[1][CUTOFF_BITS-1:0] ^ part_q[2][CUTOFF_BITS-1:0];
  assign first_carry = (part_q[0][CUTOFF_BITS-1:0] & part_q[1][CUTOFF_BITS-1:0]) | (part_q[0][CUTOFF_BITS-1:0] & part_q[2][CUTOFF_BITS-1:0]) | (part_q[1][CUTOFF_BITS-1:0] & part_q[2][CUTOFF_BITS-1:0]);
  assign first_sum_wide = {2'b00, first_sum};
  assign second_in = {1'b0, first_carry, one_q[0]};
  assign second_sum = first_sum_wide ^ second_in ^ sum_complement;
  assign second_carry = (first_sum_wide[SUM_BITS-2:0] & second_in[SUM_BITS-2:0]) | (first_sum_wide[SUM_BITS-2:0] & sum_complement[SUM_BITS-2:0]) | (second_in[SUM_BITS-2:0] & sum_complement[SUM_BITS-2:0]);
  assign sum_in_range = ~carry_out(second_sum, {second_carry, one_q[1]}, one_q[2]);

  assign in_range = (&axis_in_range) && sum_in_range;
  assign ours = {distance, tie_ours} > {1'b0, key, 1'b0};

  // The reset reaches the cells late through its buffer tree, so the test result is kept as a net
  // and the reset only gates it at the register.
  assign test_hit = lane_valid && present && ours && in_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= 1'b0;
    end else begin
      hit <= test_hit;
    end
  end

endmodule
