// =============================================================================
// vpe_ring_tap.sv : ring receive tap, injection and reservation
// =============================================================================

module vpe_ring_tap (
  input  logic       clk,
  input  logic       core_run,
  input  logic       receive_enable,

  // incoming word, unregistered
  input  logic       in_valid,
  input  logic [2:0] in_hops,
  input  logic [6:0] in_got,
  input  logic       in_resv,

  // buffers
  input  logic       fifo_full,
  input  logic       fifo_pop,
  input  logic       send_waiting,
  output logic       capture,
  output logic       inject,

  // outgoing word, to the outgoing register
  output logic       next_valid,
  output logic [2:0] next_hops,
  output logic [6:0] next_got,
  output logic       next_resv
);

  // ===========================================================================
  // Registered state
  // ===========================================================================

  logic [3:0]       slot;          // free-running, repeats with the lap
  logic             settled;       // one lap since reset
  logic [6:0]       blocked;       // bit d-1: sender d taps upstream
  logic [6:0][3:0]  refused_slot;
  logic [15:0]      resend_map;    // own word on a second lap, by slot
  logic             pending;       // reservation placed, not yet used
  logic [3:0]       resv_slot;     // slot of the word that it marked
  logic [3:0]       waited;

  // ===========================================================================
  // Precomputed from registers
  // ===========================================================================

  logic       receiving;
  logic       room;
  logic [6:0] take;
  logic [6:0] set_bit;
  logic       second_lap;
  logic       eligible;
  logic       want_reserve;

  assign receiving = core_run & receive_enable;
  assign room      = !fifo_full | fifo_pop;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      take[k]    = room & (!blocked[k] | (refused_slot[k] == slot));
      set_bit[k] = !receiving | take[k];
    end
  end

  // The slot at the tap is left out: its own word is either freed now or
  // re-sent, and neither allows an injection into another slot to overtake.
  assign second_lap   = |(resend_map & ~(16'd1 << slot));
  assign eligible     = core_run & settled & send_waiting & !second_lap;
  assign want_reserve = core_run & settled & send_waiting & !pending & (waited == 4'd8);

  // ===========================================================================
  // Incoming word
  // ===========================================================================

  logic       own;
  logic       other;
  logic [6:0] sender;      // one-hot by distance, bit 7 - hops
  logic [6:0] mine;
  logic       complete;
  logic       free_slot;
  logic       reserved_slot;
  logic       expired;
  logic       refused;
  logic       mark;
  logic       lap_over;

  assign own   = in_valid & (in_hops == 3'd0);
  assign other = in_valid & (in_hops != 3'd0);

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      sender[k] = other & (in_hops == 3'(7 - k));
    end
  end

  assign mine     = sender & ~in_got;
  assign capture  = receiving & |(mine & take);
  assign refused  = |(mine & ~set_bit);
  assign complete = &in_got;

  // An empty reserved slot counts hops from the tile that freed it, and is
  // free again when it comes back there untaken.
  assign expired       = !in_valid & in_resv & (in_hops == 3'd0);
  assign free_slot     = (!in_valid & !in_resv) | expired | (own & complete & !in_resv);
  assign reserved_slot = (!in_valid & in_resv & (in_hops != 3'd0)) | (own & complete & in_resv);

  // A reservation never keeps the tap from a free slot, so a tile can always
  // reuse the slot of an own word that comes back complete, and such an
  // injection keeps the reservation for the next word. It marks only a word
  // whose bit it leaves set, so the word it waits for never waits for it,
  // and it gives the reservation up when the marked slot comes round again
  // unserved, so a reservation lasts at most one lap.
  assign inject   = eligible & (free_slot | (pending & reserved_slot));
  assign mark     = want_reserve & other & !in_resv & !refused;
  assign lap_over = pending & (slot == resv_slot);

  // ===========================================================================
  // Outgoing word
  // ===========================================================================

  assign next_valid = inject | other | (own & !complete);
  assign next_hops  = (inject | own) ? 3'd7 : in_hops - 3'd1;
  assign next_got   = inject ? 7'd0 : in_got | (mine & set_bit);
  assign next_resv  = !inject & ((in_resv & !expired) | mark);

  // ===========================================================================
  // Tables
  // ===========================================================================

  // slot count and settle lap
  always_ff @(posedge clk) begin
    if (!core_run) begin
      slot    <= 4'd0;
      settled <= 1'b0;
    end else begin
      slot <= slot + 4'd1;
      if (slot == 4'd15) begin
        settled <= 1'b1;
      end
    end
  end

  // The map has no reset. It is rewritten for every slot as it passes, so it
  // is exact again one lap after reset, which is when settled rises.
  always_ff @(posedge clk) begin
    resend_map[slot] <= own & !complete;
  end

  // blocked senders
  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      if (!core_run) begin
        blocked[k] <= 1'b0;
      end else if (mine[k] & receiving & take[k]) begin
        blocked[k] <= 1'b0;
      end else if (mine[k] & receiving & !blocked[k]) begin
        blocked[k] <= 1'b1;
      end else if (mine[k] & !receiving & blocked[k] & (refused_slot[k] == slot)) begin
        blocked[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      if (mine[k] & receiving & !take[k] & !blocked[k]) begin
        refused_slot[k] <= slot;
      end
    end
  end

  // reservation
  always_ff @(posedge clk) begin
    if (!core_run) begin
      pending <= 1'b0;
    end else if (mark) begin
      pending <= 1'b1;
    end else if (pending & (reserved_slot | lap_over | !send_waiting)) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mark) begin
      resv_slot <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run | inject | pending | !send_waiting) begin
      waited <= 4'd0;
    end else if (eligible & (waited != 4'd8)) begin
      waited <= waited + 4'd1;
    end
  end

endmodule
