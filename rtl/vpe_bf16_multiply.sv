// =============================================================================
// vpe_bf16_multiply.sv : E1 significand multiply and exponent sum
// =============================================================================

module vpe_bf16_multiply (
  input  logic        pass_first,
  input  logic [31:0] first,
  input  logic [15:0] second,
  output logic        product_sign,
  output logic [9:0]  product_exponent,
  output logic [24:0] product_significand,
  output logic        product_zero,
  output logic        product_inf,
  output logic        product_nan
);

  // operand fields
  logic [7:0]  first_exponent;
  logic [22:0] first_fraction;
  logic [7:0]  second_exponent;
  logic [6:0]  second_fraction;

  assign first_exponent  = first[30:23];
  assign first_fraction  = first[22:0];
  assign second_exponent = second[14:7];
  assign second_fraction = second[6:0];

  // operand classes, BF16 view
  logic first_zero;
  logic first_max;
  logic first_inf;
  logic first_nan;
  logic second_zero;
  logic second_max;
  logic second_inf;
  logic second_nan;

  assign first_zero  = first_exponent == 8'h00;
  assign first_max   = first_exponent == 8'hFF;
  assign first_inf   = first_max & (first_fraction[22:16] == 7'h00);
  assign first_nan   = first_max & (first_fraction[22:16] != 7'h00);
  assign second_zero = second_exponent == 8'h00;
  assign second_max  = second_exponent == 8'hFF;
  assign second_inf  = second_max & (second_fraction == 7'h00);
  assign second_nan  = second_max & (second_fraction != 7'h00);

  // FP32 view of the first operand for ADD
  logic first_fp32_inf;
  logic first_fp32_nan;

  assign first_fp32_inf = first_max & (first_fraction == 23'h000000);
  assign first_fp32_nan = first_max & (first_fraction != 23'h000000);

  // 8 x 8 significand product
  logic [15:0] significand_product;
  logic [9:0]  exponent_sum;

  assign significand_product = {1'b1, first_fraction[22:16]} * {1'b1, second_fraction};
  assign exponent_sum        = {2'b00, first_exponent} + {2'b00, second_exponent} - 10'd127;

  // product or first operand
  always_comb begin
    if (pass_first) begin
      product_sign        = first[31];
      product_exponent    = {2'b00, first_exponent};
      product_significand = {2'b01, first_fraction};
      product_zero        = first_zero;
      product_inf         = first_fp32_inf;
      product_nan         = first_fp32_nan;
    end else begin
      product_sign        = first[31] ^ second[15];
      product_exponent    = exponent_sum;
      product_significand = {significand_product, 9'h000};
      product_zero        = first_zero | second_zero;
      product_inf         = first_inf | second_inf;
      product_nan         = first_nan | second_nan | (first_inf & second_zero) | (second_inf & first_zero);
    end
  end

endmodule
