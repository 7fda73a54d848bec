// =============================================================================
// vpe_dma.sv : DMA queue, address generator, reply tags and retirement
// =============================================================================

module vpe_dma (
  input  logic         clk,
  input  logic         core_run,

  // queue write from DMAQ
  input  logic         dmaq_valid,
  // Bits below a word and lane 3 above the direction are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] dmaq_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [11:0]  node,
  input  logic [3:0]   generation,
  input  logic         generation_valid,

  // head of the incoming response class
  input  logic         response_valid,
  input  logic         response_ack,
  input  logic [3:0]   response_generation,
  input  logic         response_epoch,
  input  logic [2:0]   response_slot,
  output logic         response_match,
  input  logic         reply_win,

  // put reads through the DMA port
  output logic         put_valid,
  output logic [10:0]  put_word,
  output logic [31:0]  put_addr,
  input  logic         put_win,

  // READ and FENCE flits
  output logic         flit_push,
  output logic [162:0] flit,
  input  logic         request_space,
  input  logic         put_in_flight,

  output logic         dma_retire,
  output logic [3:0]   incomplete
);

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------

  logic [11:0] new_node;
  logic [15:0] new_remote;
  logic [10:0] new_local;
  logic [7:0]  new_beats;
  logic [7:0]  new_rows;
  logic [10:0] new_local_stride;
  logic [11:0] new_remote_stride;
  logic        new_put;

  assign new_node          = dmaq_descriptor[31:20];
  assign new_remote        = dmaq_descriptor[19:4];
  assign new_local         = dmaq_descriptor[46:36];
  assign new_beats         = dmaq_descriptor[55:48];
  assign new_rows          = dmaq_descriptor[63:56];
  assign new_local_stride  = dmaq_descriptor[78:68];
  assign new_remote_stride = dmaq_descriptor[95:84];
  assign new_put           = dmaq_descriptor[96];

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  logic [7:0][11:0] slot_node;
  logic [7:0][15:0] slot_remote;
  logic [7:0][10:0] slot_local;
  logic [7:0][7:0]  slot_beats;
  logic [7:0][7:0]  slot_rows;
  logic [7:0][10:0] slot_local_stride;
  logic [7:0][11:0] slot_remote_stride;

  logic [2:0] write_pointer;
  logic [2:0] start_pointer;
  logic [2:0] retire_pointer;

  always_ff @(posedge clk) begin
    if (dmaq_valid) begin
      slot_node[write_pointer]          <= new_node;
      slot_remote[write_pointer]        <= new_remote;
      slot_local[write_pointer]         <= new_local;
      slot_beats[write_pointer]         <= new_beats;
      slot_rows[write_pointer]          <= new_rows;
      slot_local_stride[write_pointer]  <= new_local_stride;
      slot_remote_stride[write_pointer] <= new_remote_stride;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  // A slot is busy from its queue write to its retirement. A get owes one
  // reply for every READ sent, a put owes the FENCE_ACK once the FENCE is out.
  logic [7:0]       busy;
  logic [7:0]       started;
  logic [7:0]       put;
  logic [7:0]       epoch;
  logic [7:0]       all_sent;
  logic [7:0]       fence_sent;
  logic [7:0]       acked;
  logic [7:0][16:0] owed;

  // ---------------------------------------------------------------------------
  // Reply tags
  // ---------------------------------------------------------------------------

  logic tag_live;
  logic reply_match;
  logic ack_match;

  assign tag_live = generation_valid
                  & (response_generation == generation)
                  & busy[response_slot]
                  & started[response_slot]
                  & (epoch[response_slot] == response_epoch);

  assign reply_match    = tag_live & ~put[response_slot] & (owed[response_slot] != 17'd0);
  assign ack_match      = tag_live & put[response_slot] & fence_sent[response_slot] & ~acked[response_slot];
  assign response_match = response_ack ? ack_match : reply_match;

  // ---------------------------------------------------------------------------
  // Address generator
  // ---------------------------------------------------------------------------

  logic        active;
  logic        fence_due;
  logic [2:0]  run_slot;
  logic        run_put;
  logic        run_epoch;
  logic [11:0] run_node;
  logic [7:0]  run_beats;
  logic [7:0]  beats_left;
  logic [7:0]  rows_left;
  logic [10:0] local_word;
  logic [10:0] local_row;
  logic [10:0] local_stride;
  logic [15:0] remote_word;
  logic [15:0] remote_row;
  logic [15:0] remote_stride;

  logic start;
  logic get_push;
  logic fence_push;
  logic beat_done;
  logic last_beat;
  logic finishing;

  // The next transfer starts in the cycle of the last READ or the FENCE of
  // the running one, so back-to-back transfers leave no idle cycle.
  assign finishing  = (beat_done & last_beat & ~run_put) | fence_push;
  assign start      = (~active | finishing) & busy[start_pointer] & ~started[start_pointer];
  assign get_push   = active & ~run_put & request_space & ~put_in_flight;
  assign fence_push = active & fence_due & request_space & ~put_in_flight;
  assign beat_done  = get_push | put_win;
  assign last_beat  = (beats_left == 8'd0) & (rows_left == 8'd0);

  assign put_valid = active & run_put & ~fence_due & request_space;
  assign put_word  = local_word;
  assign put_addr  = {run_node, remote_word, 4'd0};

  always_ff @(posedge clk) begin
    if (!core_run) begin
      active    <= 1'b0;
      fence_due <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (fence_push) begin
        active <= 1'b0;
      end else if (beat_done & last_beat) begin
        active <= run_put;
      end
      if (start | fence_push) begin
        fence_due <= 1'b0;
      end else if (beat_done & last_beat) begin
        fence_due <= run_put;
      end
    end
  end

  logic [11:0] start_remote_stride;

  assign start_remote_stride = slot_remote_stride[start_pointer];

  // Beats run along a row, then the row bases step by the strides.
  always_ff @(posedge clk) begin
    if (start) begin
      run_slot      <= start_pointer;
      run_put       <= put[start_pointer];
      run_epoch     <= epoch[start_pointer];
      run_node      <= slot_node[start_pointer];
      run_beats     <= slot_beats[start_pointer];
      beats_left    <= slot_beats[start_pointer];
      rows_left     <= slot_rows[start_pointer];
      local_word    <= slot_local[start_pointer];
      local_row     <= slot_local[start_pointer];
      local_stride  <= slot_local_stride[start_pointer];
      remote_word   <= slot_remote[start_pointer];
      remote_row    <= slot_remote[start_pointer];
      remote_stride <= {{4{start_remote_stride[11]}}, start_remote_stride};
    end else if (beat_done & (beats_left != 8'd0)) begin
      beats_left  <= beats_left - 8'd1;
      local_word  <= local_word + 11'd1;
      remote_word <= remote_word + 16'd1;
    end else if (beat_done & (rows_left != 8'd0)) begin
      beats_left  <= run_beats;
      rows_left   <= rows_left - 8'd1;
      local_word  <= local_row + local_stride;
      local_row   <= local_row + local_stride;
      remote_word <= remote_row + remote_stride;
      remote_row  <= remote_row + remote_stride;
    end
  end

  // ---------------------------------------------------------------------------
  // READ and FENCE flits
  // ---------------------------------------------------------------------------

  logic [31:0] reply_addr;
  logic [10:0] tag_local;

  assign tag_local  = fence_due ? 11'd0 : local_word;
  assign reply_addr = {node, generation, run_epoch, tag_local, run_slot, 1'b0};
  assign flit_push  = get_push | fence_push;

  always_comb begin
    if (fence_due) begin
      flit = {vpe_pkg::KIND_FENCE, run_node, 20'd0, 96'd0, reply_addr};
    end else begin
      flit = {vpe_pkg::KIND_READ, run_node, remote_word, 4'd0, 96'd0, reply_addr};
    end
  end

  // ---------------------------------------------------------------------------
  // Completion and retirement
  // ---------------------------------------------------------------------------

  logic [7:0] complete;
  logic       retire;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      complete[i] = busy[i] & started[i] & (put[i] ? acked[i] : (all_sent[i] & (owed[i] == 17'd0)));
    end
  end

  assign retire = complete[retire_pointer];

  always_ff @(posedge clk) begin
    if (!core_run) begin
      write_pointer  <= 3'd0;
      start_pointer  <= 3'd0;
      retire_pointer <= 3'd0;
      incomplete     <= 4'd0;
      dma_retire     <= 1'b0;
    end else begin
      write_pointer  <= write_pointer + 3'(dmaq_valid);
      start_pointer  <= start_pointer + 3'(start);
      retire_pointer <= retire_pointer + 3'(retire);
      incomplete     <= incomplete + 4'(dmaq_valid) - 4'(retire);
      dma_retire     <= retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!core_run) begin
        busy[i]       <= 1'b0;
        started[i]    <= 1'b0;
        put[i]        <= 1'b0;
        // The epoch toggles as a slot is written, so a reset value of 1
        // gives epoch 0 on the slot's first use.
        epoch[i]      <= 1'b1;
        all_sent[i]   <= 1'b0;
        fence_sent[i] <= 1'b0;
        acked[i]      <= 1'b0;
        owed[i]       <= 17'd0;
      end else begin
        if (dmaq_valid && write_pointer == 3'(i)) begin
          busy[i]       <= 1'b1;
          started[i]    <= 1'b0;
          put[i]        <= new_put;
          epoch[i]      <= ~epoch[i];
          all_sent[i]   <= 1'b0;
          fence_sent[i] <= 1'b0;
          acked[i]      <= 1'b0;
        end else if (retire && retire_pointer == 3'(i)) begin
          busy[i] <= 1'b0;
        end
        if (start && start_pointer == 3'(i)) begin
          started[i] <= 1'b1;
        end
        if (get_push && last_beat && run_slot == 3'(i)) begin
          all_sent[i] <= 1'b1;
        end
        if (fence_push && run_slot == 3'(i)) begin
          fence_sent[i] <= 1'b1;
        end
        if (response_valid && response_ack && ack_match && response_slot == 3'(i)) begin
          acked[i] <= 1'b1;
        end
        owed[i] <= owed[i] + 17'(get_push && run_slot == 3'(i)) - 17'(reply_win && response_slot == 3'(i));
      end
    end
  end

endmodule
