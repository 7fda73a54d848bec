// =============================================================================
// vpe_ref_pkg.sv : transaction-level reference model of the tile
// =============================================================================

package vpe_ref_pkg;

  import vpe_tb_util_pkg::*;
  import vpe_ref_arith_pkg::*;
  import vpe_ring_pkg::*;

  // ==========================================================================
  // encodings
  // ==========================================================================

  localparam logic [4:0] A_NOP = 5'd0;
  localparam logic [4:0] A_FMA = 5'd1;
  localparam logic [4:0] A_MUL = 5'd2;
  localparam logic [4:0] A_ADD = 5'd3;

  localparam logic [4:0] M_NOP     = 5'd0;
  localparam logic [4:0] M_LD      = 5'd1;
  localparam logic [4:0] M_LDP     = 5'd2;
  localparam logic [4:0] M_ST      = 5'd3;
  localparam logic [4:0] M_STP     = 5'd4;
  localparam logic [4:0] M_SETA    = 5'd5;
  localparam logic [4:0] M_SENDR   = 5'd6;
  localparam logic [4:0] M_SENDC   = 5'd7;
  localparam logic [4:0] M_RECVR   = 5'd8;
  localparam logic [4:0] M_RECVC   = 5'd9;
  localparam logic [4:0] M_DMAQ    = 5'd10;
  localparam logic [4:0] M_DMAWAIT = 5'd11;
  localparam logic [4:0] M_BARRIER = 5'd12;

  localparam logic [2:0] K_WRITE     = 3'd0;
  localparam logic [2:0] K_READ      = 3'd1;
  localparam logic [2:0] K_REPLY     = 3'd2;
  localparam logic [2:0] K_FENCE     = 3'd3;
  localparam logic [2:0] K_FENCE_ACK = 3'd4;
  localparam logic [2:0] K_CONFIG    = 3'd5;

  localparam int R_NODE        = 0;
  localparam int R_RING_ENABLE = 1;
  localparam int R_GENERATION  = 2;
  localparam int R_ERROR       = 3;
  localparam int R_STATUS      = 4;

  localparam int E_RELEASE_UNEXPECTED = 0;
  localparam int E_REPLY_UNMATCHED    = 1;
  localparam int E_BAD_ADDRESS        = 2;
  localparam int E_BAD_KIND           = 3;
  localparam int E_ILLEGAL_OP         = 4;

  localparam int WORDS = 2048;

  // windows for effects whose exact cycle the documents leave open
  localparam int CONFIG_WINDOW  = 12;
  localparam int ERROR_WINDOW   = 16;
  localparam int RESET_WINDOW   = 16;
  localparam int RECEIVE_WINDOW = 6;
  localparam int TAG_WINDOW     = 64;

  function automatic logic [31:0] arith(input logic [4:0] op, input int rd, input int ra,
                                        input int rb, input int rc);
    return {op, 5'(rd), 5'(ra), 5'(rb), 5'(rc), 7'd0};
  endfunction

  function automatic logic [31:0] mem(input logic [4:0] op, input int v, input int a, input int imm);
    return {op, 5'(v), 3'(a), 3'd0, 16'(imm)};
  endfunction

  function automatic logic [63:0] bundle(input logic [31:0] arith_slot, input logic [31:0] mem_slot);
    return {mem_slot, arith_slot};
  endfunction

  function automatic logic [127:0] descriptor(input logic [31:0] remote, input int local_address,
                                              input int beats, input int rows,
                                              input int local_stride, input int remote_stride,
                                              input bit put);
    logic [127:0] value;
    value          = '0;
    value[31:0]    = remote;
    value[46:32]   = 15'(local_address);
    value[55:48]   = 8'(beats - 1);
    value[63:56]   = 8'(rows - 1);
    value[79:64]   = 16'(local_stride);
    value[95:80]   = 16'(remote_stride);
    value[96]      = put;
    return value;
  endfunction

  function automatic logic [31:0] config_address(input logic [11:0] node, input int index);
    return {node, 20'h08000 | 20'(index << 4)};
  endfunction

  // ==========================================================================
  // expectations on the network port
  // ==========================================================================

  typedef struct {
    logic [2:0]   kind;
    logic [31:0]  address;
    int           slot;
    logic         epoch;
    logic [14:0]  local_address;
    int           transfer;
  } request_expect_t;

  typedef enum int {DATA_EXACT, DATA_ERROR, DATA_STATUS, DATA_ANY} data_check_e;

  typedef struct {
    logic [2:0]   kind;
    logic [31:0]  address;
    logic [127:0] data;
    bit           known;
    data_check_e  check;
    logic [4:0]   error_sure;
    logic [4:0]   error_maybe;
    int           accepted;
  } response_expect_t;

  typedef struct {
    bit           used;
    bit           put;
    bit           complete;
    logic         epoch;
    int           beats;
    int           landed;
    bit           fence_sent;
    int           transfer;
  } dma_slot_t;

  typedef struct {
    logic [63:0]  bits;
    int           index;
    int           accepted;
  } bundle_entry_t;

  typedef struct {
    int           index;
    int           vector;
    int           word;
  } effect_t;

  // ==========================================================================
  // tile model
  // ==========================================================================

  class tile_model;
    int            entries;
    ring_model     row;
    ring_model     column;

    // architectural state
    logic [127:0]  vector[32];
    bit            vector_known[32];
    logic [14:0]   address[8];
    logic [127:0]  store[WORDS];
    bit            store_known[WORDS];
    int            store_written[WORDS];

    // configuration registers
    logic [11:0]   node;
    logic [11:0]   node_before;
    int            node_changed;
    logic [1:0]    ring_enable;
    int            ring_enable_changed;
    logic [3:0]    generation;
    logic [3:0]    generation_before;
    int            generation_changed;
    bit            generation_written;
    bit            error_flag[5];
    int            error_cycle[5];

    // issue
    bundle_entry_t pending[$];
    int            accepted;
    int            executed;
    effect_t       effects[$];
    int            barrier_index[$];
    bit            barrier_pending;
    int            last_rise_index;
    int            recv_index[2][$];
    int            recv_bound[2];
    int            illegal_count;
    int            fma_count;
    int            mem_count;

    // DMA
    dma_slot_t     slots[8];
    logic          epoch[8];
    int            allocate_slot;
    int            retire_slot;
    int            incomplete;
    int            transfers;
    int            dma_changed;
    request_expect_t requests[$];
    int            replies_accepted;
    int            replies_unmatched;
    int            write_flits;
    int            read_flits;
    int            reply_cycle[$];
    logic [127:0]  reply_data[$];

    // remote requests the tile must answer
    response_expect_t responses[$];
    int            network_written[$];
    int            network_written_cycle[$];

    function new(ring_model row, ring_model column);
      this.entries = 12;
      this.row     = row;
      this.column  = column;
      for (int i = 0; i < 32; i++) begin
        vector[i]       = '0;
        vector_known[i] = 1'b0;
      end
      for (int i = 0; i < 8; i++) begin
        address[i]       = '0;
        epoch[i]         = 1'b0;
        slots[i]         = '{default: 0};
      end
      for (int i = 0; i < WORDS; i++) begin
        store[i]         = '0;
        store_known[i]   = 1'b0;
        store_written[i] = -1000;
      end
      for (int i = 0; i < 5; i++) begin
        error_flag[i]  = 1'b0;
        error_cycle[i] = 0;
      end
      accepted          = 0;
      executed          = 0;
      barrier_pending   = 1'b0;
      last_rise_index   = -1;
      recv_bound[0]     = -1000;
      recv_bound[1]     = -1000;
      illegal_count     = 0;
      fma_count         = 0;
      mem_count         = 0;
      transfers         = 0;
      replies_accepted  = 0;
      replies_unmatched = 0;
      write_flits       = 0;
      read_flits        = 0;
      clear_control(0);
    endfunction

    // ========================================================================
    // reset
    // ========================================================================

    function void clear_control(int now);
      node                = '0;
      node_before         = '0;
      node_changed        = -1000;
      ring_enable         = '0;
      ring_enable_changed = -1000;
      generation          = '0;
      generation_before   = '0;
      generation_changed  = -1000;
      generation_written  = 1'b0;
      for (int i = 0; i < 5; i++) begin
        error_flag[i] = 1'b0;
      end
      pending.delete();
      barrier_index.delete();
      barrier_pending = 1'b0;
      recv_index[0].delete();
      recv_index[1].delete();
      for (int i = 0; i < 8; i++) begin
        slots[i]         = '{default: 0};
        epoch[i]         = 1'b0;
        address[i]       = '0;
      end
      allocate_slot = 0;
      retire_slot   = 0;
      incomplete    = 0;
      dma_changed   = -1000;
      requests.delete();
      responses.delete();
    endfunction

    // First cycle of the clear (t + 2): what may or may not have happened
    // before it becomes unknown.
    function void reset_begin(int now);
      foreach (effects[i]) begin
        if (effects[i].vector >= 0) begin
          vector_known[effects[i].vector] = 1'b0;
        end
        if (effects[i].word >= 0) begin
          store_known[effects[i].word] = 1'b0;
        end
      end
      effects.delete();
      foreach (network_written[i]) begin
        if (now - network_written_cycle[i] <= RESET_WINDOW) begin
          store_known[network_written[i]] = 1'b0;
        end
      end
      network_written.delete();
      network_written_cycle.delete();
      clear_control(now);
      row.dut_reset();
      column.dut_reset();
    endfunction

    // ========================================================================
    // configuration and error registers
    // ========================================================================

    function void set_error(int flag, int now);
      if (!error_flag[flag]) begin
        error_flag[flag]  = 1'b1;
        error_cycle[flag] = now;
      end
    endfunction

    function logic [4:0] errors_maybe();
      logic [4:0] value;
      for (int i = 0; i < 5; i++) begin
        value[i] = error_flag[i];
      end
      return value;
    endfunction

    function logic [4:0] errors_sure(int now);
      logic [4:0] value;
      for (int i = 0; i < 5; i++) begin
        value[i] = error_flag[i] && (now - error_cycle[i] >= ERROR_WINDOW);
      end
      return value;
    endfunction

    function logic [31:0] status_value();
      return {27'd0, generation_written, 4'(incomplete)};
    endfunction

    function void write_config(int index, logic [31:0] value, int now);
      case (index)
        R_NODE: begin
          if (value[11:0] != node) begin
            node_before  = node;
            node_changed = now;
          end
          node = value[11:0];
        end
        R_RING_ENABLE: begin
          if (value[1:0] != ring_enable) begin
            ring_enable_changed = now;
          end
          ring_enable = value[1:0];
        end
        R_GENERATION: begin
          if (value[3:0] != generation) begin
            generation_before  = generation;
            generation_changed = now;
          end
          generation         = value[3:0];
          generation_written = 1'b1;
        end
        R_ERROR: begin
          for (int i = 0; i < 5; i++) begin
            if (value[i]) begin
              error_flag[i] = 1'b0;
            end
          end
        end
        default: ;
      endcase
    endfunction

    // ring state that the monitors need this cycle
    function void ring_context(int now);
      row.enable               = ring_enable[0];
      column.enable            = ring_enable[1];
      row.enable_uncertain     = (now - ring_enable_changed <= CONFIG_WINDOW);
      column.enable_uncertain  = row.enable_uncertain;
      row.fifo_exact           = (recv_index[0].size() == 0) && (now - recv_bound[0] >= RECEIVE_WINDOW);
      column.fifo_exact        = (recv_index[1].size() == 0) && (now - recv_bound[1] >= RECEIVE_WINDOW);
    endfunction

    // ========================================================================
    // bundles
    // ========================================================================

    function void accept_bundle(logic [63:0] bits, int now);
      bundle_entry_t entry;
      entry.bits     = bits;
      entry.index    = accepted;
      entry.accepted = now;
      pending.push_back(entry);
      if (bits[63:59] == M_RECVR) begin
        recv_index[0].push_back(accepted);
      end
      if (bits[63:59] == M_RECVC) begin
        recv_index[1].push_back(accepted);
      end
      accepted++;
    endfunction

    function void execute(int now);
      while (pending.size() != 0) begin
        if (!execute_one(pending[0], now)) begin
          break;
        end
        void'(pending.pop_front());
        executed++;
      end
    endfunction

    function void read_vector(int number, output logic [127:0] value, output bit known);
      if (number >= entries) begin
        value = '0;
        known = 1'b1;
      end else begin
        value = vector[number];
        known = vector_known[number];
      end
    endfunction

    function void write_vector(int number, logic [127:0] value, bit known, int index);
      effect_t effect;
      if (number >= entries) begin
        return;
      end
      vector[number]       = value;
      vector_known[number] = known;
      effect.index         = index;
      effect.vector        = number;
      effect.word          = -1;
      effects.push_back(effect);
    endfunction

    function void write_store(int word, logic [127:0] value, bit known, int index, int now);
      effect_t effect;
      store[word]         = value;
      store_known[word]   = known;
      store_written[word] = now;
      effect.index        = index;
      effect.vector       = -1;
      effect.word         = word;
      effects.push_back(effect);
    endfunction

    function bit execute_one(bundle_entry_t entry, int now);
      logic [31:0]  arith_slot;
      logic [31:0]  mem_slot;
      logic [4:0]   arith_op;
      logic [4:0]   mem_op;
      int           rd;
      int           ra;
      int           rb;
      int           rc;
      int           v;
      int           a;
      logic [15:0]  imm;
      logic [14:0]  offset;
      logic [14:0]  byte_address;
      logic [127:0] a_value;
      logic [127:0] b_value;
      logic [127:0] c_value;
      logic [127:0] v_value;
      bit           a_known;
      bit           b_known;
      bit           c_known;
      bit           v_known;
      bit           arith_write;
      logic [127:0] arith_value;
      bit           arith_known;

      arith_slot = entry.bits[31:0];
      mem_slot   = entry.bits[63:32];
      arith_op   = arith_slot[31:27];
      rd         = int'(arith_slot[26:22]);
      ra         = int'(arith_slot[21:17]);
      rb         = int'(arith_slot[16:12]);
      rc         = int'(arith_slot[11:7]);
      mem_op     = mem_slot[31:27];
      v          = int'(mem_slot[26:22]);
      a          = int'(mem_slot[21:19]);
      imm        = mem_slot[15:0];
      offset     = 15'({imm, 4'd0});

      // hold conditions
      if (barrier_pending) begin
        return 1'b0;
      end
      case (mem_op)
        M_RECVR:   if (row.dut_fifo.size() == 0) return 1'b0;
        M_RECVC:   if (column.dut_fifo.size() == 0) return 1'b0;
        M_DMAQ:    if ((incomplete >= 8) || !generation_written) return 1'b0;
        M_DMAWAIT: if (incomplete > int'(imm[2:0])) return 1'b0;
        default: ;
      endcase

      // operands, read before either slot writes
      read_vector(ra, a_value, a_known);
      read_vector(rb, b_value, b_known);
      read_vector(rc, c_value, c_known);
      read_vector(v, v_value, v_known);

      // arithmetic slot
      arith_write = 1'b0;
      arith_value = '0;
      arith_known = 1'b0;
      case (arith_op)
        A_NOP: ;
        A_FMA, A_MUL, A_ADD: begin
          arith_write = 1'b1;
          arith_value = vector_result(arith_op, a_value, b_value, c_value);
          case (arith_op)
            A_FMA:   arith_known = a_known && b_known && c_known;
            A_MUL:   arith_known = a_known && b_known;
            default: arith_known = a_known && c_known;
          endcase
          if (arith_op == A_FMA) begin
            fma_count++;
          end
        end
        default: begin
          set_error(E_ILLEGAL_OP, now);
          illegal_count++;
        end
      endcase
      if (arith_write) begin
        write_vector(rd, arith_value, arith_known, entry.index);
      end

      // memory slot
      if ((mem_op inside {M_LD, M_LDP, M_ST, M_STP, M_SENDR, M_SENDC, M_RECVR, M_RECVC, M_DMAQ})) begin
        mem_count++;
      end
      case (mem_op)
        M_NOP: ;
        M_LD, M_LDP: begin
          byte_address = (mem_op == M_LD) ? address[a] + offset : address[a];
          write_vector(v, store[byte_address[14:4]], store_known[byte_address[14:4]], entry.index);
          if (mem_op == M_LDP) begin
            address[a] = address[a] + offset;
          end
        end
        M_ST, M_STP: begin
          byte_address = (mem_op == M_ST) ? address[a] + offset : address[a];
          write_store(int'(byte_address[14:4]), v_value, v_known, entry.index, now);
          if (mem_op == M_STP) begin
            address[a] = address[a] + offset;
          end
        end
        M_SETA: begin
          address[a] = {imm[14:4], 4'd0};
        end
        M_SENDR: row.expect_send(v_value, v_known, now);
        M_SENDC: column.expect_send(v_value, v_known, now);
        M_RECVR: begin
          write_vector(v, row.dut_fifo.pop_front(), 1'b1, entry.index);
        end
        M_RECVC: begin
          write_vector(v, column.dut_fifo.pop_front(), 1'b1, entry.index);
        end
        M_DMAQ: begin
          if (!v_known) begin
            bench_log::fail($sformatf("bench stimulus: DMAQ of bundle %0d takes an unknown descriptor", entry.index));
          end
          queue_transfer(v_value, now);
        end
        M_DMAWAIT: ;
        M_BARRIER: begin
          barrier_pending = 1'b1;
          barrier_index.push_back(entry.index);
        end
        default: begin
          set_error(E_ILLEGAL_OP, now);
          illegal_count++;
        end
      endcase
      return 1'b1;
    endfunction

    // ========================================================================
    // barrier
    // ========================================================================

    // barrier_arrive rose this cycle, so the BARRIER issued last cycle and
    // every older bundle before that
    function void barrier_rise(int now);
      int index;
      if (barrier_index.size() == 0) begin
        bench_log::fail("barrier_arrive rises with no BARRIER issued");
        return;
      end
      index = barrier_index.pop_front();
      confirm(index, now - 2);
    endfunction

    function void confirm(int index, int bound);
      while ((effects.size() != 0) && (effects[0].index < index)) begin
        void'(effects.pop_front());
      end
      for (int ring = 0; ring < 2; ring++) begin
        while ((recv_index[ring].size() != 0) && (recv_index[ring][0] < index)) begin
          void'(recv_index[ring].pop_front());
          recv_bound[ring] = bound;
        end
      end
      last_rise_index = index;
    endfunction

    function void barrier_release(int now, bit arrive);
      if (arrive) begin
        barrier_pending = 1'b0;
      end else begin
        set_error(E_RELEASE_UNEXPECTED, now);
      end
    endfunction

    // ========================================================================
    // DMA
    // ========================================================================

    function void queue_transfer(logic [127:0] value, int now);
      int          slot;
      int          beats;
      int          rows;
      logic [14:0] local_base;
      logic [14:0] local_stride;
      logic [19:0] remote_base;
      logic [19:0] remote_stride;
      logic [11:0] remote_node;
      bit          put;

      slot        = allocate_slot;
      beats       = int'(value[55:48]) + 1;
      rows        = int'(value[63:56]) + 1;
      local_base  = {value[46:36], 4'd0};
      local_stride  = {value[78:68], 4'd0};
      remote_base   = {value[19:4], 4'd0};
      remote_stride = {{4{value[95]}}, value[95:84], 4'd0};
      remote_node   = value[31:20];
      put           = value[96];

      slots[slot].used       = 1'b1;
      slots[slot].put        = put;
      slots[slot].complete   = 1'b0;
      slots[slot].epoch      = epoch[slot];
      slots[slot].beats      = beats * rows;
      slots[slot].landed     = 0;
      slots[slot].fence_sent = 1'b0;
      slots[slot].transfer   = transfers;
      epoch[slot]            = ~epoch[slot];
      allocate_slot          = (allocate_slot + 1) % 8;
      incomplete++;
      dma_changed            = now;

      for (int r = 0; r < rows; r++) begin
        for (int b = 0; b < beats; b++) begin
          request_expect_t flit;
          logic [14:0] local_address;
          logic [19:0] remote_offset;
          local_address     = local_base + 15'(r) * local_stride + 15'(16 * b);
          remote_offset     = remote_base + 20'(r) * remote_stride + 20'(16 * b);
          flit.kind          = put ? K_WRITE : K_READ;
          flit.address       = {remote_node, remote_offset};
          flit.slot          = slot;
          flit.epoch         = slots[slot].epoch;
          flit.local_address = local_address;
          flit.transfer      = transfers;
          requests.push_back(flit);
        end
      end
      if (put) begin
        request_expect_t fence;
        fence.kind          = K_FENCE;
        fence.address       = {remote_node, 20'd0};
        fence.slot          = slot;
        fence.epoch         = slots[slot].epoch;
        fence.local_address = '0;
        fence.transfer      = transfers;
        requests.push_back(fence);
      end
      transfers++;
    endfunction

    function void retire(int now);
      while (slots[retire_slot].used && slots[retire_slot].complete) begin
        slots[retire_slot].used = 1'b0;
        retire_slot             = (retire_slot + 1) % 8;
        incomplete--;
        dma_changed             = now;
      end
    endfunction

    // A flit built before a CONFIG may still leave after it, so the old
    // value is taken until the first flit with the new one.
    function bit tag_ok(logic [31:0] tag, logic [11:0] tag_node, logic [3:0] tag_generation, int now);
      bit node_ok;
      bit generation_ok;
      node_ok       = (tag_node == node) || ((tag_node == node_before) && (now - node_changed <= TAG_WINDOW));
      generation_ok = (tag_generation == generation)
                      || ((tag_generation == generation_before) && (now - generation_changed <= TAG_WINDOW));
      if (tag_node == node) begin
        node_changed = -1000;
      end
      if (tag_generation == generation) begin
        generation_changed = -1000;
      end
      return node_ok && generation_ok;
    endfunction

    // a request flit the DUT sent and the router took
    function void dut_request(logic [2:0] kind, logic [31:0] flit_address, logic [127:0] data, int now);
      request_expect_t flit;
      logic [31:0]     tag;
      string           text;
      text = $sformatf("DUT request kind %0d address %h data %h", kind, flit_address, data);
      if (requests.size() == 0) begin
        bench_log::fail({text, ": no queued transfer explains it"});
        return;
      end
      flit = requests.pop_front();
      if (kind != flit.kind) begin
        bench_log::fail($sformatf("%s: expected kind %0d to %h (transfer %0d)", text, flit.kind,
                                  flit.address, flit.transfer));
        return;
      end
      if ((kind == K_FENCE) ? (flit_address[31:20] != flit.address[31:20]) : (flit_address != flit.address)) begin
        bench_log::fail($sformatf("%s: expected address %h (transfer %0d)", text, flit.address, flit.transfer));
      end
      tag = data[31:0];
      case (kind)
        K_WRITE: begin
          write_flits++;
          if (store_known[flit.local_address[14:4]] && (data != store[flit.local_address[14:4]])) begin
            bench_log::fail($sformatf("%s: local word %h holds %h", text, flit.local_address,
                                      store[flit.local_address[14:4]]));
          end
        end
        K_READ, K_FENCE: begin
          logic [10:0] word;
          word = (kind == K_READ) ? flit.local_address[14:4] : 11'd0;
          if (kind == K_READ) begin
            read_flits++;
          end else begin
            slots[flit.slot].fence_sent = 1'b1;
          end
          if (!(tag_ok(tag, tag[31:20], tag[19:16], now) && (tag[15] == flit.epoch) && (tag[14:4] == word)
                && (int'(tag[3:1]) == flit.slot) && !tag[0])) begin
            bench_log::fail($sformatf("%s: reply address must be node %h generation %h epoch %0d word %h slot %0d",
                                      text, node, generation, flit.epoch, word, flit.slot));
          end
        end
        default: ;
      endcase
    endfunction

    // a REPLY or FENCE_ACK the DUT accepted
    function void dut_response_in(logic [2:0] kind, logic [31:0] tag, logic [127:0] data, int now);
      int  slot;
      bit  match;
      slot  = int'(tag[3:1]);
      match = (tag[19:16] == generation) && slots[slot].used && !slots[slot].complete
              && (slots[slot].epoch == tag[15]);
      if (kind == K_REPLY) begin
        match = match && !slots[slot].put && (slots[slot].landed < slots[slot].beats);
      end else begin
        match = match && slots[slot].put;
      end
      if (!match) begin
        set_error(E_REPLY_UNMATCHED, now);
        replies_unmatched++;
        return;
      end
      if (kind == K_REPLY) begin
        replies_accepted++;
        reply_cycle.push_back(now);
        store[tag[14:4]]         = data;
        store_known[tag[14:4]]   = 1'b1;
        store_written[tag[14:4]] = now;
        network_written.push_back(int'(tag[14:4]));
        network_written_cycle.push_back(now);
        slots[slot].landed++;
        if (slots[slot].landed == slots[slot].beats) begin
          slots[slot].complete = 1'b1;
        end
      end else begin
        slots[slot].complete = 1'b1;
      end
      retire(now);
    endfunction

    // ========================================================================
    // remote requests to the tile
    // ========================================================================

    function void dut_request_in(logic [2:0] kind, logic [31:0] flit_address, logic [127:0] data, int now);
      logic [19:0] offset;
      offset = flit_address[19:0];
      case (kind)
        K_WRITE: begin
          if (offset < 20'h08000) begin
            store[offset[14:4]]         = data;
            store_known[offset[14:4]]   = 1'b1;
            store_written[offset[14:4]] = now;
            network_written.push_back(int'(offset[14:4]));
            network_written_cycle.push_back(now);
          end else begin
            set_error(E_BAD_ADDRESS, now);
          end
        end
        K_READ: begin
          response_expect_t response;
          response.kind        = K_REPLY;
          response.address     = data[31:0];
          response.data        = '0;
          response.known       = 1'b1;
          response.check       = DATA_EXACT;
          response.error_sure  = '0;
          response.error_maybe = '0;
          response.accepted    = now;
          if (offset < 20'h08000) begin
            response.data  = store[offset[14:4]];
            response.known = store_known[offset[14:4]];
          end else if ((offset >= 20'h08000) && (offset <= 20'h080FF)) begin
            case (int'(offset[7:4]))
              R_NODE:        response.data = {116'd0, node};
              R_RING_ENABLE: response.data = {126'd0, ring_enable};
              R_GENERATION:  response.data = {124'd0, generation};
              R_ERROR: begin
                response.check       = DATA_ERROR;
                response.error_sure  = errors_sure(now);
                response.error_maybe = errors_maybe();
              end
              R_STATUS: begin
                response.data  = {96'd0, status_value()};
                response.check = (now - dma_changed >= ERROR_WINDOW) ? DATA_EXACT : DATA_STATUS;
              end
              default:       response.check = DATA_ANY;
            endcase
          end else begin
            set_error(E_BAD_ADDRESS, now);
          end
          responses.push_back(response);
        end
        K_FENCE: begin
          response_expect_t response;
          response.kind     = K_FENCE_ACK;
          response.address  = data[31:0];
          response.data     = '0;
          response.known    = 1'b0;
          response.check    = DATA_ANY;
          response.accepted = now;
          responses.push_back(response);
        end
        K_CONFIG: write_config(int'(flit_address[7:4]), data[31:0], now);
        K_REPLY, K_FENCE_ACK: bench_log::fail("bench: a response flit offered on the request class");
        default: set_error(E_BAD_KIND, now);
      endcase
    endfunction

    // a REPLY or FENCE_ACK the DUT sent
    function void dut_response(logic [2:0] kind, logic [31:0] flit_address, logic [127:0] data, int now);
      response_expect_t response;
      string            text;
      text = $sformatf("DUT response kind %0d address %h data %h", kind, flit_address, data);
      if (responses.size() == 0) begin
        bench_log::fail({text, ": no request asked for it"});
        return;
      end
      response = responses.pop_front();
      reply_data.push_back(data);
      if ((kind != response.kind) || (flit_address != response.address)) begin
        bench_log::fail($sformatf("%s: expected kind %0d to %h for the request of cycle %0d", text,
                                  response.kind, response.address, response.accepted));
        return;
      end
      case (response.check)
        DATA_EXACT: begin
          if (response.known && (data != response.data)) begin
            bench_log::fail($sformatf("%s: expected data %h", text, response.data));
          end
        end
        DATA_ERROR: begin
          if ((data[127:5] != '0) || ((data[4:0] & ~response.error_maybe) != '0)
              || ((data[4:0] & response.error_sure) != response.error_sure)) begin
            bench_log::fail($sformatf("%s: ERROR must hold flags %b and may hold %b", text,
                                      response.error_sure, response.error_maybe));
          end
        end
        DATA_STATUS: begin
          if ((data[127:5] != '0) || (data[4] != response.data[4]) || (data[3:0] > 4'd8)) begin
            bench_log::fail($sformatf("%s: STATUS must be %h within the transfer count", text, response.data[31:0]));
          end
        end
        default: ;
      endcase
    endfunction

    // ========================================================================
    // quiet points
    // ========================================================================

    function bit idle();
      return (pending.size() == 0) && !barrier_pending && (requests.size() == 0) && (incomplete == 0)
             && (responses.size() == 0);
    endfunction
  endclass

endpackage
