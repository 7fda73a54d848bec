// =============================================================================
// vpe_product_format.sv : E2 product normalize, range and FP32 format
// =============================================================================

module vpe_product_format (
  input  logic        product_sign,
  input  logic [9:0]  product_exponent,
  input  logic [24:0] product_significand,
  input  logic        product_zero,
  input  logic        product_inf,
  input  logic        product_nan,
  output logic        operand_sign,
  output logic [7:0]  operand_exponent,
  output logic [23:0] operand_significand,
  output logic        operand_inf,
  output logic        operand_nan
);

  // one-bit normalize
  logic        carry;
  logic [23:0] normalized;
  logic [9:0]  biased;

  assign carry      = product_significand[24];
  assign normalized = carry ? product_significand[24:1] : product_significand[23:0];
  assign biased     = product_exponent + {9'h000, carry};

  // exponent range
  logic overflow;
  logic underflow;

  assign overflow  = !biased[9] & (biased[8:0] >= 9'd255);
  assign underflow = biased[9] | (biased == 10'd0);

  // Zeros leave E2 with exponent and significand zero, so the aligner ranks
  // every nonzero operand above them and the sum passes the other operand.
  logic flush;

  assign flush = product_zero | underflow;

  assign operand_sign        = product_sign;
  assign operand_nan         = product_nan;
  assign operand_inf         = !product_nan & (product_inf | (!product_zero & overflow));
  assign operand_exponent    = flush ? 8'h00 : biased[7:0];
  assign operand_significand = flush ? 24'h000000 : normalized;

endmodule
