// =============================================================================
// vpe_return_channel.sv : memory return channel feed-through register
// =============================================================================

module vpe_return_channel (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_side,
  output logic [255:0] out_data,
  output logic [31:0]  out_side
);

  // No reset and no enable, so the channel keeps moving through a tile reset.
  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_side <= in_side;
  end

endmodule
