// =============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES = 3200;
  localparam int LONGEST = 2400;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Functional inputs are held at 0; with scan_en high every flop takes SI.
  vpe_tile dut (
    .clk                (clk),
    .rst_n              (1'b0),
    .issue_valid        (1'b0),
    .issue_bundle       (64'd0),
    .issue_ready        (),
    .barrier_arrive     (),
    .barrier_release    (1'b0),
    .row_in_valid       (1'b0),
    .row_in_hops        (3'd0),
    .row_in_got         (7'd0),
    .row_in_resv        (1'b0),
    .row_in_data        (128'd0),
    .row_out_valid      (),
    .row_out_hops       (),
    .row_out_got        (),
    .row_out_resv       (),
    .row_out_data       (),
    .row_wrap_in_valid  (1'b0),
    .row_wrap_in_hops   (3'd0),
    .row_wrap_in_got    (7'd0),
    .row_wrap_in_resv   (1'b0),
    .row_wrap_in_data   (128'd0),
    .row_wrap_out_valid (),
    .row_wrap_out_hops  (),
    .row_wrap_out_got   (),
    .row_wrap_out_resv  (),
    .row_wrap_out_data  (),
    .col_in_valid       (1'b0),
    .col_in_hops        (3'd0),
    .col_in_got         (7'd0),
    .col_in_resv        (1'b0),
    .col_in_data        (128'd0),
    .col_out_valid      (),
    .col_out_hops       (),
    .col_out_got        (),
    .col_out_resv       (),
    .col_out_data       (),
    .col_wrap_in_valid  (1'b0),
    .col_wrap_in_hops   (3'd0),
    .col_wrap_in_got    (7'd0),
    .col_wrap_in_resv   (1'b0),
    .col_wrap_in_data   (128'd0),
    .col_wrap_out_valid (),
    .col_wrap_out_hops  (),
    .col_wrap_out_got   (),
    .col_wrap_out_resv  (),
    .col_wrap_out_data  (),
    .net_in_valid       (1'b0),
    .net_in_kind        (3'd0),
    .net_in_addr        (32'd0),
    .net_in_data        (128'd0),
    .net_in_ready       (),
    .net_in_rsp_ready   (),
    .net_out_valid      (),
    .net_out_kind       (),
    .net_out_addr       (),
    .net_out_data       (),
    .net_out_ready      (1'b0),
    .net_out_rsp_ready  (1'b0),
    .ret_in_data        (256'd0),
    .ret_in_side        (32'd0),
    .ret_out_data       (),
    .ret_out_side       (),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #5 clk = ~clk;

  // stimulus and response history
  logic [CYCLES-1:0] sent     [CHAINS];
  logic [CYCLES-1:0] received [CHAINS];
  logic [31:0]       lfsr = 32'hACE1_2468;
  integer            cycle;
  integer            chain;
  integer            lag;
  integer            found;
  logic              flip;
  integer            total;
  integer            failures;
  integer            aligned;
  integer            t;

  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        received[chain][cycle] = scan_out[chain];
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[7:0] ^ lfsr[15:8];
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[chain][cycle] = scan_in[chain];
      end
    end

    // Each chain must show its input after a fixed number of edges, inverted
    // when that number is odd, because every SDFH stage drives QN.
    failures = 0;
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = 0;
      for (lag = 1; lag <= LONGEST; lag = lag + 1) begin
        flip = lag[0];
        aligned = 1;
        t = lag + 1;
        while ((t < CYCLES) && aligned) begin
          if (received[chain][t] !== (sent[chain][t - lag] ^ flip)) begin
            aligned = 0;
          end
          t = t + 1;
        end
        if (aligned && (found == 0)) begin
          found = lag;
        end
      end
      if (found) begin
        $display("SCAN chain %0d shifts through %0d flops", chain, found);
        total = total + found;
      end else begin
        $display("SCAN chain %0d: no shifted copy of scan_in[%0d] at scan_out[%0d]", chain, chain, chain);
        failures = failures + 1;
      end
    end
    $display("SCAN flops in chains %0d", total);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d", failures);
    end
    $finish;
  end

endmodule
