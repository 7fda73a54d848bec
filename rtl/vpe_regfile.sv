// =============================================================================
// vpe_regfile.sv : vector register file, four reads and two writes
// =============================================================================

module vpe_regfile #(
  parameter int ENTRIES = 16
) (
  input  logic         clk,
  input  logic         scan_en,

  // read ports in R
  input  logic [4:0]   read_a_index,
  input  logic [4:0]   read_b_index,
  input  logic [4:0]   read_c_index,
  input  logic [4:0]   read_v_index,
  output logic [127:0] read_a_data,
  output logic [127:0] read_b_data,
  output logic [127:0] read_c_data,
  output logic [127:0] read_v_data,

  // arithmetic write port, end of E4
  input  logic         arith_write,
  input  logic [4:0]   arith_index,
  input  logic [127:0] arith_data,

  // memory write port and R bypass, W
  input  logic         memory_write,
  input  logic [4:0]   memory_index,
  input  logic [127:0] memory_data
);

  logic [ENTRIES-1:0][127:0] value;

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    vpe_regfile_entry u_entry (
      .clk           (clk),
      .scan_en       (scan_en),
      .arith_enable  (arith_write & (arith_index == 5'(e))),
      .arith_data    (arith_data),
      .memory_enable (memory_write & (memory_index == 5'(e))),
      .memory_data   (memory_data),
      .value         (value[e])
    );
  end

  // read ports with the load bypass
  logic bypass_a;
  logic bypass_b;
  logic bypass_c;
  logic bypass_v;

  assign bypass_a = memory_write & (read_a_index == memory_index);
  assign bypass_b = memory_write & (read_b_index == memory_index);
  assign bypass_c = memory_write & (read_c_index == memory_index);
  assign bypass_v = memory_write & (read_v_index == memory_index);

  // An index at or above ENTRIES selects no entry and reads as zero.
  vpe_regfile_read #(.ENTRIES(ENTRIES)) u_read_a (
    .index       (read_a_index),
    .value       (value),
    .bypass      (bypass_a),
    .bypass_data (memory_data),
    .data        (read_a_data)
  );

  vpe_regfile_read #(.ENTRIES(ENTRIES)) u_read_b (
    .index       (read_b_index),
    .value       (value),
    .bypass      (bypass_b),
    .bypass_data (memory_data),
    .data        (read_b_data)
  );

  vpe_regfile_read #(.ENTRIES(ENTRIES)) u_read_c (
    .index       (read_c_index),
    .value       (value),
    .bypass      (bypass_c),
    .bypass_data (memory_data),
    .data        (read_c_data)
  );

  vpe_regfile_read #(.ENTRIES(ENTRIES)) u_read_v (
    .index       (read_v_index),
    .value       (value),
    .bypass      (bypass_v),
    .bypass_data (memory_data),
    .data        (read_v_data)
  );

endmodule
