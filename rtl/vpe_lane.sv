// =============================================================================
// vpe_lane.sv : one FP32 lane, BF16 multiply and two-stage add
// =============================================================================

module vpe_lane
  import vpe_pkg::ARITH_MUL;
  import vpe_pkg::ARITH_ADD;
  import vpe_pkg::FP32_NEG_ZERO;
(
  input  logic        clk,
  input  logic        core_run,

  // operation in R
  input  logic        issue_valid,
  input  logic [1:0]  issue_op,
  input  logic [4:0]  issue_rd,
  input  logic [4:0]  issue_rc,
  input  logic        issue_write,
  input  logic [31:0] operand_a,
  // Only the BF16 half of the second operand is used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] operand_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] operand_c,

  // E4 write
  output logic        result_valid,
  output logic [4:0]  result_rd,
  output logic [31:0] result
);

  // ===========================================================================
  // Write qualifiers
  // ===========================================================================

  // Only an operation that writes needs tracking, so one bit per stage
  // carries valid and write together.
  logic e1_write;
  logic e2_write;
  logic e3_write;
  logic e4_write;
  logic snoop_valid;

  always_ff @(posedge clk) begin
    if (!core_run) begin
      e1_write    <= 1'b0;
      e2_write    <= 1'b0;
      e3_write    <= 1'b0;
      e4_write    <= 1'b0;
      snoop_valid <= 1'b0;
    end else begin
      e1_write    <= issue_valid & issue_write;
      e2_write    <= e1_write;
      e3_write    <= e2_write;
      e4_write    <= e3_write;
      snoop_valid <= e4_write;
    end
  end

  // ===========================================================================
  // Result register for the addend snoop
  // ===========================================================================

  logic [4:0]  snoop_rd;
  logic [31:0] snoop_data;

  always_ff @(posedge clk) begin
    snoop_rd   <= result_rd;
    snoop_data <= result;
  end

  // ===========================================================================
  // R to E1
  // ===========================================================================

  logic [1:0]  e1_op;
  logic [4:0]  e1_rd;
  logic [4:0]  e1_rc;
  logic [31:0] e1_a;
  logic [15:0] e1_b;
  logic [31:0] e1_c;

  always_ff @(posedge clk) begin
    e1_op <= issue_op;
    e1_rd <= issue_rd;
    e1_rc <= issue_rc;
    e1_a  <= operand_a;
    e1_b  <= operand_b[31:16];
    e1_c  <= operand_c;
  end

  // ===========================================================================
  // E1 multiply
  // ===========================================================================

  logic        e1_product_sign;
  logic [9:0]  e1_product_exponent;
  logic [24:0] e1_product_significand;
  logic        e1_product_zero;
  logic        e1_product_inf;
  logic        e1_product_nan;

  vpe_bf16_multiply u_multiply (
    .pass_first          (e1_op == ARITH_ADD[1:0]),
    .first               (e1_a),
    .second              (e1_b),
    .product_sign        (e1_product_sign),
    .product_exponent    (e1_product_exponent),
    .product_significand (e1_product_significand),
    .product_zero        (e1_product_zero),
    .product_inf         (e1_product_inf),
    .product_nan         (e1_product_nan)
  );

  // A register-file addend with a zero exponent is cleared here, so later
  // stages see only clean zeros from either source.
  logic        e1_snoop;
  logic [31:0] e1_addend;

  assign e1_snoop  = snoop_valid & (snoop_rd == e1_rc);
  assign e1_addend = e1_snoop ? snoop_data : (e1_c[30:23] == 8'h00) ? {e1_c[31], 31'h0000_0000} : e1_c;

  logic        e2_multiply_only;
  logic [4:0]  e2_rd;
  logic [4:0]  e2_rc;
  logic        e2_product_sign;
  logic [9:0]  e2_product_exponent;
  logic [24:0] e2_product_significand;
  logic        e2_product_zero;
  logic        e2_product_inf;
  logic        e2_product_nan;
  logic [31:0] e2_c;

  always_ff @(posedge clk) begin
    e2_multiply_only       <= e1_op == ARITH_MUL[1:0];
    e2_rd                  <= e1_rd;
    e2_rc                  <= e1_rc;
    e2_product_sign        <= e1_product_sign;
    e2_product_exponent    <= e1_product_exponent;
    e2_product_significand <= e1_product_significand;
    e2_product_zero        <= e1_product_zero;
    e2_product_inf         <= e1_product_inf;
    e2_product_nan         <= e1_product_nan;
    e2_c                   <= e1_addend;
  end

  // ===========================================================================
  // E2 product format
  // ===========================================================================

  logic        e2_operand_sign;
  logic [7:0]  e2_operand_exponent;
  logic [23:0] e2_operand_significand;
  logic        e2_operand_inf;
  logic        e2_operand_nan;

  vpe_product_format u_format (
    .product_sign        (e2_product_sign),
    .product_exponent    (e2_product_exponent),
    .product_significand (e2_product_significand),
    .product_zero        (e2_product_zero),
    .product_inf         (e2_product_inf),
    .product_nan         (e2_product_nan),
    .operand_sign        (e2_operand_sign),
    .operand_exponent    (e2_operand_exponent),
    .operand_significand (e2_operand_significand),
    .operand_inf         (e2_operand_inf),
    .operand_nan         (e2_operand_nan)
  );

  // MUL adds -0 and never snoops.
  logic        e2_snoop;
  logic [31:0] e2_addend;

  assign e2_snoop  = snoop_valid & (snoop_rd == e2_rc);
  assign e2_addend = e2_multiply_only ? FP32_NEG_ZERO : e2_snoop ? snoop_data : e2_c;

  // The E3 snoop select is compared here against the op in E4, one cycle
  // early, so the late addend mux in E3 is driven straight from a flop.
  logic        e3_snoop;
  logic [4:0]  e3_rd;
  logic        e3_operand_sign;
  logic [7:0]  e3_operand_exponent;
  logic [23:0] e3_operand_significand;
  logic        e3_operand_inf;
  logic        e3_operand_nan;
  logic [31:0] e3_c;

  always_ff @(posedge clk) begin
    e3_snoop               <= e4_write & (result_rd == e2_rc) & !e2_multiply_only;
    e3_rd                  <= e2_rd;
    e3_operand_sign        <= e2_operand_sign;
    e3_operand_exponent    <= e2_operand_exponent;
    e3_operand_significand <= e2_operand_significand;
    e3_operand_inf         <= e2_operand_inf;
    e3_operand_nan         <= e2_operand_nan;
    e3_c                   <= e2_addend;
  end

  // ===========================================================================
  // E3 align
  // ===========================================================================

  logic [31:0] e3_addend;
  logic        e3_sum_sign;
  logic [7:0]  e3_big_exponent;
  logic [23:0] e3_big_significand;
  logic [27:0] e3_small_aligned;
  logic        e3_subtract;
  logic        e3_near_candidate;
  logic [24:0] e3_near_difference;
  logic        e3_sum_nan;
  logic        e3_sum_inf;
  logic        e3_inf_sign;

  assign e3_addend = e3_snoop ? snoop_data : e3_c;

  vpe_fp32_align u_align (
    .product_sign        (e3_operand_sign),
    .product_exponent    (e3_operand_exponent),
    .product_significand (e3_operand_significand),
    .product_inf         (e3_operand_inf),
    .product_nan         (e3_operand_nan),
    .addend              (e3_addend),
    .sum_sign            (e3_sum_sign),
    .big_exponent        (e3_big_exponent),
    .big_significand     (e3_big_significand),
    .small_aligned       (e3_small_aligned),
    .subtract            (e3_subtract),
    .near_candidate      (e3_near_candidate),
    .near_difference     (e3_near_difference),
    .sum_nan             (e3_sum_nan),
    .sum_inf             (e3_sum_inf),
    .inf_sign            (e3_inf_sign)
  );

  logic [4:0]  e4_rd;
  logic        e4_sum_sign;
  logic [7:0]  e4_big_exponent;
  logic [23:0] e4_big_significand;
  logic [27:0] e4_small_aligned;
  logic        e4_subtract;
  logic        e4_near_candidate;
  logic [24:0] e4_near_difference;
  logic        e4_sum_nan;
  logic        e4_sum_inf;
  logic        e4_inf_sign;

  always_ff @(posedge clk) begin
    e4_rd              <= e3_rd;
    e4_sum_sign        <= e3_sum_sign;
    e4_big_exponent    <= e3_big_exponent;
    e4_big_significand <= e3_big_significand;
    e4_small_aligned   <= e3_small_aligned;
    e4_subtract        <= e3_subtract;
    e4_near_candidate  <= e3_near_candidate;
    e4_near_difference <= e3_near_difference;
    e4_sum_nan         <= e3_sum_nan;
    e4_sum_inf         <= e3_sum_inf;
    e4_inf_sign        <= e3_inf_sign;
  end

  // ===========================================================================
  // E4 add, normalize, round
  // ===========================================================================

  vpe_fp32_add u_add (
    .sum_sign        (e4_sum_sign),
    .big_exponent    (e4_big_exponent),
    .big_significand (e4_big_significand),
    .small_aligned   (e4_small_aligned),
    .subtract        (e4_subtract),
    .near_candidate  (e4_near_candidate),
    .near_difference (e4_near_difference),
    .sum_nan         (e4_sum_nan),
    .sum_inf         (e4_sum_inf),
    .inf_sign        (e4_inf_sign),
    .result          (result)
  );

  assign result_valid = e4_write;
  assign result_rd    = e4_rd;

endmodule
