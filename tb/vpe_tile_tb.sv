// =============================================================================
// vpe_tile_tb.sv : self-checking testbench of the tile
// =============================================================================

`timescale 1ns / 1ps

module vpe_tile_tb;

  import vpe_tests_pkg::*;

  vpe_tile_if bus ();

  vpe_tile dut (
    .clk                (bus.clk),
    .rst_n              (bus.rst_n),
    .issue_valid        (bus.issue_valid),
    .issue_bundle       (bus.issue_bundle),
    .issue_ready        (bus.issue_ready),
    .barrier_arrive     (bus.barrier_arrive),
    .barrier_release    (bus.barrier_release),
    .row_in_valid       (bus.row_in_valid),
    .row_in_hops        (bus.row_in_hops),
    .row_in_got         (bus.row_in_got),
    .row_in_resv        (bus.row_in_resv),
    .row_in_data        (bus.row_in_data),
    .row_out_valid      (bus.row_out_valid),
    .row_out_hops       (bus.row_out_hops),
    .row_out_got        (bus.row_out_got),
    .row_out_resv       (bus.row_out_resv),
    .row_out_data       (bus.row_out_data),
    .row_wrap_in_valid  (bus.row_wrap_in_valid),
    .row_wrap_in_hops   (bus.row_wrap_in_hops),
    .row_wrap_in_got    (bus.row_wrap_in_got),
    .row_wrap_in_resv   (bus.row_wrap_in_resv),
    .row_wrap_in_data   (bus.row_wrap_in_data),
    .row_wrap_out_valid (bus.row_wrap_out_valid),
    .row_wrap_out_hops  (bus.row_wrap_out_hops),
    .row_wrap_out_got   (bus.row_wrap_out_got),
    .row_wrap_out_resv  (bus.row_wrap_out_resv),
    .row_wrap_out_data  (bus.row_wrap_out_data),
    .col_in_valid       (bus.col_in_valid),
    .col_in_hops        (bus.col_in_hops),
    .col_in_got         (bus.col_in_got),
    .col_in_resv        (bus.col_in_resv),
    .col_in_data        (bus.col_in_data),
    .col_out_valid      (bus.col_out_valid),
    .col_out_hops       (bus.col_out_hops),
    .col_out_got        (bus.col_out_got),
    .col_out_resv       (bus.col_out_resv),
    .col_out_data       (bus.col_out_data),
    .col_wrap_in_valid  (bus.col_wrap_in_valid),
    .col_wrap_in_hops   (bus.col_wrap_in_hops),
    .col_wrap_in_got    (bus.col_wrap_in_got),
    .col_wrap_in_resv   (bus.col_wrap_in_resv),
    .col_wrap_in_data   (bus.col_wrap_in_data),
    .col_wrap_out_valid (bus.col_wrap_out_valid),
    .col_wrap_out_hops  (bus.col_wrap_out_hops),
    .col_wrap_out_got   (bus.col_wrap_out_got),
    .col_wrap_out_resv  (bus.col_wrap_out_resv),
    .col_wrap_out_data  (bus.col_wrap_out_data),
    .net_in_valid       (bus.net_in_valid),
    .net_in_kind        (bus.net_in_kind),
    .net_in_addr        (bus.net_in_addr),
    .net_in_data        (bus.net_in_data),
    .net_in_ready       (bus.net_in_ready),
    .net_in_rsp_ready   (bus.net_in_rsp_ready),
    .net_out_valid      (bus.net_out_valid),
    .net_out_kind       (bus.net_out_kind),
    .net_out_addr       (bus.net_out_addr),
    .net_out_data       (bus.net_out_data),
    .net_out_ready      (bus.net_out_ready),
    .net_out_rsp_ready  (bus.net_out_rsp_ready),
    .ret_in_data        (bus.ret_in_data),
    .ret_in_side        (bus.ret_in_side),
    .ret_out_data       (bus.ret_out_data),
    .ret_out_side       (bus.ret_out_side),
    .scan_en            (bus.scan_en),
    .scan_in            (bus.scan_in),
    .scan_out           (bus.scan_out)
  );

  // ==========================================================================
  // clock
  // ==========================================================================

  real period_ns;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      bus.clk = ~bus.clk;
    end
  end

  // ==========================================================================
  // run
  // ==========================================================================

  initial begin
    tests bench;
    bench = new(bus);
    bench.run();
  end

endmodule
