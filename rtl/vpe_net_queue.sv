// =============================================================================
// vpe_net_queue.sv : four-entry network output queue of one class
// =============================================================================

module vpe_net_queue #(
  parameter int WIDTH = 163
) (
  input  logic             clk,
  input  logic             core_run,

  // space is reserved ahead of the push
  input  logic             reserve,
  output logic             space,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  // head as it will be after this cycle
  input  logic             pop,
  output logic             view_valid,
  output logic [WIDTH-1:0] view_data
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [1:0]                  head;
  logic [1:0]                  tail;
  logic [2:0]                  count;
  logic [2:0]                  used;
  logic [2:0]                  remaining;

  assign tail      = head + count[1:0];
  assign space     = used != 3'(DEPTH);
  assign remaining = count - 3'(pop);

  // The output register loads the head that remains after this cycle's pop.
  // An entry pushed into an empty queue is passed on in the same cycle, which
  // keeps the reservation loop at four cycles and the port at full rate.
  always_comb begin
    view_valid = (remaining != 3'd0) | push;
    if (remaining == 3'd0) begin
      view_data = push_data;
    end else if (pop) begin
      view_data = entry[head + 2'd1];
    end else begin
      view_data = entry[head];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_data;
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!core_run) begin
      head  <= 2'd0;
      count <= 3'd0;
      used  <= 3'd0;
    end else begin
      head  <= head + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
      used  <= used + 3'(reserve) - 3'(pop);
    end
  end

endmodule
