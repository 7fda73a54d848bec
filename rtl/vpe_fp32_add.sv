// =============================================================================
// vpe_fp32_add.sv : E4 add, normalize, round and result format
// =============================================================================

module vpe_fp32_add
  import vpe_pkg::FP32_QNAN;
(
  input  logic        sum_sign,
  input  logic [7:0]  big_exponent,
  input  logic [23:0] big_significand,
  input  logic [27:0] small_aligned,
  input  logic        subtract,
  input  logic        near_candidate,
  input  logic [24:0] near_difference,
  input  logic        sum_nan,
  input  logic        sum_inf,
  input  logic        inf_sign,
  output logic [31:0] result
);

  // ===========================================================================
  // Far path
  // ===========================================================================

  // The big significand has three zero bits below it, so the sum splits into
  // a 3-bit low part and a compound upper adder giving U and U + 1. Every
  // rounding case then selects between those two.
  logic [3:0]  low;
  logic [24:0] upper;
  logic [24:0] upper_plus_one;

  assign low            = {1'b0, small_aligned[2:0]} + {3'b000, subtract};
  assign upper          = {1'b0, big_significand} + small_aligned[27:3];
  assign upper_plus_one = {1'b0, big_significand} + small_aligned[27:3] + 25'd1;

  // addition, one bit of carry at most
  logic        add_increment;
  logic        add_carry;
  logic [22:0] add_fraction;
  logic        add_tie;

  assign add_increment = low[2];
  assign add_carry     = add_increment ? upper_plus_one[24] : upper[24];

  always_comb begin
    if (add_carry) begin
      add_fraction = upper_plus_one[23:1];
      add_tie      = !upper_plus_one[0] & (low[2:0] == 3'b000);
    end else begin
      add_fraction = add_increment ? upper_plus_one[22:0] : upper[22:0];
      add_tie      = low[2:0] == 3'b100;
    end
  end

  // subtraction, one bit of left shift at most
  logic        sub_normal;
  logic        sub_increment;
  logic        left_increment;
  logic [23:0] left_upper;
  logic [2:0]  left_low;
  logic        left_to_one;
  logic [22:0] sub_fraction;
  logic        sub_tie;

  assign sub_normal     = low[3] ? upper_plus_one[23] : upper[23];
  assign sub_increment  = low[3] | low[2];
  assign left_increment = low[3] | (low[2] & low[1]);
  assign left_upper     = left_increment ? upper_plus_one[23:0] : upper[23:0];
  assign left_low       = low[2:0] + 3'd2;
  assign left_to_one    = left_upper[23];

  always_comb begin
    if (sub_normal) begin
      sub_fraction = sub_increment ? upper_plus_one[22:0] : upper[22:0];
      sub_tie      = low[2:0] == 3'b100;
    end else if (left_to_one) begin
      sub_fraction = left_upper[22:0];
      sub_tie      = 1'b0;
    end else begin
      sub_fraction = {left_upper[21:0], left_low[2]};
      sub_tie      = left_low[1:0] == 2'b00;
    end
  end

  // far result, ties to even by clearing the last bit
  logic [22:0] far_fraction;
  logic        far_tie;
  logic [9:0]  far_exponent;

  assign far_fraction = subtract ? sub_fraction : add_fraction;
  assign far_tie      = subtract ? sub_tie : add_tie;

  always_comb begin
    if (subtract) begin
      far_exponent = (sub_normal | left_to_one) ? {2'b00, big_exponent} : {2'b00, big_exponent} - 10'd1;
    end else begin
      far_exponent = add_carry ? {2'b00, big_exponent} + 10'd1 : {2'b00, big_exponent};
    end
  end

  // ===========================================================================
  // Near path
  // ===========================================================================

  // Exponents within one and a difference below 1 need no rounding, because
  // the 25-bit difference loses at least one leading zero. A zero difference
  // gives a count of 31 that the zero check overrides.
  logic        near_used;
  logic [4:0]  leading_zeros;
  logic [22:0] near_fraction;
  logic        near_zero;
  logic [9:0]  near_exponent;

  assign near_used = near_candidate & !near_difference[24];
  assign near_zero = near_difference[23:0] == 24'h000000;

  vpe_leading_zero_shift u_near_shift (
    .value    (near_difference[23:0]),
    .count    (leading_zeros),
    .fraction (near_fraction)
  );

  assign near_exponent = {2'b00, big_exponent} - 10'd1 - {5'd0, leading_zeros};

  // ===========================================================================
  // Result
  // ===========================================================================

  logic [22:0] fraction;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;

  always_comb begin
    if (near_used) begin
      fraction    = near_fraction;
      exponent    = near_exponent;
    end else begin
      fraction    = {far_fraction[22:1], far_fraction[0] & !far_tie};
      exponent    = far_exponent;
    end
  end

  assign overflow  = !exponent[9] & (exponent[8:0] >= 9'd255);
  assign underflow = exponent[9] | (exponent == 10'd0);

  // An exact zero from a subtraction is +0, and a flushed result keeps its sign.
  always_comb begin
    if (sum_nan) begin
      result = FP32_QNAN;
    end else if (sum_inf) begin
      result = {inf_sign, 8'hFF, 23'h000000};
    end else if (near_used & near_zero) begin
      result = 32'h0000_0000;
    end else if (overflow) begin
      result = {sum_sign, 8'hFF, 23'h000000};
    end else if (underflow) begin
      result = {sum_sign, 31'h0000_0000};
    end else begin
      result = {sum_sign, exponent[7:0], fraction};
    end
  end

endmodule
