// Adder of three ripple segments, the upper two formed for both carries and selected by the carry below.
module ipu_carry_select_add #(
  parameter int WIDTH = 15,
  parameter int LOW_BITS = 5,
  parameter int MIDDLE_BITS = 5
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // The ripples are written out as gates because synthesis sizes a carry network by its own
  // estimate of the layout, which leaves these paths short of the placed clock.
  localparam int HIGH_BITS = WIDTH - LOW_BITS - MIDDLE_BITS;
  localparam int MIDDLE_LSB = LOW_BITS;
  localparam int HIGH_LSB = LOW_BITS + MIDDLE_BITS;

  logic [LOW_BITS-1:0]    low_sum;
  logic                   low_carry;
  logic [1:0][MIDDLE_BITS-1:0] middle_sum;
  logic [1:0]             middle_carry;
  logic [1:0][HIGH_BITS-1:0] high_sum;
  logic [1:0]             high_carry;
  logic                   middle_selected_carry;

  // LOW SEGMENT
  always_comb begin
    logic carry;

    carry = 1'b0;
    for (int i = 0; i < LOW_BITS; i++) begin
      low_sum[i] = left[i] ^ right[i] ^ carry;
      carry = (left[i] & right[i]) | (left[i] & carry) | (right[i] & carry);
    end
    low_carry = carry;
  end

  // UPPER SEGMENTS FOR BOTH CARRIES
  always_comb begin
    for (int carry_in = 0; carry_in < 2; carry_in++) begin
      logic carry;

      carry = carry_in[0];
      for (int i = 0; i < MIDDLE_BITS; i++) begin
        middle_sum[carry_in][i] = left[MIDDLE_LSB+i] ^ right[MIDDLE_LSB+i] ^ carry;
        carry = (left[MIDDLE_LSB+i] & right[MIDDLE_LSB+i]) | (left[MIDDLE_LSB+i] & carry) | (right[MIDDLE_LSB+i] & carry);
      end
      middle_carry[carry_in] = carry;

      carry = carry_in[0];
      for (int i = 0; i < HIGH_BITS; i++) begin
        high_sum[carry_in][i] = left[HIGH_LSB+i] ^ right[HIGH_LSB+i] ^ carry;
        carry = (left[HIGH_LSB+i] & right[HIGH_LSB+i]) | (left[HIGH_LSB+i] & carry) | (right[HIGH_LSB+i] & carry);
      end
      high_carry[carry_in] = carry;
    end
  end

  // SELECTS
  assign middle_selected_carry = middle_carry[low_carry];
  assign sum = {high_sum[middle_selected_carry], middle_sum[low_carry], low_sum};
  assign carry_out = high_carry[middle_selected_carry];

endmodule
