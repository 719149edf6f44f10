module carry_select_add_tb;

  parameter int WIDTH = 15;
  parameter int LOW_BITS = 5;
  parameter int MIDDLE_BITS = 5;

  localparam int HIGH_LSB = LOW_BITS + MIDDLE_BITS;
  localparam int HIGH_BITS = WIDTH - HIGH_LSB;
  localparam logic [WIDTH-1:0] ONES = '1;
  localparam int REPORT_LIMIT = 5;

  logic [WIDTH-1:0] left;
  logic [WIDTH-1:0] right;
  logic [WIDTH-1:0] sum;
  logic             carry_out;

  longint directed = 0;
  longint exhaustive = 0;
  longint random = 0;
  longint mismatches = 0;
  longint random_count = 100000;
  longint unsigned state = 64'd1;

  ipu_carry_select_add #(
    .WIDTH       (WIDTH),
    .LOW_BITS    (LOW_BITS),
    .MIDDLE_BITS (MIDDLE_BITS)
  ) dut (
    .left      (left),
    .right     (right),
    .sum       (sum),
    .carry_out (carry_out)
  );

  function automatic logic [63:0] next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  task automatic check(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, ref longint group);
    logic [WIDTH:0] expected;

    left = a;
    right = b;
    #1;
    expected = {1'b0, a} + {1'b0, b};
    group++;
    if ({carry_out, sum} !== expected) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("MISMATCH ipu_carry_select_add %0d/%0d/%0d: left %0d right %0d gives sum %0d carry %b, expected sum %0d carry %b",
                 WIDTH, LOW_BITS, MIDDLE_BITS, a, b, sum, carry_out, expected[WIDTH-1:0], expected[WIDTH]);
    end
  endtask

  initial begin
    void'($value$plusargs("random=%d", random_count));
    void'($value$plusargs("seed=%d", state));
    if (state == 0)
      state = 64'd1;

    // DIRECTED
    check('0, '0, directed);
    check(ONES, ONES, directed);
    check(ONES, '0, directed);
    check('0, ONES, directed);
    check(ONES, 1, directed);
    check(1, ONES, directed);
    for (int i = 0; i < WIDTH; i++) begin
      logic [WIDTH-1:0] bit_value;

      bit_value = '0;
      bit_value[i] = 1'b1;
      check(bit_value, '0, directed);
      check('0, bit_value, directed);
      check(bit_value, bit_value, directed);
      check(ONES, bit_value, directed);
      check(bit_value, ONES, directed);
    end

    // SEGMENT BOUNDARIES
    // A run of ones up to each boundary plus a one below it carries into the segment above, and on through
    // every segment when the upper bits of the other operand are ones.
    for (int k = 0; k < 3; k++) begin
      int boundary;
      logic [WIDTH-1:0] below;

      boundary = (k == 0) ? LOW_BITS : (k == 1) ? HIGH_LSB : WIDTH;
      below = ONES >> (WIDTH - boundary);
      for (int i = 0; i < boundary; i++) begin
        check(below, WIDTH'(1) << i, directed);
        check(WIDTH'(1) << i, below, directed);
        check(below, ~below | (WIDTH'(1) << i), directed);
      end
      check(below, below, directed);
    end

    // LOW AND MIDDLE SEGMENTS EXHAUSTIVE
    for (longint a = 0; a < (longint'(1) << HIGH_LSB); a++)
      for (longint b = 0; b < (longint'(1) << HIGH_LSB); b++)
        check(WIDTH'(a), WIDTH'(b), exhaustive);

    // HIGH SEGMENT EXHAUSTIVE FOR BOTH CARRIES
    for (int carry_in = 0; carry_in < 2; carry_in++)
      for (longint a = 0; a < (longint'(1) << HIGH_BITS); a++)
        for (longint b = 0; b < (longint'(1) << HIGH_BITS); b++)
          check(WIDTH'((a << HIGH_LSB) | ((longint'(1) << HIGH_LSB) - 1)), WIDTH'((b << HIGH_LSB) | carry_in),
                exhaustive);

    // RANDOM
    for (longint n = 0; n < random_count; n++) begin
      logic [63:0] value;

      value = next_random();
      check(value[WIDTH-1:0], value[32 +: WIDTH], random);
    end

    $display("ADDERS ipu_carry_select_add %0d/%0d/%0d directed %0d exhaustive %0d random %0d mismatches %0d",
             WIDTH, LOW_BITS, MIDDLE_BITS, directed, exhaustive, random, mismatches);
    $finish;
  end

endmodule

module distance_add_tb;

  import ipu_pkg::*;

  localparam logic [COORD_BITS-1:0] LARGEST = '1;
  localparam int HALF = 1 << (COORD_BITS - 1);
  localparam int LOW_BITS = 5;
  localparam int REPORT_LIMIT = 5;

  logic [2:0][COORD_BITS-1:0] axis_part;
  logic [2:0]                 axis_one;
  logic [DIST_BITS-1:0]       distance;

  longint directed = 0;
  longint exhaustive = 0;
  longint random = 0;
  longint mismatches = 0;
  longint random_count = 200000;
  longint unsigned state = 64'd1;

  int high_parts[6];
  int low_parts[4];

  ipu_distance_add dut (
    .axis_part (axis_part),
    .axis_one  (axis_one),
    .distance  (distance)
  );

  function automatic logic [63:0] next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  task automatic check(input int part0, input int part1, input int part2, input logic [2:0] one, ref longint group);
    int expected;

    axis_part[0] = COORD_BITS'(part0);
    axis_part[1] = COORD_BITS'(part1);
    axis_part[2] = COORD_BITS'(part2);
    axis_one = one;
    #1;
    expected = axis_part[0] + axis_part[1] + axis_part[2] + one[0] + one[1] + one[2];
    group++;
    if (distance !== DIST_BITS'(expected)) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("MISMATCH ipu_distance_add: parts %0d %0d %0d ones %b gives %0d, expected %0d",
                 axis_part[0], axis_part[1], axis_part[2], one, distance, expected);
    end
  endtask

  task automatic check_ones(input int part0, input int part1, input int part2);
    for (int one = 0; one < 8; one++)
      check(part0, part1, part2, 3'(one), directed);
  endtask

  initial begin
    void'($value$plusargs("random=%d", random_count));
    void'($value$plusargs("seed=%d", state));
    if (state == 0)
      state = 64'd1;
    high_parts = '{HALF, HALF + 1, HALF + HALF / 2 - 1, HALF + HALF / 2, LARGEST - 1, LARGEST};
    low_parts = '{0, 1, HALF / 2, HALF - 1};

    // DIRECTED
    check_ones(0, 0, 0);
    check_ones(LARGEST, LARGEST, LARGEST);
    for (int i = 0; i < COORD_BITS; i++) begin
      check_ones(1 << i, 0, 0);
      check_ones(0, 1 << i, 0);
      check_ones(0, 0, 1 << i);
      check_ones(1 << i, 1 << i, 0);
      check_ones(1 << i, 0, 1 << i);
      check_ones(0, 1 << i, 1 << i);
      check_ones(1 << i, 1 << i, 1 << i);
      check_ones(LARGEST, LARGEST, 1 << i);
    end

    // PARTS AT AND ABOVE THE TOP BIT
    // Only two or three such parts together set the top bit of the first carry row.
    foreach (high_parts[i])
      foreach (high_parts[j])
        foreach (low_parts[k]) begin
          check_ones(high_parts[i], high_parts[j], low_parts[k]);
          check_ones(high_parts[i], low_parts[k], high_parts[j]);
          check_ones(low_parts[k], high_parts[i], high_parts[j]);
        end
    foreach (high_parts[i])
      foreach (high_parts[j])
        foreach (high_parts[k])
          check_ones(high_parts[i], high_parts[j], high_parts[k]);

    // LOW SEGMENT EXHAUSTIVE
    for (int a = 0; a < (1 << LOW_BITS); a++)
      for (int b = 0; b < (1 << LOW_BITS); b++)
        for (int c = 0; c < (1 << LOW_BITS); c++)
          for (int one = 0; one < 8; one++)
            check(a, b, c, 3'(one), exhaustive);

    // RANDOM
    for (longint n = 0; n < random_count; n++) begin
      logic [63:0] value;

      value = next_random();
      check(value[0 +: COORD_BITS], value[16 +: COORD_BITS], value[32 +: COORD_BITS], value[48 +: 3], random);
    end

    $display("ADDERS ipu_distance_add directed %0d exhaustive %0d random %0d mismatches %0d",
             directed, exhaustive, random, mismatches);
    $finish;
  end

endmodule
