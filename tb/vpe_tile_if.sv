// =============================================================================
// vpe_tile_if.sv : port signals of the tile for the testbench
// =============================================================================

interface vpe_tile_if;

  logic         clk;
  logic         rst_n;
  logic         issue_valid;
  logic [63:0]  issue_bundle;
  logic         issue_ready;
  logic         barrier_arrive;
  logic         barrier_release;
  logic         row_in_valid;
  logic [2:0]   row_in_hops;
  logic [6:0]   row_in_got;
  logic         row_in_resv;
  logic [127:0] row_in_data;
  logic         row_out_valid;
  logic [2:0]   row_out_hops;
  logic [6:0]   row_out_got;
  logic         row_out_resv;
  logic [127:0] row_out_data;
  logic         row_wrap_in_valid;
  logic [2:0]   row_wrap_in_hops;
  logic [6:0]   row_wrap_in_got;
  logic         row_wrap_in_resv;
  logic [127:0] row_wrap_in_data;
  logic         row_wrap_out_valid;
  logic [2:0]   row_wrap_out_hops;
  logic [6:0]   row_wrap_out_got;
  logic         row_wrap_out_resv;
  logic [127:0] row_wrap_out_data;
  logic         col_in_valid;
  logic [2:0]   col_in_hops;
  logic [6:0]   col_in_got;
  logic         col_in_resv;
  logic [127:0] col_in_data;
  logic         col_out_valid;
  logic [2:0]   col_out_hops;
  logic [6:0]   col_out_got;
  logic         col_out_resv;
  logic [127:0] col_out_data;
  logic         col_wrap_in_valid;
  logic [2:0]   col_wrap_in_hops;
  logic [6:0]   col_wrap_in_got;
  logic         col_wrap_in_resv;
  logic [127:0] col_wrap_in_data;
  logic         col_wrap_out_valid;
  logic [2:0]   col_wrap_out_hops;
  logic [6:0]   col_wrap_out_got;
  logic         col_wrap_out_resv;
  logic [127:0] col_wrap_out_data;
  logic         net_in_valid;
  logic [2:0]   net_in_kind;
  logic [31:0]  net_in_addr;
  logic [127:0] net_in_data;
  logic         net_in_ready;
  logic         net_in_rsp_ready;
  logic         net_out_valid;
  logic [2:0]   net_out_kind;
  logic [31:0]  net_out_addr;
  logic [127:0] net_out_data;
  logic         net_out_ready;
  logic         net_out_rsp_ready;
  logic [255:0] ret_in_data;
  logic [31:0]  ret_in_side;
  logic [255:0] ret_out_data;
  logic [31:0]  ret_out_side;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

endinterface
