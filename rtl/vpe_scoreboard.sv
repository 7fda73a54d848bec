// =============================================================================
// vpe_scoreboard.sv : register read-after-write distances for issue
// =============================================================================

module vpe_scoreboard #(
  parameter int ENTRIES = 16
) (
  input  logic       clk,
  input  logic       core_run,

  // bundle in D
  input  logic [4:0] read_a,
  input  logic [4:0] read_b,
  input  logic [4:0] read_c,
  input  logic [4:0] read_v,
  output logic       busy_a,
  output logic       busy_b,
  output logic       busy_c,
  output logic       busy_v,

  // writes of the bundle in R
  input  logic       arith_write,
  input  logic [4:0] arith_rd,
  input  logic       memory_write,
  input  logic [4:0] memory_rd
);

  // The bundle in R blocks every read of its destinations and enters the
  // wait rows a cycle later, so the issue enable never reaches this unit.
  // Bit k of a row is set when a reader issuing k cycles from now would be
  // too early. Operand rows cover ra, rb and v, and addend rows cover rc,
  // which the lanes forward from an arithmetic producer at distance 2.
  logic [2:0] operand_wait [ENTRIES];
  logic [1:0] addend_wait  [ENTRIES];

  logic [31:0] operand_busy;
  logic [31:0] addend_busy;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       arith_hit;
    logic       memory_hit;
    logic       any_hit;
    logic [2:0] operand_next;
    logic [1:0] addend_next;

    assign arith_hit  = arith_write & (arith_rd == 5'(e));
    assign memory_hit = memory_write & (memory_rd == 5'(e));
    assign any_hit    = arith_hit | memory_hit;

    // producer distances: arithmetic 5 and 2, memory 4 and 4
    assign operand_next = {arith_hit, operand_wait[e][2:1] | {2{any_hit}}};
    assign addend_next  = {memory_hit, addend_wait[e][1] | memory_hit};

    always_ff @(posedge clk) begin
      if (~core_run) begin
        operand_wait[e] <= 3'b000;
        addend_wait[e]  <= 2'b00;
      end else begin
        operand_wait[e] <= operand_next;
        addend_wait[e]  <= addend_next;
      end
    end

    assign operand_busy[e] = operand_wait[e][0] | any_hit;
    assign addend_busy[e]  = addend_wait[e][0] | any_hit;
  end

  // registers above the file are never written
  for (genvar e = ENTRIES; e < 32; e++) begin : g_absent
    assign operand_busy[e] = 1'b0;
    assign addend_busy[e]  = 1'b0;
  end

  // D checks
  assign busy_a = operand_busy[read_a];
  assign busy_b = operand_busy[read_b];
  assign busy_c = addend_busy[read_c];
  assign busy_v = operand_busy[read_v];

endmodule
