// =============================================================================
// vpe_compound_adder.sv : prefix adder giving a + b and a + b + 1
// =============================================================================

module vpe_compound_adder #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  // Kogge-Stone prefix, shared by both sums
  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[level+1][i]  = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][i]  = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  // carries into each bit for carry-in 0 and 1
  logic [WIDTH-1:0] carry_zero;
  logic [WIDTH-1:0] carry_one;

  assign carry_zero = {generate_bits[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_one  = {generate_bits[LEVELS][WIDTH-2:0] | propagate_bits[LEVELS][WIDTH-2:0], 1'b1};

  assign sum          = propagate_bits[0] ^ carry_zero;
  assign sum_plus_one = propagate_bits[0] ^ carry_one;

endmodule
