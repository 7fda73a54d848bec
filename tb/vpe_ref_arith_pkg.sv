// =============================================================================
// vpe_ref_arith_pkg.sv : bit-exact lane arithmetic of the reference model
// =============================================================================

package vpe_ref_arith_pkg;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [4:0]  OP_FMA    = 5'd1;
  localparam logic [4:0]  OP_MUL    = 5'd2;
  localparam logic [4:0]  OP_ADD    = 5'd3;

  // The exact sum needs 24 significand bits plus a shift of up to 262, so
  // 320 bits hold every alignment without a sticky bit.
  localparam int WIDE = 320;

  typedef logic [WIDE-1:0] wide_t;

  // ==========================================================================
  // one lane of FMA, MUL or ADD
  // ==========================================================================

  function automatic logic [31:0] lane_result(input logic [4:0] op, input logic [31:0] a,
                                              input logic [31:0] b, input logic [31:0] c);
    logic        product_sign;
    logic        product_zero;
    logic        product_inf;
    int          product_scale;
    wide_t       product_magnitude;
    logic [31:0] addend;
    logic        addend_sign;
    logic        addend_zero;
    logic        addend_inf;
    int          addend_scale;
    wide_t       addend_magnitude;
    int          low_scale;
    wide_t       product_aligned;
    wide_t       addend_aligned;
    wide_t       sum;
    logic        sum_sign;
    int          msb;
    int          shift;
    int          exponent;
    logic [24:0] mantissa;
    logic        guard;
    logic        sticky;
    wide_t       below;

    addend = (op == OP_MUL) ? 32'h8000_0000 : c;

    // product operands
    if (op == OP_ADD) begin
      if (is_nan32(a)) begin
        return QUIET_NAN;
      end
      product_sign      = a[31];
      product_zero      = (a[30:23] == 8'd0);
      product_inf       = (a[30:23] == 8'hFF);
      product_scale     = int'(a[30:23]) - 150;
      product_magnitude = wide_t'({1'b1, a[22:0]});
    end else begin
      logic [8:0]  exponent_sum;
      logic [15:0] significand_product;
      int          product_exponent;
      logic        a_zero;
      logic        b_zero;
      logic        a_inf;
      logic        b_inf;

      if (is_nan16(a[31:16]) || is_nan16(b[31:16])) begin
        return QUIET_NAN;
      end
      a_zero       = (a[30:23] == 8'd0);
      b_zero       = (b[30:23] == 8'd0);
      a_inf        = (a[30:23] == 8'hFF);
      b_inf        = (b[30:23] == 8'hFF);
      product_sign = a[31] ^ b[31];
      if ((a_inf && b_zero) || (b_inf && a_zero)) begin
        return QUIET_NAN;
      end
      product_zero        = a_zero || b_zero;
      product_inf         = a_inf || b_inf;
      exponent_sum        = {1'b0, a[30:23]} + {1'b0, b[30:23]};
      significand_product = {8'd0, 1'b1, a[22:16]} * {8'd0, 1'b1, b[22:16]};
      product_exponent    = int'(exponent_sum) - 127 + int'(significand_product[15]);
      if (!product_zero && !product_inf) begin
        if (product_exponent >= 255) begin
          product_inf = 1'b1;
        end else if (product_exponent <= 0) begin
          product_zero = 1'b1;
        end
      end
      product_scale     = int'(exponent_sum) - 268;
      product_magnitude = wide_t'(significand_product);
    end

    // addend operand
    if (is_nan32(addend)) begin
      return QUIET_NAN;
    end
    addend_sign      = addend[31];
    addend_zero      = (addend[30:23] == 8'd0);
    addend_inf       = (addend[30:23] == 8'hFF);
    addend_scale     = int'(addend[30:23]) - 150;
    addend_magnitude = wide_t'({1'b1, addend[22:0]});

    // infinities
    if (product_inf && addend_inf && (product_sign != addend_sign)) begin
      return QUIET_NAN;
    end
    if (product_inf) begin
      return {product_sign, 8'hFF, 23'd0};
    end
    if (addend_inf) begin
      return {addend_sign, 8'hFF, 23'd0};
    end

    // zeros
    if (product_zero && addend_zero) begin
      return {product_sign & addend_sign, 31'd0};
    end
    if (product_zero) begin
      product_magnitude = '0;
      product_scale     = addend_scale;
    end
    if (addend_zero) begin
      addend_magnitude = '0;
      addend_scale     = product_scale;
    end

    // exact sum
    low_scale       = (product_scale < addend_scale) ? product_scale : addend_scale;
    product_aligned = product_magnitude << (product_scale - low_scale);
    addend_aligned  = addend_magnitude << (addend_scale - low_scale);
    if (product_sign == addend_sign) begin
      sum      = product_aligned + addend_aligned;
      sum_sign = product_sign;
    end else if (product_aligned >= addend_aligned) begin
      sum      = product_aligned - addend_aligned;
      sum_sign = product_sign;
    end else begin
      sum      = addend_aligned - product_aligned;
      sum_sign = addend_sign;
    end
    if (sum == '0) begin
      return 32'h0000_0000;
    end

    // round once to 24 bits, nearest even
    msb = 0;
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (sum[i]) begin
        msb = i;
        break;
      end
    end
    exponent = msb + low_scale + 127;
    if (msb > 23) begin
      shift    = msb - 23;
      mantissa = 25'(sum >> shift);
      guard    = sum[shift-1];
      below    = (wide_t'(1) << (shift - 1)) - wide_t'(1);
      sticky   = ((sum & below) != '0);
      if (guard && (sticky || mantissa[0])) begin
        mantissa = mantissa + 25'd1;
      end
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent = exponent + 1;
      end
    end else begin
      mantissa = 25'(sum << (23 - msb));
    end

    // range
    if (exponent >= 255) begin
      return {sum_sign, 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {sum_sign, 31'd0};
    end
    return {sum_sign, exponent[7:0], mantissa[22:0]};
  endfunction

  function automatic logic is_nan32(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic logic is_nan16(input logic [15:0] value);
    return (value[14:7] == 8'hFF) && (value[6:0] != 7'd0);
  endfunction

  // ==========================================================================
  // four lanes of a register
  // ==========================================================================

  function automatic logic [127:0] vector_result(input logic [4:0] op, input logic [127:0] a,
                                                 input logic [127:0] b, input logic [127:0] c);
    logic [127:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[32*lane +: 32] = lane_result(op, a[32*lane +: 32], b[32*lane +: 32], c[32*lane +: 32]);
    end
    return result;
  endfunction

endpackage
