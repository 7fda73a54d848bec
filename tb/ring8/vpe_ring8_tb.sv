// =============================================================================
// vpe_ring8_tb.sv : eight tiles on one row and one column ring
// =============================================================================

`timescale 1ns / 1ps

module vpe_ring8_tb;

  import vpe_pkg::*;
  import vpe_ref_arith_pkg::vector_result;

  localparam int          TILES            = 8;
  localparam int          RESET_CYCLES     = 40;
  localparam int          QUIET_CYCLES     = 20;
  localparam int          SETTLE_CYCLES    = 40;
  localparam int          SENDS            = 200;
  localparam int          SEND_LEAD        = 5;
  localparam int          WINDOW_FIRST     = 100;
  localparam int          WINDOW_LAST      = 699;
  localparam int          ONE_REGISTER     = 9;
  localparam int          RECEIVE_REGISTER = 10;
  localparam logic [31:0] FP32_ONE         = 32'h3F80_0000;

  // bound case
  localparam int          LAP              = 16;
  localparam int          BOUND_HELD       = 5;
  localparam int          BOUND_FILLS      = 16;
  localparam int          BOUND_SENDS      = 8;
  localparam int          BOUND_WORDS      = 22;

  typedef struct packed {
    logic         valid;
    logic [2:0]   hops;
    logic [6:0]   got;
    logic         resv;
    logic [127:0] data;
  } ring_word_t;

  typedef struct packed {
    logic [2:0]   kind;
    logic [31:0]  addr;
    logic [127:0] data;
  } flit_t;

  // ===========================================================================
  // Tiles
  // ===========================================================================

  logic         clk;
  logic         rst_n;

  logic         issue_valid      [TILES];
  logic [63:0]  issue_bundle     [TILES];
  logic         issue_ready      [TILES];
  logic         barrier_arrive   [TILES];
  logic         net_in_valid     [TILES];
  logic [2:0]   net_in_kind      [TILES];
  logic [31:0]  net_in_addr      [TILES];
  logic [127:0] net_in_data      [TILES];
  logic         net_in_ready     [TILES];
  logic         net_in_rsp_ready [TILES];
  logic         net_out_valid    [TILES];
  logic [2:0]   net_out_kind     [TILES];
  logic [31:0]  net_out_addr     [TILES];
  logic [127:0] net_out_data     [TILES];
  logic [255:0] ret_out_data     [TILES];
  logic [31:0]  ret_out_side     [TILES];
  logic [7:0]   scan_out         [TILES];

  wire ring_word_t row_in       [TILES];
  wire ring_word_t row_out      [TILES];
  wire ring_word_t row_wrap_in  [TILES];
  wire ring_word_t row_wrap_out [TILES];
  wire ring_word_t col_in       [TILES];
  wire ring_word_t col_out      [TILES];
  wire ring_word_t col_wrap_in  [TILES];
  wire ring_word_t col_wrap_out [TILES];

  for (genvar i = 0; i < TILES; i++) begin : g_tile

    vpe_tile u_tile (
      .clk                (clk),
      .rst_n              (rst_n),
      .issue_valid        (issue_valid[i]),
      .issue_bundle       (issue_bundle[i]),
      .issue_ready        (issue_ready[i]),
      .barrier_arrive     (barrier_arrive[i]),
      .barrier_release    (1'b0),
      .row_in_valid       (row_in[i].valid),
      .row_in_hops        (row_in[i].hops),
      .row_in_got         (row_in[i].got),
      .row_in_resv        (row_in[i].resv),
      .row_in_data        (row_in[i].data),
      .row_out_valid      (row_out[i].valid),
      .row_out_hops       (row_out[i].hops),
      .row_out_got        (row_out[i].got),
      .row_out_resv       (row_out[i].resv),
      .row_out_data       (row_out[i].data),
      .row_wrap_in_valid  (row_wrap_in[i].valid),
      .row_wrap_in_hops   (row_wrap_in[i].hops),
      .row_wrap_in_got    (row_wrap_in[i].got),
      .row_wrap_in_resv   (row_wrap_in[i].resv),
      .row_wrap_in_data   (row_wrap_in[i].data),
      .row_wrap_out_valid (row_wrap_out[i].valid),
      .row_wrap_out_hops  (row_wrap_out[i].hops),
      .row_wrap_out_got   (row_wrap_out[i].got),
      .row_wrap_out_resv  (row_wrap_out[i].resv),
      .row_wrap_out_data  (row_wrap_out[i].data),
      .col_in_valid       (col_in[i].valid),
      .col_in_hops        (col_in[i].hops),
      .col_in_got         (col_in[i].got),
      .col_in_resv        (col_in[i].resv),
      .col_in_data        (col_in[i].data),
      .col_out_valid      (col_out[i].valid),
      .col_out_hops       (col_out[i].hops),
      .col_out_got        (col_out[i].got),
      .col_out_resv       (col_out[i].resv),
      .col_out_data       (col_out[i].data),
      .col_wrap_in_valid  (col_wrap_in[i].valid),
      .col_wrap_in_hops   (col_wrap_in[i].hops),
      .col_wrap_in_got    (col_wrap_in[i].got),
      .col_wrap_in_resv   (col_wrap_in[i].resv),
      .col_wrap_in_data   (col_wrap_in[i].data),
      .col_wrap_out_valid (col_wrap_out[i].valid),
      .col_wrap_out_hops  (col_wrap_out[i].hops),
      .col_wrap_out_got   (col_wrap_out[i].got),
      .col_wrap_out_resv  (col_wrap_out[i].resv),
      .col_wrap_out_data  (col_wrap_out[i].data),
      .net_in_valid       (net_in_valid[i]),
      .net_in_kind        (net_in_kind[i]),
      .net_in_addr        (net_in_addr[i]),
      .net_in_data        (net_in_data[i]),
      .net_in_ready       (net_in_ready[i]),
      .net_in_rsp_ready   (net_in_rsp_ready[i]),
      .net_out_valid      (net_out_valid[i]),
      .net_out_kind       (net_out_kind[i]),
      .net_out_addr       (net_out_addr[i]),
      .net_out_data       (net_out_data[i]),
      .net_out_ready      (1'b1),
      .net_out_rsp_ready  (1'b1),
      .ret_in_data        (256'd0),
      .ret_in_side        (32'd0),
      .ret_out_data       (ret_out_data[i]),
      .ret_out_side       (ret_out_side[i]),
      .scan_en            (1'b0),
      .scan_in            (8'd0),
      .scan_out           (scan_out[i])
    );

    // forward path west to east, return path east to west
    if (i == 0) begin : g_west_end
      assign row_in[i] = row_wrap_out[i];
      assign col_in[i] = col_wrap_out[i];
    end else begin : g_west
      assign row_in[i] = row_out[i - 1];
      assign col_in[i] = col_out[i - 1];
    end

    if (i == TILES - 1) begin : g_east_end
      assign row_wrap_in[i] = row_out[i];
      assign col_wrap_in[i] = col_out[i];
    end else begin : g_east
      assign row_wrap_in[i] = row_wrap_out[i + 1];
      assign col_wrap_in[i] = col_wrap_out[i + 1];
    end

  end

  // ===========================================================================
  // Clock and run options
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #1;
      clk = ~clk;
    end
  end

  string ring_name;
  string case_name;
  int    position;
  real   threshold;
  int    timeout;
  int    bound_lead;
  int    bound_pop_delay;
  bit    column;

  logic [4:0] send_op;
  logic [4:0] receive_op;

  // ===========================================================================
  // Issue link and network, one step a cycle
  // ===========================================================================

  logic [63:0]  program_queue [TILES][$];
  flit_t        flit_queue    [TILES][$];
  int           cycle;
  int           failures;

  function automatic void fail(string message);
    failures++;
    if (failures <= 8) begin
      $display("RING8 FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // Outputs come from registers, so the link inputs for a cycle are driven at
  // its falling edge from the outputs seen there.
  function automatic void drive_links();
    for (int t = 0; t < TILES; t++) begin
      issue_valid[t]  = program_queue[t].size() != 0;
      issue_bundle[t] = issue_valid[t] ? program_queue[t][0] : 64'd0;
      if (issue_valid[t] && issue_ready[t]) begin
        void'(program_queue[t].pop_front());
      end

      net_in_valid[t] = flit_queue[t].size() != 0;
      {net_in_kind[t], net_in_addr[t], net_in_data[t]} = net_in_valid[t] ? flit_queue[t][0] : '0;
      if (net_in_valid[t] && net_in_ready[t]) begin
        void'(flit_queue[t].pop_front());
      end

      if (net_out_valid[t]) begin
        fail($sformatf("tile %0d offers a flit of kind %0d", t, net_out_kind[t]));
      end
    end
  endfunction

  function automatic bit links_idle();
    for (int t = 0; t < TILES; t++) begin
      if ((program_queue[t].size() != 0) || (flit_queue[t].size() != 0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // Receiver monitor
  // ===========================================================================

  // The monitor pairs the word at a watched tile's tap in one cycle with the
  // same word in its outgoing register in the next. A tile injects only into
  // a free or reserved slot, so a word of another tile is always forwarded.
  bit           watched       [TILES];
  ring_word_t   tap_previous  [TILES];
  logic [127:0] expected      [TILES][TILES][$];
  int           delivered     [TILES][TILES];
  int           captures      [TILES];
  int           refusals      [TILES];
  int           last_capture  [TILES];
  int           receiver;
  int           start_cycle;
  int           window_captures;
  int           window_refusals;
  bit           measuring;
  int           window_marks;
  int           window_reserved_empty;
  int           window_free;

  function automatic ring_word_t tap_word(int t);
    return column ? col_in[t] : row_in[t];
  endfunction

  function automatic ring_word_t outgoing_word(int t);
    return column ? col_out[t] : row_out[t];
  endfunction

  function automatic void watch(int t);
    ring_word_t word;
    ring_word_t forwarded;
    int         distance;
    int         sender;
    int         tap_cycle;
    bit         in_window;

    word      = tap_previous[t];
    forwarded = outgoing_word(t);
    tap_cycle = cycle - 1 - start_cycle;
    in_window = (t == receiver) && (tap_cycle >= WINDOW_FIRST) && (tap_cycle <= WINDOW_LAST);
    if (!word.valid || (word.hops == 3'd0)) begin
      return;
    end
    distance = 8 - int'(word.hops);
    sender   = (t - distance + TILES) % TILES;

    if (!forwarded.valid || (forwarded.hops != word.hops - 3'd1) || (forwarded.data != word.data)) begin
      fail($sformatf("tile %0d forwards hops %0d data %h as valid %0d hops %0d data %h", t,
                     word.hops, word.data, forwarded.valid, forwarded.hops, forwarded.data));
      return;
    end
    if (!word.resv && forwarded.resv && !forwarded.got[distance - 1]) begin
      fail($sformatf("tile %0d reserves word %0d of tile %0d, which it refuses", t, delivered[t][sender],
                     sender));
    end
    if (word.got[distance - 1]) begin
      return;
    end

    // refusal
    if (!forwarded.got[distance - 1]) begin
      refusals[t]++;
      if (in_window) begin
        window_refusals++;
        fail($sformatf("tile %0d refuses word %0d of tile %0d at cycle %0d of the measurement", t,
                       delivered[t][sender], sender, tap_cycle));
      end
      return;
    end

    // capture
    captures[t]++;
    last_capture[t] = cycle - 1;
    if (in_window) begin
      window_captures++;
    end
    if (expected[t][sender].size() == 0) begin
      fail($sformatf("tile %0d captures an extra word %h of tile %0d", t, word.data, sender));
      return;
    end
    if (word.data != expected[t][sender][0]) begin
      fail($sformatf("tile %0d, word %0d of tile %0d: %h, expected %h", t, delivered[t][sender], sender,
                     word.data, expected[t][sender][0]));
    end
    void'(expected[t][sender].pop_front());
    delivered[t][sender]++;
  endfunction

  // slot census over every tap in the window
  function automatic void census(int t);
    ring_word_t word;
    int         tap_cycle;
    word      = tap_previous[t];
    tap_cycle = cycle - 1 - start_cycle;
    if (!measuring || (tap_cycle < WINDOW_FIRST) || (tap_cycle > WINDOW_LAST)) begin
      return;
    end
    if (!word.valid && word.resv) begin
      window_reserved_empty++;
    end else if (!word.valid) begin
      window_free++;
    end else if (!word.resv && outgoing_word(t).resv) begin
      window_marks++;
    end
  endfunction

  function automatic void monitor();
    for (int t = 0; t < TILES; t++) begin
      if (cycle > 1) begin
        census(t);
        if (watched[t]) begin
          watch(t);
        end
      end
      tap_previous[t] = tap_word(t);
    end
  endfunction

  function automatic int words_due();
    int count;
    count = 0;
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < TILES; s++) begin
        count += expected[t][s].size();
      end
    end
    return count;
  endfunction

  // ===========================================================================
  // Cycle
  // ===========================================================================

  task automatic advance(int count = 1);
    repeat (count) begin
      @(negedge clk);
      cycle++;
      monitor();
      drive_links();
    end
  endtask

  task automatic wait_links(string what, int limit);
    int first;
    first = cycle;
    while (!links_idle()) begin
      if (cycle - first > limit) begin
        fail({"timeout: ", what});
        $finish;
      end
      advance();
    end
  endtask

  // ===========================================================================
  // Programs
  // ===========================================================================

  function automatic logic [31:0] memory_slot(logic [4:0] op, int v, int imm = 0);
    return {op, 5'(v), 3'd0, 3'd0, 16'(imm)};
  endfunction

  function automatic logic [31:0] add_slot(int rd, int ra, int rc);
    return {ARITH_ADD, 5'(rd), 5'(ra), 5'd0, 5'(rc), 7'd0};
  endfunction

  // Lane values start in [16, 32) with the tile, register and lane in the
  // upper fraction bits, so every value is distinct. The sums pass 32, where
  // an ADD of 1.0 rounds.
  function automatic logic [127:0] start_value(int t, int r);
    logic [127:0] value;
    logic [31:0]  mix;
    for (int lane = 0; lane < 4; lane++) begin
      mix                  = 32'(((t * 16 + r) * 4 + lane + 1) * 32'h9E37_79B9);
      value[32*lane +: 32] = {1'b0, 8'd131, 3'(t), 4'(r), 2'(lane), mix[31:18]};
    end
    return value;
  endfunction

  function automatic logic [127:0] one_vector();
    return {4{FP32_ONE}};
  endfunction

  function automatic flit_t store_write(int word, logic [127:0] data);
    return '{kind: KIND_WRITE, addr: {12'd0, 20'(word << 4)}, data: data};
  endfunction

  function automatic flit_t config_write(logic [3:0] index, logic [31:0] value);
    return '{kind: KIND_CONFIG, addr: {12'd0, 20'h08000 | 20'(index << 4)}, data: {96'd0, value}};
  endfunction

  task automatic reset_tiles();
    rst_n = 1'b0;
    advance(RESET_CYCLES);
    rst_n = 1'b1;
    advance(QUIET_CYCLES);
  endtask

  // RING_ENABLE, then r0 to r7 and r9 through the local store
  task automatic load_registers(logic [1:0] enables [TILES]);
    for (int t = 0; t < TILES; t++) begin
      flit_queue[t].push_back(config_write(REG_RING_ENABLE, {30'd0, enables[t]}));
      for (int r = 0; r < 8; r++) begin
        flit_queue[t].push_back(store_write(r, start_value(t, r)));
      end
      flit_queue[t].push_back(store_write(ONE_REGISTER, one_vector()));
    end
    wait_links("store writes", 200);
    advance(SETTLE_CYCLES);

    for (int t = 0; t < TILES; t++) begin
      program_queue[t].push_back({memory_slot(MEM_SETA, 0), 32'd0});
      for (int r = 0; r < 8; r++) begin
        program_queue[t].push_back({memory_slot(MEM_LD, r, r), 32'd0});
      end
      program_queue[t].push_back({memory_slot(MEM_LD, ONE_REGISTER, ONE_REGISTER), 32'd0});
    end
    wait_links("register loads", 200);
    advance(SETTLE_CYCLES);
  endtask

  function automatic logic [1:0] enable_bit();
    return column ? 2'b10 : 2'b01;
  endfunction

  // plain sends of r(k mod 8), expected at every watched tile
  function automatic void send_words(int t, int count);
    for (int k = 0; k < count; k++) begin
      program_queue[t].push_back({memory_slot(send_op, k % 8), 32'd0});
      for (int w = 0; w < TILES; w++) begin
        if (watched[w] && (w != t)) begin
          expected[w][t].push_back(start_value(t, k % 8));
        end
      end
    end
  endfunction

  function automatic void receive_words(int t, int count);
    for (int n = 0; n < count; n++) begin
      program_queue[t].push_back({memory_slot(receive_op, RECEIVE_REGISTER + n % 2), 32'd0});
    end
  endfunction

  // a count of captures at one tile from one sender, or from all (-1)
  function automatic int captured(int t, int sender);
    return (sender < 0) ? captures[t] : delivered[t][sender];
  endfunction

  task automatic wait_captures(string what, int limit, int t, int sender, int target);
    int first;
    first = cycle;
    while (captured(t, sender) < target) begin
      if (cycle - first > limit) begin
        fail($sformatf("timeout: %s, %0d of %0d", what, captured(t, sender), target));
        return;
      end
      advance();
    end
  endtask

  // ===========================================================================
  // Rate case
  // ===========================================================================

  // sender: an ADD every bundle, a SEND from bundle 5 on
  function automatic void sender_program(int t);
    logic [127:0] register [8];
    for (int r = 0; r < 8; r++) begin
      register[r] = start_value(t, r);
    end
    for (int k = 0; k < SENDS + SEND_LEAD; k++) begin
      if (k >= SEND_LEAD) begin
        expected[receiver][t].push_back(register[(k - SEND_LEAD) % 8]);
        program_queue[t].push_back({memory_slot(send_op, (k - SEND_LEAD) % 8),
                                    add_slot(k % 8, k % 8, ONE_REGISTER)});
      end else begin
        program_queue[t].push_back({memory_slot(MEM_NOP, 0), add_slot(k % 8, k % 8, ONE_REGISTER)});
      end
      register[k % 8] = vector_result(ARITH_ADD, register[k % 8], 128'd0, one_vector());
    end
  endfunction

  task automatic rate_case();
    logic [1:0] enables [TILES];
    real        rate;
    string      verdict;

    receiver = position;
    for (int t = 0; t < TILES; t++) begin
      enables[t] = (t == receiver) ? enable_bit() : 2'b00;
    end
    watched[receiver] = 1'b1;
    reset_tiles();
    load_registers(enables);

    // measurement from the first offered bundle
    for (int t = 0; t < TILES; t++) begin
      if (t == receiver) begin
        receive_words(t, (TILES - 1) * SENDS);
      end else begin
        sender_program(t);
      end
    end
    start_cycle = cycle + 1;
    measuring   = 1'b1;
    while (!links_idle() || (words_due() != 0)) begin
      if (cycle - start_cycle >= timeout) begin
        fail($sformatf("timeout: %0d of %0d words captured after %0d cycles", captures[receiver],
                       (TILES - 1) * SENDS, timeout));
        break;
      end
      advance();
    end
    advance(2 * TILES);

    for (int t = 0; t < TILES; t++) begin
      if ((t != receiver) && (delivered[receiver][t] != SENDS)) begin
        fail($sformatf("tile %0d: %0d of %0d words captured", t, delivered[receiver][t], SENDS));
      end
    end
    rate = real'(window_captures) / real'(WINDOW_LAST - WINDOW_FIRST + 1);
    if (rate < threshold) begin
      fail($sformatf("rate %0.3f below %0.3f", rate, threshold));
    end
    $display("RING8 %s position %0d captures %0d refusals %0d (%0d in the window) last capture %0d",
             ring_name, position, captures[receiver], refusals[receiver], window_refusals,
             last_capture[receiver] - start_cycle);
    $display("RING8 %s position %0d window of %0d tap cycles: %0d free, %0d empty reserved, %0d reservations",
             ring_name, position, TILES * (WINDOW_LAST - WINDOW_FIRST + 1), window_free,
             window_reserved_empty, window_marks);
    verdict = (failures == 0) ? "PASS" : "FAIL";
    $display("RING8 %s position %0d rate %0.3f (%0d of %0d) %s", ring_name, position, rate,
             window_captures, WINDOW_LAST - WINDOW_FIRST + 1, verdict);
  endtask

  // ===========================================================================
  // Bound case
  // ===========================================================================

  // The holder refuses all but the first word of the sender, so those words
  // fill every slot while the tile waits behind its own sends. The holder
  // receives again only after the upstream tile has started.
  task automatic bound_case();
    logic [1:0] enables [TILES];
    int         tile;
    int         filler;
    int         sender;
    int         holder;
    int         upstream;
    int         first;
    string      outcome;
    string      verdict;

    tile     = position;
    filler   = (tile + 1) % TILES;
    sender   = (tile + 3) % TILES;
    holder   = (tile + 5) % TILES;
    upstream = (tile + 7) % TILES;
    receiver = -1;
    for (int t = 0; t < TILES; t++) begin
      enables[t] = ((t == tile) || (t == holder)) ? enable_bit() : 2'b00;
    end
    watched[tile]   = 1'b1;
    watched[holder] = 1'b1;
    reset_tiles();
    load_registers(enables);

    // holder filled to one free entry
    send_words(filler, BOUND_HELD);
    receive_words(tile, BOUND_HELD);
    wait_captures("holder filled", 400, holder, -1, BOUND_HELD);
    advance(2 * LAP);

    // the tile's program, within the send bound
    start_cycle = cycle + 1;
    send_words(sender, BOUND_FILLS);
    receive_words(tile, BOUND_FILLS);
    send_words(tile, BOUND_SENDS);
    receive_words(tile, BOUND_WORDS);
    wait_captures("words of the sender at the tile", 400, tile, sender, BOUND_FILLS);

    while (cycle < last_capture[tile] + bound_lead) begin
      advance();
    end
    send_words(upstream, BOUND_WORDS);
    advance(bound_pop_delay);
    receive_words(holder, BOUND_HELD + BOUND_FILLS + BOUND_SENDS + BOUND_WORDS);

    first = cycle;
    while (!links_idle() || (words_due() != 0)) begin
      if (cycle - first >= timeout) begin
        fail($sformatf("timeout: %0d words undelivered, %0d bundles of the tile not taken, after %0d cycles",
                       words_due(), program_queue[tile].size(), timeout));
        break;
      end
      advance();
    end
    $display("RING8 %s bound position %0d refusals %0d at the tile, %0d at the holder", ring_name, tile,
             refusals[tile], refusals[holder]);
    outcome = (words_due() == 0) ? "finished" : "stopped";
    verdict = (failures == 0) ? "PASS" : "FAIL";
    $display("RING8 %s bound position %0d %s after %0d cycles %s", ring_name, tile, outcome,
             cycle - start_cycle, verdict);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    ring_name       = "row";
    case_name       = "rate";
    position        = 0;
    threshold       = 0.900;
    timeout         = 0;
    bound_lead      = 8;
    bound_pop_delay = 5;
    void'($value$plusargs("ring=%s", ring_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("position=%d", position));
    void'($value$plusargs("threshold=%f", threshold));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("lead=%d", bound_lead));
    void'($value$plusargs("pop_delay=%d", bound_pop_delay));
    if (timeout <= 0) begin
      timeout = (case_name == "bound") ? 3000 : 20000;
    end
    column     = (ring_name == "column");
    send_op    = column ? MEM_SENDC : MEM_SENDR;
    receive_op = column ? MEM_RECVC : MEM_RECVR;

    cycle                 = 0;
    failures              = 0;
    start_cycle           = 0;
    window_captures       = 0;
    window_refusals       = 0;
    measuring             = 1'b0;
    window_marks          = 0;
    window_reserved_empty = 0;
    window_free           = 0;
    rst_n                 = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      watched[t]      = 1'b0;
      tap_previous[t] = '0;
      captures[t]     = 0;
      refusals[t]     = 0;
      last_capture[t] = -1;
      issue_valid[t]  = 1'b0;
      issue_bundle[t] = '0;
      net_in_valid[t] = 1'b0;
      net_in_kind[t]  = '0;
      net_in_addr[t]  = '0;
      net_in_data[t]  = '0;
      for (int s = 0; s < TILES; s++) begin
        delivered[t][s] = 0;
      end
    end

    if (!(ring_name inside {"row", "column"}) || !(case_name inside {"rate", "bound"})
        || (position < 0) || (position >= TILES)) begin
      $display("RING8 FAIL case %s ring %s position %0d", case_name, ring_name, position);
      $finish;
    end
    if (case_name == "bound") begin
      bound_case();
    end else begin
      rate_case();
    end
    $finish;
  end

endmodule
