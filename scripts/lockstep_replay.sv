// =============================================================================
// lockstep_replay.sv : four-state replay of recorded inputs on one tile
// =============================================================================

`timescale 1ns / 1ps
`include "lockstep_ports.svh"

module lockstep_replay;

  logic                             clk = 1'b0;
  logic [`LOCKSTEP_INPUT_BITS-1:0]  stimulus;
  wire  [`LOCKSTEP_OUTPUT_BITS-1:0] response;

  vpe_tile dut (
    .clk (clk),
    `LOCKSTEP_CONNECTIONS
  );

  real    period_ns;
  string  source_path;
  string  record_path;
  integer source;
  integer record;
  integer cycles;
  integer cycle;

  // ==========================================================================
  // clock, as the bench's
  // ==========================================================================

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // replay
  // ==========================================================================

  // Inputs stay unknown until the bench's first falling edge; from then on
  // each cycle's inputs are applied a quarter period after its falling edge,
  // as the bench's copy process does. Outputs are sampled at the falling
  // edge, where the bench reads them, and three eighths of a period after
  // it, past the new inputs and before the rising edge that captures them.
  // The bench ends at a falling edge, so its last cycle has that sample only.
  initial begin
    if (!$value$plusargs("stimulus=%s", source_path) || !$value$plusargs("record=%s", record_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "LOCKSTEP FAIL replay needs +stimulus=FILE +record=FILE +cycles=N");
    end
    source = $fopen(source_path, "r");
    record = $fopen(record_path, "w");
    if (source == 0 || record == 0) begin
      $fatal(1, "LOCKSTEP FAIL cannot open %s or %s", source_path, record_path);
    end

    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(record, "%0d fall %b\n", cycle, response);
      #(period_ns / 4.0);
      if ($fscanf(source, "%h\n", stimulus) != 1) begin
        $fatal(1, "LOCKSTEP FAIL stimulus ends before cycle %0d", cycle);
      end
      #(period_ns / 8.0);
      $fwrite(record, "%0d rise %b\n", cycle, response);
    end
    @(negedge clk);
    $fwrite(record, "%0d fall %b\n", cycle, response);
    $fwrite(record, "end %0d\n", cycles);
    $fclose(record);
    $finish;
  end

endmodule
