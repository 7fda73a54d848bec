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

  assign low = {1'b0, small_aligned[2:0]} + {3'b000, subtract};

  vpe_compound_adder #(
    .WIDTH (25)
  ) u_upper (
    .a            ({1'b0, big_significand}),
    .b            (small_aligned[27:3]),
    .sum          (upper),
    .sum_plus_one (upper_plus_one)
  );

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

  assign far_fraction = subtract ? sub_fraction : add_fraction;
  assign far_tie      = subtract ? sub_tie : add_tie;

  // The exponent candidates and their range checks are formed beside the
  // adder, so only the late mode bits select among them.
  logic [7:0] exponent_up;
  logic [7:0] exponent_down;
  logic       exponent_top;
  logic       exponent_zero;
  logic       exponent_low;

  assign exponent_up   = big_exponent + 8'd1;
  assign exponent_down = big_exponent - 8'd1;
  assign exponent_top  = big_exponent[7:1] == 7'h7F;
  assign exponent_zero = big_exponent == 8'h00;
  assign exponent_low  = big_exponent[7:1] == 7'h00;

  logic [7:0] far_exponent;
  logic       far_overflow;
  logic       far_underflow;

  always_comb begin
    if (subtract) begin
      far_exponent  = (sub_normal | left_to_one) ? big_exponent : exponent_down;
      far_overflow  = 1'b0;
      far_underflow = !sub_normal & !left_to_one & exponent_low;
    end else begin
      far_exponent  = add_carry ? exponent_up : big_exponent;
      far_overflow  = add_carry & exponent_top;
      far_underflow = !add_carry & exponent_zero;
    end
  end

  // ===========================================================================
  // Near path
  // ===========================================================================

  // Exponents within one and a difference below 1 need no rounding, because
  // the 25-bit difference loses at least one leading zero.
  logic        near_used;
  logic [4:0]  leading_zeros;
  logic [22:0] near_fraction;
  logic        near_zero;
  logic [7:0]  near_exponent;
  logic        near_underflow;

  assign near_used = near_candidate & !near_difference[24];

  vpe_leading_zero_shift u_near_shift (
    .value    (near_difference[23:0]),
    .zero     (near_zero),
    .count    (leading_zeros),
    .fraction (near_fraction)
  );

  assign near_exponent  = exponent_down - {3'b000, leading_zeros};
  assign near_underflow = (exponent_down[7:5] == 3'b000) & (leading_zeros >= exponent_down[4:0]);

  // ===========================================================================
  // Result
  // ===========================================================================

  logic [22:0] fraction;
  logic [7:0]  exponent;
  logic        overflow;
  logic        underflow;

  always_comb begin
    if (near_used) begin
      fraction  = near_fraction;
      exponent  = near_exponent;
      overflow  = 1'b0;
      underflow = near_zero | near_underflow;
    end else begin
      fraction  = {far_fraction[22:1], far_fraction[0] & !far_tie};
      exponent  = far_exponent;
      overflow  = far_overflow;
      underflow = far_underflow;
    end
  end

  // An exact zero from a subtraction is +0, and a flushed result keeps its sign.
  always_comb begin
    if (sum_nan) begin
      result = FP32_QNAN;
    end else if (sum_inf) begin
      result = {inf_sign, 8'hFF, 23'h000000};
    end else if (overflow) begin
      result = {sum_sign, 8'hFF, 23'h000000};
    end else if (underflow) begin
      result = {sum_sign & !(near_used & near_zero), 31'h0000_0000};
    end else begin
      result = {sum_sign, exponent, fraction};
    end
  end

endmodule
