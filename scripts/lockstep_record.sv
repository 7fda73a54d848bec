// =============================================================================
// lockstep_record.sv : the tile's ports each cycle in the bench
// =============================================================================

`timescale 1ns / 1ps
`include "lockstep_ports.svh"

module lockstep_record #(
  parameter int INPUT_BITS  = 1,
  parameter int OUTPUT_BITS = 1
) (
  input logic                   clk,
  input logic [INPUT_BITS-1:0]  stimulus,
  input logic [OUTPUT_BITS-1:0] response
);

  real    period_ns;
  string  path;
  integer record;
  integer cycle;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("lockstep_record=%s", path)) begin
      $fatal(1, "LOCKSTEP FAIL record needs +lockstep_record=FILE");
    end
    record = $fopen(path, "w");
    if (record == 0) begin
      $fatal(1, "LOCKSTEP FAIL cannot write %s", path);
    end
    cycle = 0;
  end

  // The bench writes the inputs at the falling edge and its copy process
  // hands them to the DUT a quarter period later. The line of a cycle is
  // taken three eighths of a period after the falling edge: the inputs that
  // the next rising edge captures, and the outputs just before that edge.
  always @(negedge clk) begin
    #(period_ns * 3.0 / 8.0);
    cycle = cycle + 1;
    $fwrite(record, "%0d %h %h\n", cycle, stimulus, response);
  end

  // The bench ends at a falling edge, so that cycle has no line.
  final begin
    $fwrite(record, "end %0d\n", cycle);
    $fclose(record);
  end

endmodule

bind vpe_tile lockstep_record #(
  .INPUT_BITS  (`LOCKSTEP_INPUT_BITS),
  .OUTPUT_BITS (`LOCKSTEP_OUTPUT_BITS)
) u_lockstep_record (
  .clk      (clk),
  .stimulus (`LOCKSTEP_INPUTS),
  .response (`LOCKSTEP_OUTPUTS)
);
