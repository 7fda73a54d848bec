// =============================================================================
// vpe_skid_buffer.sv : two-entry skid buffer of the issue link
// =============================================================================

module vpe_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             port_run,
  input  logic             core_run,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             accept;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             head_valid_next;
  logic             second_valid_next;
  logic [WIDTH-1:0] head_refill;
  logic [WIDTH-1:0] head_hold;

  assign accept = in_valid & in_ready;

  // occupancy
  always_comb begin
    if (pop) begin
      head_valid_next   = second_valid | accept;
      second_valid_next = 1'b0;
    end else begin
      head_valid_next   = head_valid | accept;
      second_valid_next = second_valid | (head_valid & accept);
    end
  end

  always_ff @(posedge clk) begin
    head_valid   <= core_run & head_valid_next;
    second_valid <= core_run & second_valid_next;
  end

  // The ready register looks at the next occupancy, so the link runs at one
  // bundle a cycle. It follows port_run, which drops a cycle ahead of
  // core_run, and it rises again only once the buffer is cleared.
  always_ff @(posedge clk) begin
    in_ready <= port_run & ~(core_run & second_valid_next);
  end

  // head register (L)
  assign head_refill = second_valid ? second_data : in_data;
  assign head_hold   = head_valid ? head_data : in_data;

  always_ff @(posedge clk) begin
    head_data <= pop ? head_refill : head_hold;
  end

  // No bundle is accepted while the second entry is full, because in_ready
  // is low then. The entry therefore loads whenever it is empty, which keeps
  // the pop off its enables.
  always_ff @(posedge clk) begin
    if (~second_valid) begin
      second_data <= in_data;
    end
  end

endmodule
