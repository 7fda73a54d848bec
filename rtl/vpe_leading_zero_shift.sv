// =============================================================================
// vpe_leading_zero_shift.sv : 24-bit leading-zero count and left normalize
// =============================================================================

module vpe_leading_zero_shift (
  input  logic [23:0] value,
  output logic        zero,
  output logic [4:0]  count,
  output logic [22:0] fraction
);

  logic [31:0] padded;

  assign padded = {value, 8'h00};

  // ===========================================================================
  // Count tree
  // ===========================================================================

  // Each node holds whether its field has a one and the leading zeros of it.
  logic [15:0] pair_found;
  logic [15:0] pair_count;

  for (genvar i = 0; i < 16; i++) begin : g_pair
    assign pair_found[i] = padded[2*i+1] | padded[2*i];
    assign pair_count[i] = !padded[2*i+1];
  end

  logic [7:0] quad_found;
  logic [1:0] quad_count [8];
  logic [3:0] octet_found;
  logic [2:0] octet_count [4];
  logic [1:0] half_found;
  logic [3:0] half_count [2];

  for (genvar i = 0; i < 8; i++) begin : g_quad
    assign quad_found[i] = pair_found[2*i+1] | pair_found[2*i];
    assign quad_count[i] = pair_found[2*i+1] ? {1'b0, pair_count[2*i+1]} : {1'b1, pair_count[2*i]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_octet
    assign octet_found[i] = quad_found[2*i+1] | quad_found[2*i];
    assign octet_count[i] = quad_found[2*i+1] ? {1'b0, quad_count[2*i+1]} : {1'b1, quad_count[2*i]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    assign half_found[i] = octet_found[2*i+1] | octet_found[2*i];
    assign half_count[i] = octet_found[2*i+1] ? {1'b0, octet_count[2*i+1]} : {1'b1, octet_count[2*i]};
  end

  assign zero  = !(half_found[1] | half_found[0]);
  assign count = half_found[1] ? {1'b0, half_count[1]} : {1'b1, half_count[0]};

  // ===========================================================================
  // Shift, widest step first
  // ===========================================================================

  // The wide steps take the count bits that settle first. The leading one
  // leaves the top, so every stage keeps only the 23 bits below it.
  logic [22:0] stage_16;
  logic [22:0] stage_8;
  logic [22:0] stage_4;
  logic [22:0] stage_2;

  assign stage_16 = count[4] ? {value[6:0], 16'h0000} : value[22:0];
  assign stage_8  = count[3] ? {stage_16[14:0], 8'h00} : stage_16;
  assign stage_4  = count[2] ? {stage_8[18:0], 4'h0} : stage_8;
  assign stage_2  = count[1] ? {stage_4[20:0], 2'b00} : stage_4;
  assign fraction = count[0] ? {stage_2[21:0], 1'b0} : stage_2;

endmodule
