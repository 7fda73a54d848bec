// =============================================================================
// vpe_regfile_read.sv : one register file read port with bypass
// =============================================================================

module vpe_regfile_read #(
  parameter int ENTRIES = 16
) (
  input  logic [4:0]                 index,
  input  logic [ENTRIES-1:0][127:0]  value,
  input  logic                       bypass,
  input  logic [127:0]               bypass_data,
  output logic [127:0]               data
);

  // One-hot select, then an AND-OR tree. It maps to about two thirds of the
  // cells of a 5-level mux tree at the same depth.
  logic [ENTRIES-1:0] select;
  logic [127:0]       stored;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      select[e] = (index == 5'(e));
    end
  end

  always_comb begin
    stored = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      stored = stored | (value[e] & {128{select[e]}});
    end
  end

  assign data = bypass ? bypass_data : stored;

endmodule
