// =============================================================================
// vpe_tile.sv : vector processing tile, top level
// =============================================================================

module vpe_tile #(
  parameter int ENTRIES = 16
) (
  // clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // issue link
  input  logic         issue_valid,
  input  logic [63:0]  issue_bundle,
  output logic         issue_ready,

  // barrier
  output logic         barrier_arrive,
  input  logic         barrier_release,

  // row ring, forward path
  input  logic         row_in_valid,
  input  logic [2:0]   row_in_hops,
  input  logic [6:0]   row_in_got,
  input  logic         row_in_resv,
  input  logic [127:0] row_in_data,
  output logic         row_out_valid,
  output logic [2:0]   row_out_hops,
  output logic [6:0]   row_out_got,
  output logic         row_out_resv,
  output logic [127:0] row_out_data,

  // row ring, return path
  input  logic         row_wrap_in_valid,
  input  logic [2:0]   row_wrap_in_hops,
  input  logic [6:0]   row_wrap_in_got,
  input  logic         row_wrap_in_resv,
  input  logic [127:0] row_wrap_in_data,
  output logic         row_wrap_out_valid,
  output logic [2:0]   row_wrap_out_hops,
  output logic [6:0]   row_wrap_out_got,
  output logic         row_wrap_out_resv,
  output logic [127:0] row_wrap_out_data,

  // column ring, forward path
  input  logic         col_in_valid,
  input  logic [2:0]   col_in_hops,
  input  logic [6:0]   col_in_got,
  input  logic         col_in_resv,
  input  logic [127:0] col_in_data,
  output logic         col_out_valid,
  output logic [2:0]   col_out_hops,
  output logic [6:0]   col_out_got,
  output logic         col_out_resv,
  output logic [127:0] col_out_data,

  // column ring, return path
  input  logic         col_wrap_in_valid,
  input  logic [2:0]   col_wrap_in_hops,
  input  logic [6:0]   col_wrap_in_got,
  input  logic         col_wrap_in_resv,
  input  logic [127:0] col_wrap_in_data,
  output logic         col_wrap_out_valid,
  output logic [2:0]   col_wrap_out_hops,
  output logic [6:0]   col_wrap_out_got,
  output logic         col_wrap_out_resv,
  output logic [127:0] col_wrap_out_data,

  // network port from the router
  input  logic         net_in_valid,
  input  logic [2:0]   net_in_kind,
  input  logic [31:0]  net_in_addr,
  input  logic [127:0] net_in_data,
  output logic         net_in_ready,
  output logic         net_in_rsp_ready,

  // network port to the router
  output logic         net_out_valid,
  output logic [2:0]   net_out_kind,
  output logic [31:0]  net_out_addr,
  output logic [127:0] net_out_data,
  input  logic         net_out_ready,
  input  logic         net_out_rsp_ready,

  // memory return channel
  input  logic [255:0] ret_in_data,
  input  logic [31:0]  ret_in_side,
  output logic [255:0] ret_out_data,
  output logic [31:0]  ret_out_side,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after synthesis and drive these outputs then.
  assign scan_out = 8'h00;

  // reset pipeline
  logic port_run;
  logic core_run;

  vpe_reset_pipe u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .port_run (port_run),
    .core_run (core_run)
  );

  // return channel
  vpe_return_channel u_return (
    .clk      (clk),
    .in_data  (ret_in_data),
    .in_side  (ret_in_side),
    .out_data (ret_out_data),
    .out_side (ret_out_side)
  );

  // ring return paths
  vpe_ring_wrap u_row_wrap (
    .clk       (clk),
    .in_valid  (row_wrap_in_valid),
    .in_hops   (row_wrap_in_hops),
    .in_got    (row_wrap_in_got),
    .in_resv   (row_wrap_in_resv),
    .in_data   (row_wrap_in_data),
    .out_valid (row_wrap_out_valid),
    .out_hops  (row_wrap_out_hops),
    .out_got   (row_wrap_out_got),
    .out_resv  (row_wrap_out_resv),
    .out_data  (row_wrap_out_data)
  );

  vpe_ring_wrap u_col_wrap (
    .clk       (clk),
    .in_valid  (col_wrap_in_valid),
    .in_hops   (col_wrap_in_hops),
    .in_got    (col_wrap_in_got),
    .in_resv   (col_wrap_in_resv),
    .in_data   (col_wrap_in_data),
    .out_valid (col_wrap_out_valid),
    .out_hops  (col_wrap_out_hops),
    .out_got   (col_wrap_out_got),
    .out_resv  (col_wrap_out_resv),
    .out_data  (col_wrap_out_data)
  );

endmodule
