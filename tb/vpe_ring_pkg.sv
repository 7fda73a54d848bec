// =============================================================================
// vpe_ring_pkg.sv : ring word, neighbour taps and ring monitor
// =============================================================================

package vpe_ring_pkg;

  import vpe_tb_util_pkg::*;

  typedef struct packed {
    logic         valid;
    logic [2:0]   hops;
    logic [6:0]   got;
    logic         resv;
    logic [127:0] data;
  } ring_word_t;

  // Identity of a word for the bench only, never on the wire.
  typedef struct packed {
    int sender;
    int serial;
  } word_tag_t;

  localparam int         LAP             = 16;
  localparam int         TILES           = 8;
  localparam int         RECEIVE_ENTRIES = 6;
  localparam int         RESERVE_WAIT    = 8;
  localparam logic [6:0] GOT_ALL         = 7'h7F;
  localparam word_tag_t  NO_TAG          = '{sender: -1, serial: -1};

  // The reservation check times a DUT word's wait only when the send issued
  // at least this long before the word became the oldest, so the word is
  // surely in the send buffer by then.
  localparam int         BUFFER_DELAY = 8;

  typedef enum int {TAP_NORMAL, TAP_RESET, TAP_EITHER} tap_mode_e;

  function automatic ring_word_t empty_word(input logic reserved);
    ring_word_t word;
    word       = '0;
    word.resv  = reserved;
    return word;
  endfunction

  function automatic string word_text(input ring_word_t word);
    return $sformatf("{valid %0d hops %0d got %02h resv %0d data %h}",
                     word.valid, word.hops, word.got, word.resv, word.data);
  endfunction

  // ==========================================================================
  // neighbour tile: send buffer, tap and receive FIFO
  // ==========================================================================

  class ring_tile;
    int           position;
    string        name;

    // program: a send (1) or a receive (0), in order, each no earlier than
    // its delay after the action before it
    bit           action_send[$];
    logic [127:0] action_data[$];
    int           action_delay[$];
    int           last_action;

    // send side
    logic [127:0] buffer_data[$];
    int           serial;
    int           second_lap;
    bit           on_second_lap[int];
    bit           holds_reservation;
    int           reservation_cycle;
    int           waited;
    int           in_flight;
    int           last_injection;

    // receive side
    int           fifo_depth;
    bit           sink;
    bit           enable;
    logic [127:0] fifo[$];
    bit           blocked[TILES];
    int           blocked_slot[TILES];
    bit           seen[TILES][int];
    int           last_capture[TILES];
    int           delivered[TILES];
    int           received;
    int           refusals;

    function new(int position, string name);
      this.position          = position;
      this.name              = name;
      this.serial            = 0;
      this.second_lap        = 0;
      this.holds_reservation = 1'b0;
      this.reservation_cycle = 0;
      this.waited            = 0;
      this.in_flight         = 0;
      this.last_injection    = -1;
      this.fifo_depth        = RECEIVE_ENTRIES;
      this.sink              = 1'b1;
      this.enable            = 1'b1;
      this.received          = 0;
      this.refusals          = 0;
      this.last_action       = 0;
      for (int i = 0; i < TILES; i++) begin
        blocked[i]       = 1'b0;
        blocked_slot[i]  = 0;
        last_capture[i] = -1;
        delivered[i]    = 0;
      end
    endfunction

    function void send(logic [127:0] data, int delay = 0);
      action_send.push_back(1'b1);
      action_data.push_back(data);
      action_delay.push_back(delay);
    endfunction

    function void receive(int delay = 0);
      action_send.push_back(1'b0);
      action_data.push_back('0);
      action_delay.push_back(delay);
    endfunction

    function bit idle();
      return (action_send.size() == 0) && (buffer_data.size() == 0) && (in_flight == 0);
    endfunction

    // A reset clears the send buffer, the reservation, the blocks and the
    // receive FIFO. Words already on the ring keep going.
    function void reset();
      buffer_data.delete();
      fifo.delete();
      holds_reservation = 1'b0;
      waited            = 0;
      for (int i = 0; i < TILES; i++) begin
        blocked[i] = 1'b0;
      end
    endfunction

    // program step after the tap, once a cycle
    function void step(int cycle);
      bit popped;
      popped = 1'b0;
      if ((action_send.size() != 0) && (cycle - last_action >= action_delay[0])) begin
        if (action_send[0] && (buffer_data.size() < 4)) begin
          buffer_data.push_back(action_data[0]);
          void'(action_send.pop_front());
          void'(action_data.pop_front());
          void'(action_delay.pop_front());
          last_action = cycle;
        end else if (!action_send[0] && (fifo.size() != 0)) begin
          void'(fifo.pop_front());
          void'(action_send.pop_front());
          void'(action_data.pop_front());
          void'(action_delay.pop_front());
          last_action = cycle;
          popped      = 1'b1;
        end
      end
      if (sink && !popped && (fifo.size() != 0)) begin
        void'(fifo.pop_front());
      end
    endfunction
  endclass

  // ==========================================================================
  // ring of eight tiles around the DUT
  // ==========================================================================

  class ring_model;
    string        name;
    int           dut;
    ring_tile     tiles[TILES];

    // outgoing and return registers of every tile; the DUT's own are unused
    ring_word_t   forward[TILES];
    word_tag_t    forward_tag[TILES];
    ring_word_t   wrap[TILES];
    word_tag_t    wrap_tag[TILES];

    // DUT inputs of the previous cycle
    bit           previous_valid;
    ring_word_t   in_previous;
    word_tag_t    in_previous_tag;
    ring_word_t   wrap_in_previous;
    word_tag_t    wrap_in_previous_tag;
    tap_mode_e    mode_previous;
    bit           enable_previous;
    bit           enable_uncertain_previous;
    bit           fifo_exact_previous;
    int           fifo_size_previous;

    // every word sent, by sender, for the receivers' checks
    logic [127:0] sent[TILES][$];
    int           expired_empty;

    // DUT send side, as the model predicts it
    logic [127:0] expected_data[$];
    bit           expected_known[$];
    int           expected_cycle[$];
    int           dut_serial;
    int           dut_first_serial;
    int           dut_second_lap;
    bit           dut_on_second_lap[int];
    bit           dut_holds_reservation;
    bit           dut_reservation_open;
    int           dut_reservation_cycle;
    int           dut_slot_wait_from;
    int           dut_wait_from;
    int           dut_count_from;
    int           dut_in_flight;
    int           dut_injections;
    int           dut_last_injection;
    int           dut_injection_cycle[$];
    int           dut_injection_run;
    int           dut_longest_run;
    int           reservation_limit;

    // DUT receive side
    logic [127:0] dut_fifo[$];
    bit           dut_blocked[TILES];
    int           dut_blocked_slot[TILES];
    bit           dut_seen[TILES][int];
    int           dut_last_capture[TILES];
    int           dut_delivered[TILES];
    int           dut_captures;
    int           dut_capture_cycle[$];
    int           dut_refusals;
    int           dut_reserved;
    int           dut_given_up;
    int           dut_lapsed;
    int           dut_own_reserved_taken;
    int           dut_refused_unmarked;
    int           dut_expired_empty;
    int           dut_unblocked_disabled;

    // state the tile model sets each cycle
    tap_mode_e    mode;
    bit           enable;
    bit           enable_uncertain;
    bit           fifo_exact;

    // hop measurement of one marked word
    logic [127:0] marker;
    int           marker_in_cycle;
    int           marker_out_cycle;
    int           marker_wrap_in_cycle;
    int           marker_wrap_out_cycle;

    function new(string name, int dut);
      this.name = name;
      this.dut  = dut;
      for (int i = 0; i < TILES; i++) begin
        tiles[i]            = null;
        if (i != dut) begin
          tiles[i] = new(i, $sformatf("%s tile %0d", name, i));
        end
        forward[i]          = '0;
        forward_tag[i]      = NO_TAG;
        wrap[i]             = '0;
        wrap_tag[i]         = NO_TAG;
        dut_blocked[i]      = 1'b0;
        dut_blocked_slot[i] = 0;
        dut_last_capture[i] = -1;
        dut_delivered[i]    = 0;
      end
      previous_valid            = 1'b0;
      in_previous               = '0;
      in_previous_tag           = NO_TAG;
      wrap_in_previous          = '0;
      wrap_in_previous_tag      = NO_TAG;
      mode_previous             = TAP_NORMAL;
      enable_previous           = 1'b0;
      enable_uncertain_previous = 1'b0;
      fifo_exact_previous       = 1'b0;
      fifo_size_previous        = 0;
      expired_empty             = 0;
      dut_serial                = 0;
      dut_first_serial          = 0;
      dut_second_lap            = 0;
      dut_holds_reservation     = 1'b0;
      dut_reservation_open      = 1'b0;
      dut_reservation_cycle     = 0;
      dut_slot_wait_from        = -1;
      dut_wait_from             = -1;
      dut_count_from            = -100;
      dut_in_flight             = 0;
      dut_injections            = 0;
      dut_last_injection        = -10;
      dut_injection_run         = 0;
      dut_longest_run           = 0;
      reservation_limit         = 4 * LAP;
      dut_captures              = 0;
      dut_refusals              = 0;
      dut_reserved              = 0;
      dut_given_up              = 0;
      dut_lapsed                = 0;
      dut_own_reserved_taken    = 0;
      dut_refused_unmarked      = 0;
      dut_expired_empty         = 0;
      dut_unblocked_disabled    = 0;
      mode                      = TAP_NORMAL;
      enable                    = 1'b0;
      enable_uncertain          = 1'b0;
      fifo_exact                = 1'b0;
      marker                    = '1;
      marker_in_cycle           = -1;
      marker_out_cycle          = -1;
      marker_wrap_in_cycle      = -1;
      marker_wrap_out_cycle     = -1;
    endfunction

    function int sender_of(int receiver, logic [2:0] hops);
      return (receiver + int'(hops)) % TILES;
    endfunction

    // ========================================================================
    // one cycle: check the DUT, drive its inputs, move the bench registers
    // ========================================================================

    function void cycle(int now, bit live, ring_word_t dut_out, ring_word_t dut_wrap_out,
                        output ring_word_t dut_in, output ring_word_t dut_wrap_in);
      word_tag_t  out_tag;
      word_tag_t  wrap_out_tag;
      word_tag_t  in_tag;
      word_tag_t  wrap_in_tag;
      ring_word_t next_forward[TILES];
      word_tag_t  next_forward_tag[TILES];
      ring_word_t next_wrap[TILES];
      word_tag_t  next_wrap_tag[TILES];

      // DUT outputs count only once the first reset has acted
      if (!live) begin
        dut_out      = '0;
        dut_wrap_out = '0;
      end

      // check the DUT against what it saw last cycle
      out_tag      = NO_TAG;
      wrap_out_tag = NO_TAG;
      if (live && previous_valid) begin
        check_wrap(now, dut_wrap_out);
        wrap_out_tag = wrap_in_previous_tag;
        check_tap(now, dut_out, out_tag);
      end
      if (live && dut_out.valid && (dut_out.data == marker) && (marker_out_cycle < 0)) begin
        marker_out_cycle = now;
      end
      if (live && dut_wrap_out.valid && (dut_wrap_out.data == marker) && (marker_wrap_out_cycle < 0)) begin
        marker_wrap_out_cycle = now;
      end

      // DUT inputs this cycle
      if (dut == 0) begin
        dut_in = dut_wrap_out;
        in_tag = wrap_out_tag;
      end else begin
        dut_in = forward[dut-1];
        in_tag = forward_tag[dut-1];
      end
      if (dut == TILES - 1) begin
        dut_wrap_in = dut_out;
        wrap_in_tag = out_tag;
      end else begin
        dut_wrap_in = wrap[dut+1];
        wrap_in_tag = wrap_tag[dut+1];
      end
      if (dut_in.valid && (dut_in.data == marker) && (marker_in_cycle < 0)) begin
        marker_in_cycle = now;
      end
      if (dut_wrap_in.valid && (dut_wrap_in.data == marker) && (marker_wrap_in_cycle < 0)) begin
        marker_wrap_in_cycle = now;
      end

      // bench registers for the next cycle
      for (int j = 0; j < TILES; j++) begin
        ring_word_t source;
        word_tag_t  source_tag;
        if (j == dut) begin
          continue;
        end
        if (j == 0) begin
          source     = (dut == 0) ? dut_wrap_out : wrap[0];
          source_tag = (dut == 0) ? wrap_out_tag : wrap_tag[0];
        end else if (j - 1 == dut) begin
          source     = dut_out;
          source_tag = out_tag;
        end else begin
          source     = forward[j-1];
          source_tag = forward_tag[j-1];
        end
        tap(tiles[j], now, source, source_tag, next_forward[j], next_forward_tag[j]);
        if (j == TILES - 1) begin
          next_wrap[j]     = forward[j];
          next_wrap_tag[j] = forward_tag[j];
        end else if (j + 1 == dut) begin
          next_wrap[j]     = dut_wrap_out;
          next_wrap_tag[j] = wrap_out_tag;
        end else begin
          next_wrap[j]     = wrap[j+1];
          next_wrap_tag[j] = wrap_tag[j+1];
        end
      end
      for (int j = 0; j < TILES; j++) begin
        if (j != dut) begin
          forward[j]     = next_forward[j];
          forward_tag[j] = next_forward_tag[j];
          wrap[j]        = next_wrap[j];
          wrap_tag[j]    = next_wrap_tag[j];
          tiles[j].step(now);
        end
      end

      // remember what the DUT sees this cycle
      previous_valid            = live;
      in_previous               = dut_in;
      in_previous_tag           = in_tag;
      wrap_in_previous          = dut_wrap_in;
      wrap_in_previous_tag      = wrap_in_tag;
      mode_previous             = mode;
      enable_previous           = enable;
      enable_uncertain_previous = enable_uncertain;
      fifo_exact_previous       = fifo_exact;
      fifo_size_previous        = dut_fifo.size();
    endfunction

    // ========================================================================
    // bench tap, as the interface document describes it
    // ========================================================================

    function void tap(ring_tile tile, int now, ring_word_t word, word_tag_t tag,
                      output ring_word_t result, output word_tag_t result_tag);
      int  slot;
      bit  free;
      bit  free_reserved;
      bit  held;
      slot          = now % LAP;
      result        = word;
      result_tag    = tag;
      free          = 1'b0;
      free_reserved = 1'b0;
      held          = tile.holds_reservation;

      if (word.valid && (word.hops != 3'd0)) begin
        int bit_index;
        int sender;
        bit_index   = 7 - int'(word.hops);
        sender      = tag.sender;
        result.hops = word.hops - 3'd1;
        if (!word.got[bit_index]) begin
          if (!tile.enable) begin
            result.got[bit_index] = 1'b1;
            deliver(tile, tag, word.data, 1'b0);
          end else if (tile.blocked[sender]) begin
            if ((slot == tile.blocked_slot[sender]) && (tile.fifo.size() < tile.fifo_depth)) begin
              result.got[bit_index]  = 1'b1;
              tile.blocked[sender]   = 1'b0;
              deliver(tile, tag, word.data, 1'b1);
            end
          end else if (tile.fifo.size() >= tile.fifo_depth) begin
            tile.blocked[sender]      = 1'b1;
            tile.blocked_slot[sender] = slot;
            tile.refusals++;
          end else begin
            result.got[bit_index] = 1'b1;
            deliver(tile, tag, word.data, 1'b1);
          end
        end
        // only a word that the tile leaves with its bit set
        if ((tile.buffer_data.size() != 0) && !tile.holds_reservation && !word.resv
            && result.got[bit_index] && (tile.waited >= RESERVE_WAIT)) begin
          result.resv            = 1'b1;
          tile.holds_reservation = 1'b1;
          tile.reservation_cycle = now;
        end
      end else if (word.valid) begin
        if (word.got == GOT_ALL) begin
          tile.in_flight--;
          if (tile.on_second_lap.exists(tag.serial)) begin
            tile.on_second_lap.delete(tag.serial);
            tile.second_lap--;
          end
          result        = empty_word(word.resv);
          result_tag    = NO_TAG;
          free          = !word.resv;
          free_reserved = word.resv;
          if (word.resv) begin
            result.hops = 3'd7;
          end
        end else begin
          result.hops = 3'd7;
          if (!tile.on_second_lap.exists(tag.serial)) begin
            tile.on_second_lap[tag.serial] = 1'b1;
            tile.second_lap++;
          end
        end
      end else if (word.resv && (word.hops != 3'd0)) begin
        result_tag    = NO_TAG;
        result.hops   = word.hops - 3'd1;
        free_reserved = 1'b1;
      end else begin
        // an empty reserved slot back at the tile that freed it is free again
        if (word.resv) begin
          expired_empty++;
        end
        result     = empty_word(1'b0);
        result_tag = NO_TAG;
        free       = 1'b1;
      end

      // injection
      if ((tile.buffer_data.size() != 0) && (tile.second_lap == 0)
          && (free || (free_reserved && held))) begin
        result.valid = 1'b1;
        result.hops  = 3'd7;
        result.got   = '0;
        result.resv  = 1'b0;
        result.data  = tile.buffer_data.pop_front();
        result_tag.sender = tile.position;
        result_tag.serial = tile.serial;
        tile.serial++;
        tile.in_flight++;
        tile.last_injection    = now;
        tile.waited            = 0;
        sent[tile.position].push_back(result.data);

        // A free slot keeps the reservation while words remain, until its
        // marked slot is back one lap later.
        if (free_reserved || (tile.buffer_data.size() == 0) || (now - tile.reservation_cycle >= LAP)) begin
          tile.holds_reservation = 1'b0;
        end
        return;
      end

      // reservation given up
      if (held && (free_reserved || (now - tile.reservation_cycle >= LAP))) begin
        tile.holds_reservation = 1'b0;
      end

      // Only cycles in which the oldest word could have gone out count
      // toward a reservation, so a word on a second lap stops the count.
      if ((tile.buffer_data.size() == 0) || held || tile.holds_reservation) begin
        tile.waited = 0;
      end else if (tile.second_lap == 0) begin
        tile.waited++;
      end
    endfunction

    // a receiver sets its bit: check order and data, count the delivery
    function void deliver(ring_tile tile, word_tag_t tag, logic [127:0] data, bit capture);
      int sender;
      sender = tag.sender;
      if ((sender < 0) || (sender >= TILES)) begin
        bench_log::fail($sformatf("%s: %s sees a valid word with no sender", name, tile.name));
        return;
      end
      if (tile.seen[sender].exists(tag.serial)) begin
        bench_log::fail($sformatf("%s: %s takes word %0d of tile %0d a second time",
                                  name, tile.name, tag.serial, sender));
      end
      if (capture && (tag.serial < tile.last_capture[sender])) begin
        bench_log::fail($sformatf("%s: %s captures word %0d of tile %0d after word %0d",
                                  name, tile.name, tag.serial, sender, tile.last_capture[sender]));
      end
      if (capture) begin
        for (int earlier = tile.last_capture[sender] + 1; earlier < tag.serial; earlier++) begin
          if (!tile.seen[sender].exists(earlier)) begin
            bench_log::fail($sformatf("%s: %s captures word %0d of tile %0d before word %0d",
                                      name, tile.name, tag.serial, sender, earlier));
            break;
          end
        end
        tile.last_capture[sender] = tag.serial;
      end
      tile.seen[sender][tag.serial] = 1'b1;
      if (tag.serial < sent[sender].size()) begin
        bench_log::check(data == sent[sender][tag.serial],
          $sformatf("%s: %s receives word %0d of tile %0d with data %h, sent %h",
                    name, tile.name, tag.serial, sender, data, sent[sender][tag.serial]));
      end
      tile.delivered[sender]++;
      if (capture) begin
        tile.fifo.push_back(data);
        tile.received++;
      end
    endfunction

    // ========================================================================
    // DUT checks
    // ========================================================================

    function void check_wrap(int now, ring_word_t wrap_out);
      bench_log::check(wrap_out == wrap_in_previous,
        $sformatf("%s: return path out %s, one cycle after in %s",
                  name, word_text(wrap_out), word_text(wrap_in_previous)));
    endfunction

    function void check_tap(int now, ring_word_t out, output word_tag_t out_tag);
      ring_word_t word;
      word_tag_t  tag;
      int         slot;
      bit         free;
      bit         free_reserved;
      bit         expired;
      logic [2:0] reserved_hops;
      string      where;
      bit         lap_over;
      word          = in_previous;
      tag           = in_previous_tag;
      slot          = (now - 1) % LAP;
      out_tag       = NO_TAG;
      free          = 1'b0;
      free_reserved = 1'b0;
      expired       = 1'b0;
      reserved_hops = 3'd0;
      where         = $sformatf("%s: tap in %s, out %s", name, word_text(word), word_text(out));

      if ((dut_slot_wait_from >= 0) && (mode_previous == TAP_NORMAL)
          && (now - dut_slot_wait_from > reservation_limit)) begin
        bench_log::fail($sformatf("%s: the DUT has waited for a slot since its reservation in cycle %0d",
                                  name, dut_slot_wait_from));
        dut_slot_wait_from = -1;
      end
      if ((mode_previous != TAP_NORMAL) || (dut_second_lap != 0)) begin
        dut_wait_from = -1;
      end

      // The marked word is back at the tap one lap after the reservation.
      // The tile may still take a slot in that cycle, and otherwise gives
      // the reservation up at its end.
      lap_over = dut_holds_reservation && (now - dut_reservation_cycle >= LAP);

      // a word of another tile passes through
      if (word.valid && (word.hops != 3'd0)) begin
        int         bit_index;
        int         sender;
        logic [6:0] others;
        bit_index = 7 - int'(word.hops);
        sender    = sender_of(dut, word.hops);
        others    = ~(7'd1 << bit_index);
        out_tag   = tag;
        if (tag.sender != sender) begin
          bench_log::fail($sformatf("%s: bench word from tile %0d arrives with hops %0d",
                                    name, tag.sender, word.hops));
        end
        if (!(out.valid && (out.hops == word.hops - 3'd1) && (out.data == word.data)
              && ((out.got & others) == (word.got & others)))) begin
          bench_log::fail({where, ", a passing word must keep its data and other bits and lose one hop"});
          return;
        end
        if (word.got[bit_index] && !out.got[bit_index]) begin
          bench_log::fail({where, ", the tap cleared a got bit"});
        end
        if (word.resv && !out.resv) begin
          bench_log::fail({where, ", the tap cleared a reservation"});
        end
        if (!word.resv && out.resv) begin
          if (!out.got[bit_index]) begin
            bench_log::fail({where, ", a reservation on a word that the tile refuses"});
          end
          check_reservation(now, where);
        end else if (!word.resv && out.got[bit_index] && (dut_wait_from >= 0) && !dut_holds_reservation
                     && (now - 1 >= dut_wait_from + 8)) begin
          bench_log::fail($sformatf("%s, no reservation though the oldest DUT word waits since cycle %0d",
                                    where, dut_wait_from));
          dut_wait_from = -1;
        end else if (!word.resv && !out.got[bit_index] && (dut_wait_from >= 0) && !dut_holds_reservation
                     && (now - 1 >= dut_wait_from + 8)) begin
          dut_refused_unmarked++;
        end
        if (!word.got[bit_index]) begin
          dut_receive(now, slot, sender, tag, word, out.got[bit_index], where);
        end
        end_lap(now, lap_over);
        return;
      end

      // the DUT's own word returns
      if (word.valid) begin
        if (tag.sender != dut) begin
          bench_log::fail($sformatf("%s: word of tile %0d returns to the DUT with hops 0", name, tag.sender));
        end
        if (word.got == GOT_ALL) begin
          dut_in_flight--;
          if (dut_on_second_lap.exists(tag.serial)) begin
            dut_on_second_lap.delete(tag.serial);
            dut_second_lap--;
          end
          free_reserved = word.resv;
          free          = !word.resv;
          reserved_hops = 3'd7;
        end else begin
          out_tag = tag;
          if (!(out.valid && (out.hops == 3'd7) && (out.got == word.got) && (out.data == word.data))) begin
            bench_log::fail({where, ", an incomplete own word must be sent again in its slot"});
            return;
          end
          if (word.resv && !out.resv) begin
            bench_log::fail({where, ", a re-sent word lost its reservation"});
          end
          if (!word.resv && out.resv) begin
            bench_log::fail({where, ", a reservation on an own word"});
            check_reservation(now, where);
          end
          if ((tag.serial >= dut_first_serial) && !dut_on_second_lap.exists(tag.serial)) begin
            dut_on_second_lap[tag.serial] = 1'b1;
            dut_second_lap++;
          end
          end_lap(now, lap_over);
          return;
        end
      end else if (word.resv && (word.hops != 3'd0)) begin
        free_reserved = 1'b1;
        reserved_hops = word.hops - 3'd1;
      end else begin
        free    = 1'b1;
        expired = word.resv;
      end

      // slot free or reserved and empty: stays empty or takes a DUT word
      if (!out.valid) begin
        if (expired) begin
          dut_expired_empty++;
        end
        if (out.resv != free_reserved) begin
          bench_log::fail({where, free_reserved ? ", an empty reserved slot lost its reservation"
                           : word.resv ? ", an empty reserved slot back at the tile that freed it must be free"
                                       : ", a free slot came out reserved"});
        end
        if (free_reserved && (out.hops != reserved_hops)) begin
          bench_log::fail($sformatf("%s, an empty reserved slot must leave with hops %0d", where, reserved_hops));
        end
        if (free_reserved && dut_holds_reservation) begin
          if ((dut_second_lap == 0) && (mode_previous == TAP_NORMAL) && !dut_reservation_open) begin
            bench_log::fail({where, ", the DUT holds a reservation and lets an empty reserved slot pass"});
          end
          dut_holds_reservation = 1'b0;
          dut_reservation_open  = 1'b0;
          dut_slot_wait_from    = -1;
          dut_count_from        = now;
          dut_given_up++;
        end
        if (free && dut_holds_reservation && (dut_second_lap == 0) && (mode_previous == TAP_NORMAL)
            && !dut_reservation_open) begin
          bench_log::fail({where, ", the DUT holds a reservation and lets a free slot pass"});
        end
        dut_injection_run = 0;
        end_lap(now, lap_over);
        return;
      end
      if (!((out.hops == 3'd7) && (out.got == 7'd0) && !out.resv)) begin
        bench_log::fail({where, ", a new word must leave with hops 7, got 0 and no reservation"});
      end
      if (mode_previous == TAP_RESET) begin
        bench_log::fail({where, ", a tile in reset injects nothing"});
      end
      if (dut_second_lap != 0) begin
        bench_log::fail({where, ", a new word while an own word is on a second lap"});
      end
      if (free_reserved && !dut_holds_reservation) begin
        bench_log::fail({where, ", a reserved slot taken without a reservation"});
      end
      if (free_reserved && word.valid) begin
        dut_own_reserved_taken++;
      end
      dut_count_from = now;
      if (expected_data.size() == 0) begin
        bench_log::fail({where, ", the DUT sends a word that no issued send explains"});
      end else begin
        if (expected_known[0] && (out.data != expected_data[0])) begin
          bench_log::fail($sformatf("%s: DUT send %0d carries %h, expected %h", name,
                                    dut_serial, out.data, expected_data[0]));
        end
        void'(expected_data.pop_front());
        void'(expected_known.pop_front());
        void'(expected_cycle.pop_front());
      end
      dut_wait_from = ((expected_cycle.size() != 0) && (expected_cycle[0] + BUFFER_DELAY <= now - 1)) ? now : -1;

      // A free slot keeps the reservation for the next word, which ends it
      // once the send buffer is empty. A send issued lately may not be in
      // the buffer yet, so the reservation is then left open: either
      // outcome passes until the DUT shows which.
      if (free_reserved || (expected_data.size() == 0)) begin
        dut_holds_reservation = 1'b0;
        dut_reservation_open  = 1'b0;
      end else if (dut_holds_reservation && (dut_wait_from < 0)) begin
        dut_reservation_open  = 1'b1;
      end
      dut_slot_wait_from = dut_holds_reservation ? now : -1;
      end_lap(now, lap_over);
      out_tag.sender   = dut;
      out_tag.serial = dut_serial;
      dut_serial++;
      dut_in_flight++;
      dut_injections++;
      dut_injection_cycle.push_back(now);
      sent[dut].push_back(out.data);
      dut_injection_run  = (dut_last_injection == now - 1) ? dut_injection_run + 1 : 1;
      dut_longest_run    = (dut_injection_run > dut_longest_run) ? dut_injection_run : dut_longest_run;
      dut_last_injection = now;
    endfunction

    function void check_reservation(int now, string where);
      dut_reserved++;
      if (mode_previous == TAP_RESET) begin
        bench_log::fail({where, ", a tile in reset sets a reservation"});
      end else if (dut_holds_reservation && !dut_reservation_open) begin
        bench_log::fail({where, ", a second reservation before the first was used"});
      end else if (expected_data.size() == 0) begin
        if (mode_previous != TAP_EITHER) begin
          bench_log::fail({where, ", a reservation with no word waiting"});
        end
      end else if (now - 1 < expected_cycle[0] + 8) begin
        bench_log::fail($sformatf("%s, a reservation before the oldest word waited 8 cycles (issued no earlier than %0d)",
                                  where, expected_cycle[0]));
      end else if ((now - dut_count_from <= RESERVE_WAIT) && (mode_previous == TAP_NORMAL)) begin
        bench_log::fail($sformatf("%s, a reservation less than 8 cycles after the last injection or give-up (cycle %0d)",
                                  where, dut_count_from - 1));
      end
      dut_holds_reservation = 1'b1;
      dut_reservation_open  = 1'b0;
      dut_reservation_cycle = now;
      if (dut_slot_wait_from < 0) begin
        dut_slot_wait_from = now;
      end
    endfunction

    // A reservation that reaches its marked slot again unused ends there.
    // The next one follows after 8 more cycles of waiting.
    function void end_lap(int now, bit lap_over);
      if (lap_over && dut_holds_reservation) begin
        dut_holds_reservation = 1'b0;
        dut_reservation_open  = 1'b0;
        dut_lapsed++;
        dut_count_from    = now;
        dut_wait_from     = ((dut_second_lap == 0) && (mode_previous == TAP_NORMAL) && (expected_cycle.size() != 0)
                             && (expected_cycle[0] + BUFFER_DELAY <= now - 1)) ? now : -1;
      end
    endfunction

    // the DUT's bit of another tile's word: capture, refusal or reset
    function void dut_receive(int now, int slot, int sender, word_tag_t tag, ring_word_t word,
                              bit bit_set, string where);
      bit blocked_here;
      if (mode_previous == TAP_RESET) begin
        if (!bit_set) begin
          bench_log::fail({where, ", a tile in reset must set its bit"});
          return;
        end
        dut_delivery(now, tag, 1'b0, word.data);
        return;
      end
      if (mode_previous == TAP_EITHER) begin
        if (bit_set) begin
          dut_delivery(now, tag, 1'b0, word.data);
        end
        return;
      end
      if (enable_uncertain_previous) begin
        bench_log::fail({where, ", bench stimulus: a word passes while the receive enable changes"});
        return;
      end
      if (!enable_previous) begin
        if (!bit_set) begin
          bench_log::fail({where, ", a disabled receiver must set its bit"});
          return;
        end
        if (dut_blocked[sender] && (slot == dut_blocked_slot[sender])) begin
          dut_blocked[sender] = 1'b0;
          dut_unblocked_disabled++;
        end
        dut_delivery(now, tag, 1'b0, word.data);
        return;
      end
      blocked_here = dut_blocked[sender] && (slot == dut_blocked_slot[sender]);
      if (dut_blocked[sender] && !blocked_here) begin
        if (bit_set) begin
          bench_log::fail($sformatf("%s, captured while blocked on tile %0d since slot %0d",
                                    where, sender, dut_blocked_slot[sender]));
          dut_blocked[sender] = 1'b0;
          dut_delivery(now, tag, 1'b1, word.data);
        end
        return;
      end
      if (bit_set) begin
        if (dut_fifo.size() >= RECEIVE_ENTRIES) begin
          bench_log::fail($sformatf("%s, captured into a receive FIFO that holds %0d unclaimed words",
                                    where, RECEIVE_ENTRIES));
        end
        dut_blocked[sender] = 1'b0;
        dut_delivery(now, tag, 1'b1, word.data);
        return;
      end
      dut_refusals++;
      if (fifo_exact_previous && (fifo_size_previous < RECEIVE_ENTRIES)) begin
        bench_log::fail($sformatf("%s, refused with %0d words in the receive FIFO", where, fifo_size_previous));
      end
      dut_blocked[sender]      = 1'b1;
      dut_blocked_slot[sender] = slot;
    endfunction

    function void dut_delivery(int now, word_tag_t tag, bit capture, logic [127:0] data);
      int sender;
      sender = tag.sender;
      if (dut_seen[sender].exists(tag.serial)) begin
        bench_log::fail($sformatf("%s: DUT takes word %0d of tile %0d a second time", name, tag.serial, sender));
      end
      if (capture && (tag.serial < dut_last_capture[sender])) begin
        bench_log::fail($sformatf("%s: DUT captures word %0d of tile %0d after word %0d",
                                  name, tag.serial, sender, dut_last_capture[sender]));
      end
      if (capture) begin
        for (int earlier = dut_last_capture[sender] + 1; earlier < tag.serial; earlier++) begin
          if (!dut_seen[sender].exists(earlier)) begin
            bench_log::fail($sformatf("%s: DUT captures word %0d of tile %0d before word %0d",
                                      name, tag.serial, sender, earlier));
            break;
          end
        end
        dut_last_capture[sender] = tag.serial;
      end
      dut_seen[sender][tag.serial] = 1'b1;
      dut_delivered[sender]++;
      if (capture) begin
        dut_fifo.push_back(data);
        dut_captures++;
        dut_capture_cycle.push_back(now);
      end
    endfunction

    // ========================================================================
    // model hooks
    // ========================================================================

    function void expect_send(logic [127:0] data, bit known, int now);
      expected_data.push_back(data);
      expected_known.push_back(known);
      expected_cycle.push_back(now);
    endfunction

    // control state of the DUT's ring unit is cleared
    function void dut_reset();
      expected_data.delete();
      expected_known.delete();
      expected_cycle.delete();
      dut_fifo.delete();
      for (int i = 0; i < TILES; i++) begin
        dut_blocked[i] = 1'b0;
      end
      dut_holds_reservation = 1'b0;
      dut_reservation_open  = 1'b0;
      dut_slot_wait_from    = -1;
      dut_wait_from         = -1;
      dut_on_second_lap.delete();
      dut_second_lap     = 0;
      dut_first_serial = dut_serial;
    endfunction

    // ========================================================================
    // end of a ring phase
    // ========================================================================

    function bit quiet();
      for (int j = 0; j < TILES; j++) begin
        if (forward[j].valid || wrap[j].valid) begin
          return 1'b0;
        end
        if (j != dut) begin
          if (!tiles[j].idle()) begin
            return 1'b0;
          end
        end
      end
      return (expected_data.size() == 0) && (dut_in_flight <= 0) && !in_previous.valid
             && !wrap_in_previous.valid;
    endfunction

    // every word reached every other tile exactly once
    function void check_complete();
      for (int sender = 0; sender < TILES; sender++) begin
        for (int receiver = 0; receiver < TILES; receiver++) begin
          int count;
          if (receiver == sender) begin
            continue;
          end
          count = (receiver == dut) ? dut_delivered[sender] : tiles[receiver].delivered[sender];
          bench_log::check(count == sent[sender].size(),
            $sformatf("%s: tile %0d took %0d of the %0d words of tile %0d",
                      name, receiver, count, sent[sender].size(), sender));
        end
      end
    endfunction
  endclass

endpackage
