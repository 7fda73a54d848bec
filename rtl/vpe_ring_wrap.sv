// =============================================================================
// vpe_ring_wrap.sv : ring return-path feed-through register
// =============================================================================

module vpe_ring_wrap (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [2:0]   in_hops,
  input  logic [6:0]   in_got,
  input  logic         in_resv,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [2:0]   out_hops,
  output logic [6:0]   out_got,
  output logic         out_resv,
  output logic [127:0] out_data
);

  // No reset, so a tile reset never cuts the ring of its neighbours.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_hops  <= in_hops;
    out_got   <= in_got;
    out_resv  <= in_resv;
    out_data  <= in_data;
  end

endmodule
