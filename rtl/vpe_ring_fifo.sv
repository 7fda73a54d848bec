// =============================================================================
// vpe_ring_fifo.sv : four-entry ring word FIFO
// =============================================================================

module vpe_ring_fifo (
  input  logic         clk,
  input  logic         core_run,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic [127:0] head,
  output logic         empty,
  output logic         full
);

  logic [127:0] entry [4];
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   used;

  // pointers
  always_ff @(posedge clk) begin
    if (!core_run) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      used      <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      used <= used + {2'd0, push} - {2'd0, pop};
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  assign head  = entry[read_ptr];
  assign empty = (used == 3'd0);
  assign full  = used[2];

endmodule
