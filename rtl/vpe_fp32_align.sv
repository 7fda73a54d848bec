// =============================================================================
// vpe_fp32_align.sv : E3 exponent compare, swap and addend align
// =============================================================================

module vpe_fp32_align (
  input  logic        product_sign,
  input  logic [7:0]  product_exponent,
  input  logic [23:0] product_significand,
  input  logic        product_inf,
  input  logic        product_nan,
  input  logic [31:0] addend,
  output logic        sum_sign,
  output logic [7:0]  big_exponent,
  output logic [23:0] big_significand,
  output logic [27:0] small_aligned,
  output logic        subtract,
  output logic        near_candidate,
  output logic [24:0] near_difference,
  output logic        sum_nan,
  output logic        sum_inf,
  output logic        inf_sign
);

  // addend fields
  logic        addend_sign;
  logic [7:0]  addend_exponent;
  logic [23:0] addend_significand;
  logic        addend_max;
  logic        addend_inf;
  logic        addend_nan;

  // The addend reaches E3 with its fraction already cleared when its exponent
  // is zero, so the hidden bit alone makes it a zero.
  assign addend_sign        = addend[31];
  assign addend_exponent    = addend[30:23];
  assign addend_significand = {addend_exponent != 8'h00, addend[22:0]};
  assign addend_max         = addend_exponent == 8'hFF;
  assign addend_inf         = addend_max & (addend[22:0] == 23'h000000);
  assign addend_nan         = addend_max & (addend[22:0] != 23'h000000);

  assign subtract = product_sign ^ addend_sign;

  // specials
  assign sum_nan  = product_nan | addend_nan | (product_inf & addend_inf & subtract);
  assign sum_inf  = product_inf | addend_inf;
  assign inf_sign = product_inf ? product_sign : addend_sign;

  // exponent compare
  logic [8:0] product_minus_addend;
  logic [8:0] addend_minus_product;
  logic       product_ge;
  logic       exponent_equal;
  logic       product_one_above;
  logic       addend_one_above;

  assign product_minus_addend = {1'b0, product_exponent} - {1'b0, addend_exponent};
  assign addend_minus_product = {1'b0, addend_exponent} - {1'b0, product_exponent};
  assign product_ge           = !product_minus_addend[8];
  assign exponent_equal       = product_exponent == addend_exponent;
  assign product_one_above    = product_minus_addend == 9'd1;
  assign addend_one_above     = addend_minus_product == 9'd1;

  // A subtraction with equal exponents always takes the near path, so the
  // far path can swap on the exponent alone.
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] small_significand;

  assign distance          = product_ge ? product_minus_addend[7:0] : addend_minus_product[7:0];
  assign shift             = (distance[7:5] != 3'b000) ? 5'd31 : distance[4:0];
  assign big_exponent      = product_ge ? product_exponent : addend_exponent;
  assign big_significand   = product_ge ? product_significand : addend_significand;
  assign small_significand = product_ge ? addend_significand : product_significand;

  // align with guard, round and sticky
  logic [25:0] shifted;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic [26:0] aligned;

  assign shifted = {small_significand, 2'b00} >> shift;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = shift > 5'(i + 2);
    end
  end

  assign sticky  = |(small_significand & sticky_mask);
  assign aligned = {shifted, sticky};

  // The subtrahend leaves E3 inverted, with bit 27 as its sign extension,
  // and E4 adds the missing one as a carry in.
  assign small_aligned = subtract ? ~{1'b0, aligned} : {1'b0, aligned};

  // near path, exponents within one
  logic [24:0] product_minus_significand;
  logic [23:0] addend_minus_significand;
  logic [24:0] product_minus_half;
  logic [24:0] addend_minus_half;
  logic        addend_larger;

  assign product_minus_significand = {1'b0, product_significand} - {1'b0, addend_significand};
  assign addend_minus_significand  = addend_significand - product_significand;
  assign product_minus_half        = {product_significand, 1'b0} - {1'b0, addend_significand};
  assign addend_minus_half         = {addend_significand, 1'b0} - {1'b0, product_significand};
  assign addend_larger             = product_minus_significand[24];

  always_comb begin
    if (exponent_equal) begin
      near_difference = addend_larger ? {addend_minus_significand, 1'b0} : {product_minus_significand[23:0], 1'b0};
    end else if (product_one_above) begin
      near_difference = product_minus_half;
    end else begin
      near_difference = addend_minus_half;
    end
  end

  assign near_candidate = subtract & (exponent_equal | product_one_above | addend_one_above);

  // sign of the larger magnitude
  assign sum_sign = (exponent_equal ? addend_larger : !product_ge) ? addend_sign : product_sign;

endmodule
