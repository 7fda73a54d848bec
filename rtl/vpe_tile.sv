// =============================================================================
// vpe_tile.sv : vector processing tile, top level
// =============================================================================

module vpe_tile #(
  parameter int ENTRIES = 12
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // ===========================================================================
  // Issue
  // ===========================================================================

  logic         row_send_taken;
  logic         col_send_taken;
  logic         row_recv_arrive;
  logic         col_recv_arrive;
  logic         dma_retire;
  logic         dma_bubble;
  logic         generation_valid;
  logic         error_illegal_op;
  logic         error_release_unexpected;

  logic         arith_valid;
  logic [1:0]   arith_op;
  logic [4:0]   arith_rd;
  logic [4:0]   arith_ra;
  logic [4:0]   arith_rb;
  logic [4:0]   arith_rc;
  logic         arith_write;

  logic         memory_load;
  logic         memory_store;
  logic         memory_send_row;
  logic         memory_send_col;
  logic         memory_recv_row;
  logic         memory_recv_col;
  logic         memory_dmaq;
  logic [4:0]   memory_v;
  logic         memory_v_write;
  logic [10:0]  memory_word;

  vpe_issue #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk                      (clk),
    .port_run                 (port_run),
    .core_run                 (core_run),
    .link_valid               (issue_valid),
    .link_bundle              (issue_bundle),
    .link_ready               (issue_ready),
    .barrier_arrive           (barrier_arrive),
    .barrier_release          (barrier_release),
    .row_send_taken           (row_send_taken),
    .col_send_taken           (col_send_taken),
    .row_recv_arrive          (row_recv_arrive),
    .col_recv_arrive          (col_recv_arrive),
    .dma_retire               (dma_retire),
    .dma_bubble               (dma_bubble),
    .generation_valid         (generation_valid),
    .error_illegal_op         (error_illegal_op),
    .error_release_unexpected (error_release_unexpected),
    .arith_valid              (arith_valid),
    .arith_op                 (arith_op),
    .arith_rd                 (arith_rd),
    .arith_ra                 (arith_ra),
    .arith_rb                 (arith_rb),
    .arith_rc                 (arith_rc),
    .arith_write              (arith_write),
    .memory_load              (memory_load),
    .memory_store             (memory_store),
    .memory_send_row          (memory_send_row),
    .memory_send_col          (memory_send_col),
    .memory_recv_row          (memory_recv_row),
    .memory_recv_col          (memory_recv_col),
    .memory_dmaq              (memory_dmaq),
    .memory_v                 (memory_v),
    .memory_v_write           (memory_v_write),
    .memory_word              (memory_word)
  );

  // ===========================================================================
  // Register file
  // ===========================================================================

  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [127:0] operand_c;
  logic [127:0] operand_v;

  logic         lane_result_valid;
  logic [4:0]   lane_result_rd;
  logic [127:0] lane_result;

  logic         result_write;
  logic [4:0]   result_index;
  logic [127:0] result_data;

  vpe_regfile #(
    .ENTRIES (ENTRIES)
  ) u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_a_index (arith_ra),
    .read_b_index (arith_rb),
    .read_c_index (arith_rc),
    .read_v_index (memory_v),
    .read_a_data  (operand_a),
    .read_b_data  (operand_b),
    .read_c_data  (operand_c),
    .read_v_data  (operand_v),
    .arith_write  (lane_result_valid),
    .arith_index  (lane_result_rd),
    .arith_data   (lane_result),
    .memory_write (result_write),
    .memory_index (result_index),
    .memory_data  (result_data)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  // Every lane carries the same write control, so lane 0 drives the
  // arithmetic write port and the others leave theirs open.
  /* verilator lint_off PINCONNECTEMPTY */
  vpe_lane u_lane0 (
    .clk          (clk),
    .core_run     (core_run),
    .issue_valid  (arith_valid),
    .issue_op     (arith_op),
    .issue_rd     (arith_rd),
    .issue_rc     (arith_rc),
    .issue_write  (arith_write),
    .operand_a    (operand_a[31:0]),
    .operand_b    (operand_b[31:0]),
    .operand_c    (operand_c[31:0]),
    .result_valid (lane_result_valid),
    .result_rd    (lane_result_rd),
    .result       (lane_result[31:0])
  );

  vpe_lane u_lane1 (
    .clk          (clk),
    .core_run     (core_run),
    .issue_valid  (arith_valid),
    .issue_op     (arith_op),
    .issue_rd     (arith_rd),
    .issue_rc     (arith_rc),
    .issue_write  (arith_write),
    .operand_a    (operand_a[63:32]),
    .operand_b    (operand_b[63:32]),
    .operand_c    (operand_c[63:32]),
    .result_valid (),
    .result_rd    (),
    .result       (lane_result[63:32])
  );

  vpe_lane u_lane2 (
    .clk          (clk),
    .core_run     (core_run),
    .issue_valid  (arith_valid),
    .issue_op     (arith_op),
    .issue_rd     (arith_rd),
    .issue_rc     (arith_rc),
    .issue_write  (arith_write),
    .operand_a    (operand_a[95:64]),
    .operand_b    (operand_b[95:64]),
    .operand_c    (operand_c[95:64]),
    .result_valid (),
    .result_rd    (),
    .result       (lane_result[95:64])
  );

  vpe_lane u_lane3 (
    .clk          (clk),
    .core_run     (core_run),
    .issue_valid  (arith_valid),
    .issue_op     (arith_op),
    .issue_rd     (arith_rd),
    .issue_rc     (arith_rc),
    .issue_write  (arith_write),
    .operand_a    (operand_a[127:96]),
    .operand_b    (operand_b[127:96]),
    .operand_c    (operand_c[127:96]),
    .result_valid (),
    .result_rd    (),
    .result       (lane_result[127:96])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Memory pipeline
  // ===========================================================================

  logic         lsu_valid;
  logic         lsu_write;
  logic [10:0]  lsu_word;
  logic [127:0] lsu_wdata;
  logic [127:0] lsu_rdata;

  logic         row_send_valid;
  logic         col_send_valid;
  logic [127:0] send_data;
  logic         dmaq_valid;
  logic [127:0] dmaq_descriptor;

  logic         row_recv_pop;
  logic         col_recv_pop;
  logic [127:0] row_recv_data;
  logic [127:0] col_recv_data;

  vpe_mem_pipe u_mem_pipe (
    .clk             (clk),
    .core_run        (core_run),
    .load            (memory_load),
    .store           (memory_store),
    .send_row        (memory_send_row),
    .send_col        (memory_send_col),
    .recv_row        (memory_recv_row),
    .recv_col        (memory_recv_col),
    .dmaq            (memory_dmaq),
    .v               (memory_v),
    .v_write         (memory_v_write),
    .word            (memory_word),
    .v_data          (operand_v),
    .lsu_valid       (lsu_valid),
    .lsu_write       (lsu_write),
    .lsu_word        (lsu_word),
    .lsu_wdata       (lsu_wdata),
    .lsu_rdata       (lsu_rdata),
    .row_send_valid  (row_send_valid),
    .col_send_valid  (col_send_valid),
    .send_data       (send_data),
    .dmaq_valid      (dmaq_valid),
    .dmaq_descriptor (dmaq_descriptor),
    .row_recv_pop    (row_recv_pop),
    .col_recv_pop    (col_recv_pop),
    .row_recv_data   (row_recv_data),
    .col_recv_data   (col_recv_data),
    .result_write    (result_write),
    .result_index    (result_index),
    .result_data     (result_data)
  );

  // ===========================================================================
  // Local store, DMA and network port
  // ===========================================================================

  logic [1:0] ring_enable;

  vpe_memory u_memory (
    .clk                      (clk),
    .core_run                 (core_run),
    .port_run                 (port_run),
    .scan_en                  (scan_en),
    .lsu_valid                (lsu_valid),
    .lsu_write                (lsu_write),
    .lsu_word                 (lsu_word),
    .lsu_wdata                (lsu_wdata),
    .lsu_rdata                (lsu_rdata),
    .dmaq_valid               (dmaq_valid),
    .dmaq_descriptor          (dmaq_descriptor),
    .dma_retire               (dma_retire),
    .dma_bubble               (dma_bubble),
    .generation_valid         (generation_valid),
    .ring_enable              (ring_enable),
    .error_illegal_op         (error_illegal_op),
    .error_release_unexpected (error_release_unexpected),
    .net_in_valid             (net_in_valid),
    .net_in_kind              (net_in_kind),
    .net_in_addr              (net_in_addr),
    .net_in_data              (net_in_data),
    .net_in_ready             (net_in_ready),
    .net_in_rsp_ready         (net_in_rsp_ready),
    .net_out_valid            (net_out_valid),
    .net_out_kind             (net_out_kind),
    .net_out_addr             (net_out_addr),
    .net_out_data             (net_out_data),
    .net_out_ready            (net_out_ready),
    .net_out_rsp_ready        (net_out_rsp_ready)
  );

  // ===========================================================================
  // Rings
  // ===========================================================================

  vpe_ring u_row_ring (
    .clk            (clk),
    .core_run       (core_run),
    .receive_enable (ring_enable[0]),
    .in_valid       (row_in_valid),
    .in_hops        (row_in_hops),
    .in_got         (row_in_got),
    .in_resv        (row_in_resv),
    .in_data        (row_in_data),
    .out_valid      (row_out_valid),
    .out_hops       (row_out_hops),
    .out_got        (row_out_got),
    .out_resv       (row_out_resv),
    .out_data       (row_out_data),
    .send_valid     (row_send_valid),
    .send_data      (send_data),
    .send_taken     (row_send_taken),
    .recv_pop       (row_recv_pop),
    .recv_data      (row_recv_data),
    .recv_arrive    (row_recv_arrive)
  );

  vpe_ring u_col_ring (
    .clk            (clk),
    .core_run       (core_run),
    .receive_enable (ring_enable[1]),
    .in_valid       (col_in_valid),
    .in_hops        (col_in_hops),
    .in_got         (col_in_got),
    .in_resv        (col_in_resv),
    .in_data        (col_in_data),
    .out_valid      (col_out_valid),
    .out_hops       (col_out_hops),
    .out_got        (col_out_got),
    .out_resv       (col_out_resv),
    .out_data       (col_out_data),
    .send_valid     (col_send_valid),
    .send_data      (send_data),
    .send_taken     (col_send_taken),
    .recv_pop       (col_recv_pop),
    .recv_data      (col_recv_data),
    .recv_arrive    (col_recv_arrive)
  );

endmodule
