// Lifting step or scaling by a shift-add constant over 1024, rounded half up.
module baq_lift_step #(
  parameter int STEP = 0,
  parameter int SHIFT = 10
) (
  input  logic signed [16:0] operand,       // neighbour sum, or the value to scale
  input  logic signed [15:0] center,
  input  logic signed [15:0] other,
  output logic signed [15:0] result,        // center + round(k * operand)
  output logic signed [16:0] result_other   // result + other
);

  localparam int WIDTH = SHIFT + 18;

  // CONSTANTS
  // Terms are shift amounts of the operand, negative for a subtracted term, 0 for none.
  // Codes: 0 alpha, 1 beta, 2 gamma, 3 delta, 4 zeta low, 5 zeta high, 6 identity.
  function automatic int term_shift(input int step, input int index);
    case (4 * step + index)
      0:       return -11;    // alpha -1632
      1:       return 9;
      2:       return -7;
      3:       return 5;
      4:       return -6;     // beta -54
      5:       return 3;
      6:       return 1;
      8:       return 10;     // gamma 904
      9:       return -7;
      10:      return 3;
      12:      return 9;      // delta 454
      13:      return -6;
      14:      return 3;
      15:      return -1;
      16:      return 10;     // zeta low 840
      17:      return -8;
      18:      return 6;
      19:      return 3;
      20:      return -9;     // zeta high -624
      21:      return -7;
      22:      return 4;
      24:      return 10;     // identity 1024
      default: return 0;
    endcase
  endfunction

  // A subtracted term is added inverted, and its +1 goes into the rounding constant.
  // The count is written out because older Icarus versions reject a function call inside a constant function loop.
  localparam int NEGATIVE_TERMS = int'(term_shift(STEP, 0) < 0) + int'(term_shift(STEP, 1) < 0)
                                + int'(term_shift(STEP, 2) < 0) + int'(term_shift(STEP, 3) < 0);
  localparam logic [WIDTH-1:0] ROUND = WIDTH'((1 << (SHIFT - 1)) + NEGATIVE_TERMS);

  function automatic logic [WIDTH-1:0] term(input logic [WIDTH-1:0] value, input int shift);
    if (shift > 0)
      return value << shift;
    if (shift < 0)
      return ~(value << -shift);
    return '0;
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                   input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // OPERANDS
  logic [WIDTH-1:0] operand_wide;
  logic [WIDTH-1:0] terms [4];
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] other_wide;

  assign operand_wide = WIDTH'(operand);
  assign other_wide = WIDTH'(other) << SHIFT;

  for (genvar index = 0; index < 4; index++) begin : g_term
    assign terms[index] = term(operand_wide, term_shift(STEP, index));
  end

  assign base = (WIDTH'(center) << SHIFT) | ROUND;

  // CARRY-SAVE TREE
  // Center and other usually come through stream multiplexers, so they enter in the last rows.
  logic [WIDTH-1:0] sum1, carry1;
  logic [WIDTH-1:0] sum2, carry2;
  logic [WIDTH-1:0] sum3, carry3;
  logic [WIDTH-1:0] sum4, carry4;
  logic [WIDTH-1:0] total;
  logic [WIDTH-1:0] total_other;

  assign {carry1, sum1} = compress(terms[0], terms[1], terms[2]);
  assign {carry2, sum2} = compress(sum1, carry1, terms[3]);
  assign {carry3, sum3} = compress(sum2, carry2, base);
  assign {carry4, sum4} = compress(sum3, carry3, other_wide);

  assign total = sum3 + carry3;
  assign total_other = sum4 + carry4;

  assign result = total[SHIFT +: 16];
  assign result_other = total_other[SHIFT +: 17];

endmodule
