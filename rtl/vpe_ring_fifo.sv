// =============================================================================
// vpe_ring_fifo.sv : ring word FIFO
// =============================================================================

module vpe_ring_fifo #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         core_run,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic [127:0] head,
  output logic         empty,
  output logic         full
);

  localparam int PTR_BITS  = $clog2(DEPTH);
  localparam int USED_BITS = $clog2(DEPTH + 1);

  logic [127:0]         entry [DEPTH];
  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [USED_BITS-1:0] used;

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(DEPTH - 1)) ? '0 : ptr + PTR_BITS'(1);
  endfunction

  // pointers
  always_ff @(posedge clk) begin
    if (!core_run) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      if (push) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      used <= used + USED_BITS'(push) - USED_BITS'(pop);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  assign head  = entry[read_ptr];
  assign empty = (used == '0);
  assign full  = (used == USED_BITS'(DEPTH));

endmodule
