// =============================================================================
// vpe_tile_tb.sv : self-checking testbench of the tile
// =============================================================================

`timescale 1ns / 1ps

module vpe_tile_tb;

  import vpe_tests_pkg::*;

  vpe_tile_if bus ();

  // DUT inputs
  logic           in_rst_n;
  logic           in_issue_valid;
  logic [63:0]    in_issue_bundle;
  logic           in_barrier_release;
  logic           in_row_in_valid;
  logic [2:0]     in_row_in_hops;
  logic [6:0]     in_row_in_got;
  logic           in_row_in_resv;
  logic [127:0]   in_row_in_data;
  logic           in_row_wrap_in_valid;
  logic [2:0]     in_row_wrap_in_hops;
  logic [6:0]     in_row_wrap_in_got;
  logic           in_row_wrap_in_resv;
  logic [127:0]   in_row_wrap_in_data;
  logic           in_col_in_valid;
  logic [2:0]     in_col_in_hops;
  logic [6:0]     in_col_in_got;
  logic           in_col_in_resv;
  logic [127:0]   in_col_in_data;
  logic           in_col_wrap_in_valid;
  logic [2:0]     in_col_wrap_in_hops;
  logic [6:0]     in_col_wrap_in_got;
  logic           in_col_wrap_in_resv;
  logic [127:0]   in_col_wrap_in_data;
  logic           in_net_in_valid;
  logic [2:0]     in_net_in_kind;
  logic [31:0]    in_net_in_addr;
  logic [127:0]   in_net_in_data;
  logic           in_net_out_ready;
  logic           in_net_out_rsp_ready;
  logic [255:0]   in_ret_in_data;
  logic [31:0]    in_ret_in_side;
  logic           in_scan_en;
  logic [7:0]     in_scan_in;

  vpe_tile dut (
    .clk                (bus.clk),
    .rst_n              (in_rst_n),
    .issue_valid        (in_issue_valid),
    .issue_bundle       (in_issue_bundle),
    .issue_ready        (bus.issue_ready),
    .barrier_arrive     (bus.barrier_arrive),
    .barrier_release    (in_barrier_release),
    .row_in_valid       (in_row_in_valid),
    .row_in_hops        (in_row_in_hops),
    .row_in_got         (in_row_in_got),
    .row_in_resv        (in_row_in_resv),
    .row_in_data        (in_row_in_data),
    .row_out_valid      (bus.row_out_valid),
    .row_out_hops       (bus.row_out_hops),
    .row_out_got        (bus.row_out_got),
    .row_out_resv       (bus.row_out_resv),
    .row_out_data       (bus.row_out_data),
    .row_wrap_in_valid  (in_row_wrap_in_valid),
    .row_wrap_in_hops   (in_row_wrap_in_hops),
    .row_wrap_in_got    (in_row_wrap_in_got),
    .row_wrap_in_resv   (in_row_wrap_in_resv),
    .row_wrap_in_data   (in_row_wrap_in_data),
    .row_wrap_out_valid (bus.row_wrap_out_valid),
    .row_wrap_out_hops  (bus.row_wrap_out_hops),
    .row_wrap_out_got   (bus.row_wrap_out_got),
    .row_wrap_out_resv  (bus.row_wrap_out_resv),
    .row_wrap_out_data  (bus.row_wrap_out_data),
    .col_in_valid       (in_col_in_valid),
    .col_in_hops        (in_col_in_hops),
    .col_in_got         (in_col_in_got),
    .col_in_resv        (in_col_in_resv),
    .col_in_data        (in_col_in_data),
    .col_out_valid      (bus.col_out_valid),
    .col_out_hops       (bus.col_out_hops),
    .col_out_got        (bus.col_out_got),
    .col_out_resv       (bus.col_out_resv),
    .col_out_data       (bus.col_out_data),
    .col_wrap_in_valid  (in_col_wrap_in_valid),
    .col_wrap_in_hops   (in_col_wrap_in_hops),
    .col_wrap_in_got    (in_col_wrap_in_got),
    .col_wrap_in_resv   (in_col_wrap_in_resv),
    .col_wrap_in_data   (in_col_wrap_in_data),
    .col_wrap_out_valid (bus.col_wrap_out_valid),
    .col_wrap_out_hops  (bus.col_wrap_out_hops),
    .col_wrap_out_got   (bus.col_wrap_out_got),
    .col_wrap_out_resv  (bus.col_wrap_out_resv),
    .col_wrap_out_data  (bus.col_wrap_out_data),
    .net_in_valid       (in_net_in_valid),
    .net_in_kind        (in_net_in_kind),
    .net_in_addr        (in_net_in_addr),
    .net_in_data        (in_net_in_data),
    .net_in_ready       (bus.net_in_ready),
    .net_in_rsp_ready   (bus.net_in_rsp_ready),
    .net_out_valid      (bus.net_out_valid),
    .net_out_kind       (bus.net_out_kind),
    .net_out_addr       (bus.net_out_addr),
    .net_out_data       (bus.net_out_data),
    .net_out_ready      (in_net_out_ready),
    .net_out_rsp_ready  (in_net_out_rsp_ready),
    .ret_in_data        (in_ret_in_data),
    .ret_in_side        (in_ret_in_side),
    .ret_out_data       (bus.ret_out_data),
    .ret_out_side       (bus.ret_out_side),
    .scan_en            (in_scan_en),
    .scan_in            (in_scan_in),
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
  // input copy
  // ==========================================================================

  // The bench's classes write the interface at the falling edge. A static
  // process copies it to the DUT inputs a quarter period later, because a
  // write made through a virtual interface does not always wake the DUT's
  // input logic in the simulator.
  always @(negedge bus.clk) begin
    #(period_ns / 4.0);
    in_rst_n = bus.rst_n;
    in_issue_valid = bus.issue_valid;
    in_issue_bundle = bus.issue_bundle;
    in_barrier_release = bus.barrier_release;
    in_row_in_valid = bus.row_in_valid;
    in_row_in_hops = bus.row_in_hops;
    in_row_in_got = bus.row_in_got;
    in_row_in_resv = bus.row_in_resv;
    in_row_in_data = bus.row_in_data;
    in_row_wrap_in_valid = bus.row_wrap_in_valid;
    in_row_wrap_in_hops = bus.row_wrap_in_hops;
    in_row_wrap_in_got = bus.row_wrap_in_got;
    in_row_wrap_in_resv = bus.row_wrap_in_resv;
    in_row_wrap_in_data = bus.row_wrap_in_data;
    in_col_in_valid = bus.col_in_valid;
    in_col_in_hops = bus.col_in_hops;
    in_col_in_got = bus.col_in_got;
    in_col_in_resv = bus.col_in_resv;
    in_col_in_data = bus.col_in_data;
    in_col_wrap_in_valid = bus.col_wrap_in_valid;
    in_col_wrap_in_hops = bus.col_wrap_in_hops;
    in_col_wrap_in_got = bus.col_wrap_in_got;
    in_col_wrap_in_resv = bus.col_wrap_in_resv;
    in_col_wrap_in_data = bus.col_wrap_in_data;
    in_net_in_valid = bus.net_in_valid;
    in_net_in_kind = bus.net_in_kind;
    in_net_in_addr = bus.net_in_addr;
    in_net_in_data = bus.net_in_data;
    in_net_out_ready = bus.net_out_ready;
    in_net_out_rsp_ready = bus.net_out_rsp_ready;
    in_ret_in_data = bus.ret_in_data;
    in_ret_in_side = bus.ret_in_side;
    in_scan_en = bus.scan_en;
    in_scan_in = bus.scan_in;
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
