// =============================================================================
// vpe_ring.sv : ring tap, injection, send buffer and receive FIFO
// =============================================================================

module vpe_ring (
  input  logic         clk,
  input  logic         core_run,
  input  logic         receive_enable,

  // forward input port, unregistered
  input  logic         in_valid,
  input  logic [2:0]   in_hops,
  input  logic [6:0]   in_got,
  input  logic         in_resv,
  input  logic [127:0] in_data,

  // outgoing register, to the forward output port
  output logic         out_valid,
  output logic [2:0]   out_hops,
  output logic [6:0]   out_got,
  output logic         out_resv,
  output logic [127:0] out_data,

  // send, written in stage 2
  input  logic         send_valid,
  input  logic [127:0] send_data,
  output logic         send_taken,

  // receive, popped in X
  input  logic         recv_pop,
  output logic [127:0] recv_data,
  output logic         recv_arrive
);

  logic         capture;
  logic         inject;
  logic         fifo_full;
  logic         send_empty;
  logic [127:0] send_head;
  logic         next_valid;
  logic [2:0]   next_hops;
  logic [6:0]   next_got;
  logic         next_resv;

  // tap and injection decision
  vpe_ring_tap u_tap (
    .clk            (clk),
    .core_run       (core_run),
    .receive_enable (receive_enable),
    .in_valid       (in_valid),
    .in_hops        (in_hops),
    .in_got         (in_got),
    .in_resv        (in_resv),
    .fifo_full      (fifo_full),
    .fifo_pop       (recv_pop & core_run),
    .send_waiting   (!send_empty),
    .capture        (capture),
    .inject         (inject),
    .next_valid     (next_valid),
    .next_hops      (next_hops),
    .next_got       (next_got),
    .next_resv      (next_resv)
  );

  // send buffer
  logic send_unused_full;

  vpe_ring_fifo u_send (
    .clk       (clk),
    .core_run  (core_run),
    .push      (send_valid & core_run),
    .push_data (send_data),
    .pop       (inject),
    .head      (send_head),
    .empty     (send_empty),
    .full      (send_unused_full)
  );

  // Receive FIFO: an entry is held from its capture until the RECV that reads
  // it pops in X, six cycles later, so six entries take a word every cycle.
  logic recv_unused_empty;

  vpe_ring_fifo #(
    .DEPTH (6)
  ) u_recv (
    .clk       (clk),
    .core_run  (core_run),
    .push      (capture),
    .push_data (in_data),
    .pop       (recv_pop & core_run),
    .head      (recv_data),
    .empty     (recv_unused_empty),
    .full      (fifo_full)
  );

  // Outgoing register: no reset, so the ring keeps moving through a reset.
  always_ff @(posedge clk) begin
    out_valid <= next_valid;
    out_hops  <= next_hops;
    out_got   <= next_got;
    out_resv  <= next_resv;
    out_data  <= inject ? send_head : in_data;
  end

  // pulses to issue
  always_ff @(posedge clk) begin
    if (!core_run) begin
      send_taken  <= 1'b0;
      recv_arrive <= 1'b0;
    end else begin
      send_taken  <= inject;
      recv_arrive <= capture;
    end
  end

endmodule
