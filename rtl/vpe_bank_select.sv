// =============================================================================
// vpe_bank_select.sv : bank index of a local store word address
// =============================================================================

module vpe_bank_select (
  input  logic [10:0] word,
  output logic [2:0]  bank,
  output logic [7:0]  row
);

  // word address bits 2:0 are byte address bits 6:4
  assign bank = word[2:0];
  assign row  = word[10:3];

endmodule
