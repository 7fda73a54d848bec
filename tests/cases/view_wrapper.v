// =============================================================================
// view_wrapper.v : registered ports around one vpe_tile
// =============================================================================

module vpe_view_top (
  input          clk,
  input  [39:0]  stimulus,
  output [36:0]  sample
);

  // launch registers, each driving its tile input through the driving cell
  // of the tile's constraints
  wire q_rst_n,
       q_issue_valid,
       q_issue_bundle_63,
       q_issue_bundle_7,
       q_barrier_release,
       q_row_in_valid,
       q_row_in_hops_2,
       q_row_in_got_0,
       q_row_in_resv,
       q_row_in_data_127,
       q_row_in_data_0,
       q_row_wrap_in_valid,
       q_row_wrap_in_hops_2,
       q_row_wrap_in_got_0,
       q_row_wrap_in_resv,
       q_row_wrap_in_data_127,
       q_row_wrap_in_data_0,
       q_col_in_valid,
       q_col_in_hops_2,
       q_col_in_got_0,
       q_col_in_resv,
       q_col_in_data_127,
       q_col_in_data_0,
       q_col_wrap_in_valid,
       q_col_wrap_in_hops_2,
       q_col_wrap_in_got_0,
       q_col_wrap_in_resv,
       q_col_wrap_in_data_127,
       q_col_wrap_in_data_0,
       q_net_in_valid,
       q_net_in_kind_0,
       q_net_in_addr_19,
       q_net_in_data_127,
       q_net_in_data_0,
       q_net_out_ready,
       q_net_out_rsp_ready,
       q_ret_in_data_255,
       q_ret_in_data_0,
       q_ret_in_side_31,
       q_ret_in_side_0;
  wire rst_n, issue_valid, issue_bundle_63, issue_bundle_7,
       barrier_release, row_in_valid, row_in_hops_2, row_in_got_0,
       row_in_resv, row_in_data_127, row_in_data_0, row_wrap_in_valid,
       row_wrap_in_hops_2, row_wrap_in_got_0, row_wrap_in_resv, row_wrap_in_data_127,
       row_wrap_in_data_0, col_in_valid, col_in_hops_2, col_in_got_0,
       col_in_resv, col_in_data_127, col_in_data_0, col_wrap_in_valid,
       col_wrap_in_hops_2, col_wrap_in_got_0, col_wrap_in_resv, col_wrap_in_data_127,
       col_wrap_in_data_0, net_in_valid, net_in_kind_0, net_in_addr_19,
       net_in_data_127, net_in_data_0, net_out_ready, net_out_rsp_ready,
       ret_in_data_255, ret_in_data_0, ret_in_side_31, ret_in_side_0;

  DFFHQNx1_ASAP7_75t_L launch_rst_n (.CLK(clk), .D(stimulus[0]), .QN(q_rst_n));

  BUFx4_ASAP7_75t_R drive_rst_n (.A(q_rst_n), .Y(rst_n));
  DFFHQNx1_ASAP7_75t_L launch_issue_valid (.CLK(clk), .D(stimulus[1]), .QN(q_issue_valid));
  BUFx4_ASAP7_75t_R drive_issue_valid (.A(q_issue_valid), .Y(issue_valid));
  DFFHQNx1_ASAP7_75t_L launch_issue_bundle_63 (.CLK(clk), .D(stimulus[2]), .QN(q_issue_bundle_63));
  BUFx4_ASAP7_75t_R drive_issue_bundle_63 (.A(q_issue_bundle_63), .Y(issue_bundle_63));
  DFFHQNx1_ASAP7_75t_L launch_issue_bundle_7 (.CLK(clk), .D(stimulus[3]), .QN(q_issue_bundle_7));
  BUFx4_ASAP7_75t_R drive_issue_bundle_7 (.A(q_issue_bundle_7), .Y(issue_bundle_7));
  DFFHQNx1_ASAP7_75t_L launch_barrier_release (.CLK(clk), .D(stimulus[4]), .QN(q_barrier_release));
  BUFx4_ASAP7_75t_R drive_barrier_release (.A(q_barrier_release), .Y(barrier_release));
  DFFHQNx1_ASAP7_75t_L launch_row_in_valid (.CLK(clk), .D(stimulus[5]), .QN(q_row_in_valid));
  BUFx4_ASAP7_75t_R drive_row_in_valid (.A(q_row_in_valid), .Y(row_in_valid));
  DFFHQNx1_ASAP7_75t_L launch_row_in_hops_2 (.CLK(clk), .D(stimulus[6]), .QN(q_row_in_hops_2));
  BUFx4_ASAP7_75t_R drive_row_in_hops_2 (.A(q_row_in_hops_2), .Y(row_in_hops_2));
  DFFHQNx1_ASAP7_75t_L launch_row_in_got_0 (.CLK(clk), .D(stimulus[7]), .QN(q_row_in_got_0));
  BUFx4_ASAP7_75t_R drive_row_in_got_0 (.A(q_row_in_got_0), .Y(row_in_got_0));
  DFFHQNx1_ASAP7_75t_L launch_row_in_resv (.CLK(clk), .D(stimulus[8]), .QN(q_row_in_resv));
  BUFx4_ASAP7_75t_R drive_row_in_resv (.A(q_row_in_resv), .Y(row_in_resv));
  DFFHQNx1_ASAP7_75t_L launch_row_in_data_127 (.CLK(clk), .D(stimulus[9]), .QN(q_row_in_data_127));
  BUFx4_ASAP7_75t_R drive_row_in_data_127 (.A(q_row_in_data_127), .Y(row_in_data_127));
  DFFHQNx1_ASAP7_75t_L launch_row_in_data_0 (.CLK(clk), .D(stimulus[10]), .QN(q_row_in_data_0));
  BUFx4_ASAP7_75t_R drive_row_in_data_0 (.A(q_row_in_data_0), .Y(row_in_data_0));
  DFFHQNx1_ASAP7_75t_L launch_row_wrap_in_valid (.CLK(clk), .D(stimulus[11]), .QN(q_row_wrap_in_valid));
  BUFx4_ASAP7_75t_R drive_row_wrap_in_valid (.A(q_row_wrap_in_valid), .Y(row_wrap_in_valid));
  DFFHQNx1_ASAP7_75t_L launch_row_wrap_in_hops_2 (.CLK(clk), .D(stimulus[12]), .QN(q_row_wrap_in_hops_2));
  BUFx4_ASAP7_75t_R drive_row_wrap_in_hops_2 (.A(q_row_wrap_in_hops_2), .Y(row_wrap_in_hops_2));
  DFFHQNx1_ASAP7_75t_L launch_row_wrap_in_got_0 (.CLK(clk), .D(stimulus[13]), .QN(q_row_wrap_in_got_0));
  BUFx4_ASAP7_75t_R drive_row_wrap_in_got_0 (.A(q_row_wrap_in_got_0), .Y(row_wrap_in_got_0));
  DFFHQNx1_ASAP7_75t_L launch_row_wrap_in_resv (.CLK(clk), .D(stimulus[14]), .QN(q_row_wrap_in_resv));
  BUFx4_ASAP7_75t_R drive_row_wrap_in_resv (.A(q_row_wrap_in_resv), .Y(row_wrap_in_resv));
  DFFHQNx1_ASAP7_75t_L launch_row_wrap_in_data_127 (.CLK(clk), .D(stimulus[15]), .QN(q_row_wrap_in_data_127));
  BUFx4_ASAP7_75t_R drive_row_wrap_in_data_127 (.A(q_row_wrap_in_data_127), .Y(row_wrap_in_data_127));
  DFFHQNx1_ASAP7_75t_L launch_row_wrap_in_data_0 (.CLK(clk), .D(stimulus[16]), .QN(q_row_wrap_in_data_0));
  BUFx4_ASAP7_75t_R drive_row_wrap_in_data_0 (.A(q_row_wrap_in_data_0), .Y(row_wrap_in_data_0));
  DFFHQNx1_ASAP7_75t_L launch_col_in_valid (.CLK(clk), .D(stimulus[17]), .QN(q_col_in_valid));
  BUFx4_ASAP7_75t_R drive_col_in_valid (.A(q_col_in_valid), .Y(col_in_valid));
  DFFHQNx1_ASAP7_75t_L launch_col_in_hops_2 (.CLK(clk), .D(stimulus[18]), .QN(q_col_in_hops_2));
  BUFx4_ASAP7_75t_R drive_col_in_hops_2 (.A(q_col_in_hops_2), .Y(col_in_hops_2));
  DFFHQNx1_ASAP7_75t_L launch_col_in_got_0 (.CLK(clk), .D(stimulus[19]), .QN(q_col_in_got_0));
  BUFx4_ASAP7_75t_R drive_col_in_got_0 (.A(q_col_in_got_0), .Y(col_in_got_0));
  DFFHQNx1_ASAP7_75t_L launch_col_in_resv (.CLK(clk), .D(stimulus[20]), .QN(q_col_in_resv));
  BUFx4_ASAP7_75t_R drive_col_in_resv (.A(q_col_in_resv), .Y(col_in_resv));
  DFFHQNx1_ASAP7_75t_L launch_col_in_data_127 (.CLK(clk), .D(stimulus[21]), .QN(q_col_in_data_127));
  BUFx4_ASAP7_75t_R drive_col_in_data_127 (.A(q_col_in_data_127), .Y(col_in_data_127));
  DFFHQNx1_ASAP7_75t_L launch_col_in_data_0 (.CLK(clk), .D(stimulus[22]), .QN(q_col_in_data_0));
  BUFx4_ASAP7_75t_R drive_col_in_data_0 (.A(q_col_in_data_0), .Y(col_in_data_0));
  DFFHQNx1_ASAP7_75t_L launch_col_wrap_in_valid (.CLK(clk), .D(stimulus[23]), .QN(q_col_wrap_in_valid));
  BUFx4_ASAP7_75t_R drive_col_wrap_in_valid (.A(q_col_wrap_in_valid), .Y(col_wrap_in_valid));
  DFFHQNx1_ASAP7_75t_L launch_col_wrap_in_hops_2 (.CLK(clk), .D(stimulus[24]), .QN(q_col_wrap_in_hops_2));
  BUFx4_ASAP7_75t_R drive_col_wrap_in_hops_2 (.A(q_col_wrap_in_hops_2), .Y(col_wrap_in_hops_2));
  DFFHQNx1_ASAP7_75t_L launch_col_wrap_in_got_0 (.CLK(clk), .D(stimulus[25]), .QN(q_col_wrap_in_got_0));
  BUFx4_ASAP7_75t_R drive_col_wrap_in_got_0 (.A(q_col_wrap_in_got_0), .Y(col_wrap_in_got_0));
  DFFHQNx1_ASAP7_75t_L launch_col_wrap_in_resv (.CLK(clk), .D(stimulus[26]), .QN(q_col_wrap_in_resv));
  BUFx4_ASAP7_75t_R drive_col_wrap_in_resv (.A(q_col_wrap_in_resv), .Y(col_wrap_in_resv));
  DFFHQNx1_ASAP7_75t_L launch_col_wrap_in_data_127 (.CLK(clk), .D(stimulus[27]), .QN(q_col_wrap_in_data_127));
  BUFx4_ASAP7_75t_R drive_col_wrap_in_data_127 (.A(q_col_wrap_in_data_127), .Y(col_wrap_in_data_127));
  DFFHQNx1_ASAP7_75t_L launch_col_wrap_in_data_0 (.CLK(clk), .D(stimulus[28]), .QN(q_col_wrap_in_data_0));
  BUFx4_ASAP7_75t_R drive_col_wrap_in_data_0 (.A(q_col_wrap_in_data_0), .Y(col_wrap_in_data_0));
  DFFHQNx1_ASAP7_75t_L launch_net_in_valid (.CLK(clk), .D(stimulus[29]), .QN(q_net_in_valid));
  BUFx4_ASAP7_75t_R drive_net_in_valid (.A(q_net_in_valid), .Y(net_in_valid));
  DFFHQNx1_ASAP7_75t_L launch_net_in_kind_0 (.CLK(clk), .D(stimulus[30]), .QN(q_net_in_kind_0));
  BUFx4_ASAP7_75t_R drive_net_in_kind_0 (.A(q_net_in_kind_0), .Y(net_in_kind_0));
  DFFHQNx1_ASAP7_75t_L launch_net_in_addr_19 (.CLK(clk), .D(stimulus[31]), .QN(q_net_in_addr_19));
  BUFx4_ASAP7_75t_R drive_net_in_addr_19 (.A(q_net_in_addr_19), .Y(net_in_addr_19));
  DFFHQNx1_ASAP7_75t_L launch_net_in_data_127 (.CLK(clk), .D(stimulus[32]), .QN(q_net_in_data_127));
  BUFx4_ASAP7_75t_R drive_net_in_data_127 (.A(q_net_in_data_127), .Y(net_in_data_127));
  DFFHQNx1_ASAP7_75t_L launch_net_in_data_0 (.CLK(clk), .D(stimulus[33]), .QN(q_net_in_data_0));
  BUFx4_ASAP7_75t_R drive_net_in_data_0 (.A(q_net_in_data_0), .Y(net_in_data_0));
  DFFHQNx1_ASAP7_75t_L launch_net_out_ready (.CLK(clk), .D(stimulus[34]), .QN(q_net_out_ready));
  BUFx4_ASAP7_75t_R drive_net_out_ready (.A(q_net_out_ready), .Y(net_out_ready));
  DFFHQNx1_ASAP7_75t_L launch_net_out_rsp_ready (.CLK(clk), .D(stimulus[35]), .QN(q_net_out_rsp_ready));
  BUFx4_ASAP7_75t_R drive_net_out_rsp_ready (.A(q_net_out_rsp_ready), .Y(net_out_rsp_ready));
  DFFHQNx1_ASAP7_75t_L launch_ret_in_data_255 (.CLK(clk), .D(stimulus[36]), .QN(q_ret_in_data_255));
  BUFx4_ASAP7_75t_R drive_ret_in_data_255 (.A(q_ret_in_data_255), .Y(ret_in_data_255));
  DFFHQNx1_ASAP7_75t_L launch_ret_in_data_0 (.CLK(clk), .D(stimulus[37]), .QN(q_ret_in_data_0));
  BUFx4_ASAP7_75t_R drive_ret_in_data_0 (.A(q_ret_in_data_0), .Y(ret_in_data_0));
  DFFHQNx1_ASAP7_75t_L launch_ret_in_side_31 (.CLK(clk), .D(stimulus[38]), .QN(q_ret_in_side_31));
  BUFx4_ASAP7_75t_R drive_ret_in_side_31 (.A(q_ret_in_side_31), .Y(ret_in_side_31));
  DFFHQNx1_ASAP7_75t_L launch_ret_in_side_0 (.CLK(clk), .D(stimulus[39]), .QN(q_ret_in_side_0));
  BUFx4_ASAP7_75t_R drive_ret_in_side_0 (.A(q_ret_in_side_0), .Y(ret_in_side_0));

  // tile outputs
  wire issue_ready;
  wire barrier_arrive;
  wire row_out_valid;
  wire [2:0] row_out_hops;
  wire [6:0] row_out_got;
  wire row_out_resv;
  wire [127:0] row_out_data;
  wire row_wrap_out_valid;
  wire [2:0] row_wrap_out_hops;
  wire [6:0] row_wrap_out_got;
  wire row_wrap_out_resv;
  wire [127:0] row_wrap_out_data;
  wire col_out_valid;
  wire [2:0] col_out_hops;
  wire [6:0] col_out_got;
  wire col_out_resv;
  wire [127:0] col_out_data;
  wire col_wrap_out_valid;
  wire [2:0] col_wrap_out_hops;
  wire [6:0] col_wrap_out_got;
  wire col_wrap_out_resv;
  wire [127:0] col_wrap_out_data;
  wire net_in_ready;
  wire net_in_rsp_ready;
  wire net_out_valid;
  wire [2:0] net_out_kind;
  wire [31:0] net_out_addr;
  wire [127:0] net_out_data;
  wire [255:0] ret_out_data;
  wire [31:0] ret_out_side;

  // capture registers
  DFFHQNx1_ASAP7_75t_L capture_issue_ready (.CLK(clk), .D(issue_ready), .QN(sample[0]));
  DFFHQNx1_ASAP7_75t_L capture_barrier_arrive (.CLK(clk), .D(barrier_arrive), .QN(sample[1]));
  DFFHQNx1_ASAP7_75t_L capture_row_out_valid (.CLK(clk), .D(row_out_valid), .QN(sample[2]));
  DFFHQNx1_ASAP7_75t_L capture_row_out_hops_2 (.CLK(clk), .D(row_out_hops[2]), .QN(sample[3]));
  DFFHQNx1_ASAP7_75t_L capture_row_out_got_0 (.CLK(clk), .D(row_out_got[0]), .QN(sample[4]));
  DFFHQNx1_ASAP7_75t_L capture_row_out_resv (.CLK(clk), .D(row_out_resv), .QN(sample[5]));
  DFFHQNx1_ASAP7_75t_L capture_row_out_data_127 (.CLK(clk), .D(row_out_data[127]), .QN(sample[6]));
  DFFHQNx1_ASAP7_75t_L capture_row_out_data_0 (.CLK(clk), .D(row_out_data[0]), .QN(sample[7]));
  DFFHQNx1_ASAP7_75t_L capture_row_wrap_out_valid (.CLK(clk), .D(row_wrap_out_valid), .QN(sample[8]));
  DFFHQNx1_ASAP7_75t_L capture_row_wrap_out_hops_2 (.CLK(clk), .D(row_wrap_out_hops[2]), .QN(sample[9]));
  DFFHQNx1_ASAP7_75t_L capture_row_wrap_out_got_0 (.CLK(clk), .D(row_wrap_out_got[0]), .QN(sample[10]));
  DFFHQNx1_ASAP7_75t_L capture_row_wrap_out_resv (.CLK(clk), .D(row_wrap_out_resv), .QN(sample[11]));
  DFFHQNx1_ASAP7_75t_L capture_row_wrap_out_data_127 (.CLK(clk), .D(row_wrap_out_data[127]), .QN(sample[12]));
  DFFHQNx1_ASAP7_75t_L capture_row_wrap_out_data_0 (.CLK(clk), .D(row_wrap_out_data[0]), .QN(sample[13]));
  DFFHQNx1_ASAP7_75t_L capture_col_out_valid (.CLK(clk), .D(col_out_valid), .QN(sample[14]));
  DFFHQNx1_ASAP7_75t_L capture_col_out_hops_2 (.CLK(clk), .D(col_out_hops[2]), .QN(sample[15]));
  DFFHQNx1_ASAP7_75t_L capture_col_out_got_0 (.CLK(clk), .D(col_out_got[0]), .QN(sample[16]));
  DFFHQNx1_ASAP7_75t_L capture_col_out_resv (.CLK(clk), .D(col_out_resv), .QN(sample[17]));
  DFFHQNx1_ASAP7_75t_L capture_col_out_data_127 (.CLK(clk), .D(col_out_data[127]), .QN(sample[18]));
  DFFHQNx1_ASAP7_75t_L capture_col_out_data_0 (.CLK(clk), .D(col_out_data[0]), .QN(sample[19]));
  DFFHQNx1_ASAP7_75t_L capture_col_wrap_out_valid (.CLK(clk), .D(col_wrap_out_valid), .QN(sample[20]));
  DFFHQNx1_ASAP7_75t_L capture_col_wrap_out_hops_2 (.CLK(clk), .D(col_wrap_out_hops[2]), .QN(sample[21]));
  DFFHQNx1_ASAP7_75t_L capture_col_wrap_out_got_0 (.CLK(clk), .D(col_wrap_out_got[0]), .QN(sample[22]));
  DFFHQNx1_ASAP7_75t_L capture_col_wrap_out_resv (.CLK(clk), .D(col_wrap_out_resv), .QN(sample[23]));
  DFFHQNx1_ASAP7_75t_L capture_col_wrap_out_data_127 (.CLK(clk), .D(col_wrap_out_data[127]), .QN(sample[24]));
  DFFHQNx1_ASAP7_75t_L capture_col_wrap_out_data_0 (.CLK(clk), .D(col_wrap_out_data[0]), .QN(sample[25]));
  DFFHQNx1_ASAP7_75t_L capture_net_in_ready (.CLK(clk), .D(net_in_ready), .QN(sample[26]));
  DFFHQNx1_ASAP7_75t_L capture_net_in_rsp_ready (.CLK(clk), .D(net_in_rsp_ready), .QN(sample[27]));
  DFFHQNx1_ASAP7_75t_L capture_net_out_valid (.CLK(clk), .D(net_out_valid), .QN(sample[28]));
  DFFHQNx1_ASAP7_75t_L capture_net_out_kind_2 (.CLK(clk), .D(net_out_kind[2]), .QN(sample[29]));
  DFFHQNx1_ASAP7_75t_L capture_net_out_addr_0 (.CLK(clk), .D(net_out_addr[0]), .QN(sample[30]));
  DFFHQNx1_ASAP7_75t_L capture_net_out_data_127 (.CLK(clk), .D(net_out_data[127]), .QN(sample[31]));
  DFFHQNx1_ASAP7_75t_L capture_net_out_data_0 (.CLK(clk), .D(net_out_data[0]), .QN(sample[32]));
  DFFHQNx1_ASAP7_75t_L capture_ret_out_data_255 (.CLK(clk), .D(ret_out_data[255]), .QN(sample[33]));
  DFFHQNx1_ASAP7_75t_L capture_ret_out_data_0 (.CLK(clk), .D(ret_out_data[0]), .QN(sample[34]));
  DFFHQNx1_ASAP7_75t_L capture_ret_out_side_31 (.CLK(clk), .D(ret_out_side[31]), .QN(sample[35]));
  DFFHQNx1_ASAP7_75t_L capture_ret_out_side_0 (.CLK(clk), .D(ret_out_side[0]), .QN(sample[36]));

  // tile, other inputs tied low
  vpe_tile u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .issue_bundle({issue_bundle_63, 55'b0, issue_bundle_7, 7'b0}),
    .barrier_release(barrier_release),
    .row_in_valid(row_in_valid),
    .row_in_hops({row_in_hops_2, 2'b0}),
    .row_in_got({6'b0, row_in_got_0}),
    .row_in_resv(row_in_resv),
    .row_in_data({row_in_data_127, 126'b0, row_in_data_0}),
    .row_wrap_in_valid(row_wrap_in_valid),
    .row_wrap_in_hops({row_wrap_in_hops_2, 2'b0}),
    .row_wrap_in_got({6'b0, row_wrap_in_got_0}),
    .row_wrap_in_resv(row_wrap_in_resv),
    .row_wrap_in_data({row_wrap_in_data_127, 126'b0, row_wrap_in_data_0}),
    .col_in_valid(col_in_valid),
    .col_in_hops({col_in_hops_2, 2'b0}),
    .col_in_got({6'b0, col_in_got_0}),
    .col_in_resv(col_in_resv),
    .col_in_data({col_in_data_127, 126'b0, col_in_data_0}),
    .col_wrap_in_valid(col_wrap_in_valid),
    .col_wrap_in_hops({col_wrap_in_hops_2, 2'b0}),
    .col_wrap_in_got({6'b0, col_wrap_in_got_0}),
    .col_wrap_in_resv(col_wrap_in_resv),
    .col_wrap_in_data({col_wrap_in_data_127, 126'b0, col_wrap_in_data_0}),
    .net_in_valid(net_in_valid),
    .net_in_kind({2'b0, net_in_kind_0}),
    .net_in_addr({12'b0, net_in_addr_19, 19'b0}),
    .net_in_data({net_in_data_127, 126'b0, net_in_data_0}),
    .net_out_ready(net_out_ready),
    .net_out_rsp_ready(net_out_rsp_ready),
    .ret_in_data({ret_in_data_255, 254'b0, ret_in_data_0}),
    .ret_in_side({ret_in_side_31, 30'b0, ret_in_side_0}),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .issue_ready(issue_ready),
    .barrier_arrive(barrier_arrive),
    .row_out_valid(row_out_valid),
    .row_out_hops(row_out_hops),
    .row_out_got(row_out_got),
    .row_out_resv(row_out_resv),
    .row_out_data(row_out_data),
    .row_wrap_out_valid(row_wrap_out_valid),
    .row_wrap_out_hops(row_wrap_out_hops),
    .row_wrap_out_got(row_wrap_out_got),
    .row_wrap_out_resv(row_wrap_out_resv),
    .row_wrap_out_data(row_wrap_out_data),
    .col_out_valid(col_out_valid),
    .col_out_hops(col_out_hops),
    .col_out_got(col_out_got),
    .col_out_resv(col_out_resv),
    .col_out_data(col_out_data),
    .col_wrap_out_valid(col_wrap_out_valid),
    .col_wrap_out_hops(col_wrap_out_hops),
    .col_wrap_out_got(col_wrap_out_got),
    .col_wrap_out_resv(col_wrap_out_resv),
    .col_wrap_out_data(col_wrap_out_data),
    .net_in_ready(net_in_ready),
    .net_in_rsp_ready(net_in_rsp_ready),
    .net_out_valid(net_out_valid),
    .net_out_kind(net_out_kind),
    .net_out_addr(net_out_addr),
    .net_out_data(net_out_data),
    .ret_out_data(ret_out_data),
    .ret_out_side(ret_out_side),
    .scan_out()
  );

endmodule
