// =============================================================================
// vpe_leading_zero_shift.sv : 24-bit leading-zero count and left normalize
// =============================================================================

module vpe_leading_zero_shift (
  input  logic [23:0] value,
  output logic [4:0]  count,
  output logic [22:0] fraction
);

  // halving stages, widest first
  logic [23:0] stage_16;
  logic [23:0] stage_8;
  logic [23:0] stage_4;
  logic [23:0] stage_2;

  assign count[4] = value[23:8] == 16'h0000;
  assign stage_16 = count[4] ? {value[7:0], 16'h0000} : value;
  assign count[3] = stage_16[23:16] == 8'h00;
  assign stage_8  = count[3] ? {stage_16[15:0], 8'h00} : stage_16;
  assign count[2] = stage_8[23:20] == 4'h0;
  assign stage_4  = count[2] ? {stage_8[19:0], 4'h0} : stage_8;
  assign count[1] = stage_4[23:22] == 2'b00;
  assign stage_2  = count[1] ? {stage_4[21:0], 2'b00} : stage_4;
  assign count[0] = !stage_2[23];
  assign fraction = count[0] ? {stage_2[21:0], 1'b0} : stage_2[22:0];

endmodule
