// =============================================================================
// vpe_net_input.sv : two-entry network input buffer of one class
// =============================================================================

module vpe_net_input #(
  parameter int WIDTH = 148
) (
  input  logic             clk,
  input  logic             core_run,
  input  logic             port_run,

  // from the router
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // head
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [1:0][WIDTH-1:0] entry;
  logic                  head;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  push;
  logic                  tail;

  assign push       = in_valid & in_ready;
  assign tail       = head ^ count[0];
  assign head_valid = count != 2'd0;
  assign head_data  = entry[head];

  always_comb begin
    count_next = count + 2'(push) - 2'(pop & head_valid);
    if (!core_run) begin
      count_next = 2'd0;
    end
  end

  // entries, captured straight from the port
  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      head <= 1'b0;
    end else if (pop & head_valid) begin
      head <= ~head;
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
  end

  // Ready is high only when an entry is certain to be free in the next cycle,
  // whatever the head does then. It is cleared by the first reset register.
  always_ff @(posedge clk) begin
    if (!port_run) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= count_next != 2'd2;
    end
  end

endmodule
