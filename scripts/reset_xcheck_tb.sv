// =============================================================================
// reset_xcheck_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         issue_valid = 1'b0;
  logic [63:0]  issue_bundle = '0;
  logic         barrier_release = 1'b0;
  logic [139:0] row_in = '0;
  logic [139:0] row_wrap_in = '0;
  logic [139:0] col_in = '0;
  logic [139:0] col_wrap_in = '0;
  logic         net_in_valid = 1'b0;
  logic [2:0]   net_in_kind = '0;
  logic [31:0]  net_in_addr = '0;
  logic [127:0] net_in_data = '0;
  logic         net_out_ready = 1'b1;
  logic         net_out_rsp_ready = 1'b1;
  logic [255:0] ret_in_data = '0;
  logic [31:0]  ret_in_side = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  wire          issue_ready;
  wire          barrier_arrive;
  wire [139:0]  row_out;
  wire [139:0]  row_wrap_out;
  wire [139:0]  col_out;
  wire [139:0]  col_wrap_out;
  wire          net_in_ready;
  wire          net_in_rsp_ready;
  wire          net_out_valid;
  wire [2:0]    net_out_kind;
  wire [31:0]   net_out_addr;
  wire [127:0]  net_out_data;
  wire [255:0]  ret_out_data;
  wire [31:0]   ret_out_side;
  wire [7:0]    scan_out;

  vpe_tile dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue_valid        (issue_valid),
    .issue_bundle       (issue_bundle),
    .issue_ready        (issue_ready),
    .barrier_arrive     (barrier_arrive),
    .barrier_release    (barrier_release),
    .row_in_valid       (row_in[139]),
    .row_in_hops        (row_in[138:136]),
    .row_in_got         (row_in[135:129]),
    .row_in_resv        (row_in[128]),
    .row_in_data        (row_in[127:0]),
    .row_out_valid      (row_out[139]),
    .row_out_hops       (row_out[138:136]),
    .row_out_got        (row_out[135:129]),
    .row_out_resv       (row_out[128]),
    .row_out_data       (row_out[127:0]),
    .row_wrap_in_valid  (row_wrap_in[139]),
    .row_wrap_in_hops   (row_wrap_in[138:136]),
    .row_wrap_in_got    (row_wrap_in[135:129]),
    .row_wrap_in_resv   (row_wrap_in[128]),
    .row_wrap_in_data   (row_wrap_in[127:0]),
    .row_wrap_out_valid (row_wrap_out[139]),
    .row_wrap_out_hops  (row_wrap_out[138:136]),
    .row_wrap_out_got   (row_wrap_out[135:129]),
    .row_wrap_out_resv  (row_wrap_out[128]),
    .row_wrap_out_data  (row_wrap_out[127:0]),
    .col_in_valid       (col_in[139]),
    .col_in_hops        (col_in[138:136]),
    .col_in_got         (col_in[135:129]),
    .col_in_resv        (col_in[128]),
    .col_in_data        (col_in[127:0]),
    .col_out_valid      (col_out[139]),
    .col_out_hops       (col_out[138:136]),
    .col_out_got        (col_out[135:129]),
    .col_out_resv       (col_out[128]),
    .col_out_data       (col_out[127:0]),
    .col_wrap_in_valid  (col_wrap_in[139]),
    .col_wrap_in_hops   (col_wrap_in[138:136]),
    .col_wrap_in_got    (col_wrap_in[135:129]),
    .col_wrap_in_resv   (col_wrap_in[128]),
    .col_wrap_in_data   (col_wrap_in[127:0]),
    .col_wrap_out_valid (col_wrap_out[139]),
    .col_wrap_out_hops  (col_wrap_out[138:136]),
    .col_wrap_out_got   (col_wrap_out[135:129]),
    .col_wrap_out_resv  (col_wrap_out[128]),
    .col_wrap_out_data  (col_wrap_out[127:0]),
    .net_in_valid       (net_in_valid),
    .net_in_kind        (net_in_kind),
    .net_in_addr        (net_in_addr),
    .net_in_data        (net_in_data),
    .net_in_ready       (net_in_ready),
    .net_in_rsp_ready   (net_in_rsp_ready),
    .net_out_valid      (net_out_valid),
    .net_out_kind       (net_out_kind),
    .net_out_addr       (net_out_addr),
    .net_out_data       (net_out_data),
    .net_out_ready      (net_out_ready),
    .net_out_rsp_ready  (net_out_rsp_ready),
    .ret_in_data        (ret_in_data),
    .ret_in_side        (ret_in_side),
    .ret_out_data       (ret_out_data),
    .ret_out_side       (ret_out_side),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #0.588 clk = ~clk;

  // control outputs
  wire [15:0] control = {issue_ready, barrier_arrive, net_in_ready, net_in_rsp_ready,
                         net_out_valid, net_out_kind,
                         row_out[139], row_out[138:136], row_wrap_out[139],
                         col_out[139], col_wrap_out[139], 1'b0};

  integer cycle;
  integer failures;

  initial begin
    failures = 0;
    for (cycle = 0; cycle < 6; cycle = cycle + 1) begin
      @(posedge clk);
    end
    rst_n = 1'b1;
    for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
      @(posedge clk);
    end

    // every control output is known from here on
    for (cycle = 0; cycle < 20; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        $display("XCHECK unknown control output at cycle %0d: %b", cycle, control);
        failures = failures + 1;
      end
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", failures);
    end
    $finish;
  end

endmodule
