// =============================================================================
// vpe_reset_pipe.sv : two-stage synchronous reset pipeline
// =============================================================================

module vpe_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic port_run,
  output logic core_run
);

  // The first stage gates the port ready flops, so that no transfer is
  // accepted in a cycle whose closing edge resets the logic behind the port.
  always_ff @(posedge clk) begin
    port_run <= rst_n;
  end

  // The second stage fans out to every control register with a full cycle.
  always_ff @(posedge clk) begin
    core_run <= port_run;
  end

endmodule
