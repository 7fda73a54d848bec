// =============================================================================
// vpe_regfile_entry.sv : one clock-gated 128-bit register file entry
// =============================================================================

module vpe_regfile_entry (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         arith_enable,
  input  logic [127:0] arith_data,
  input  logic         memory_enable,
  input  logic [127:0] memory_data,
  output logic [127:0] value
);

  logic gated_clk;

  vpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (arith_enable | memory_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The memory port wins when both ports name this entry. Issue has already
  // dropped the arithmetic write in that case, so this is only a priority.
  always_ff @(posedge gated_clk) begin
    value <= memory_enable ? memory_data : arith_data;
  end

endmodule
