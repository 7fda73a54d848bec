// =============================================================================
// vpe_bench_pkg.sv : testbench engine, port checks and common steps
// =============================================================================

package vpe_bench_pkg;

  import vpe_tb_util_pkg::*;
  import vpe_ref_arith_pkg::*;
  import vpe_ring_pkg::*;
  import vpe_ref_pkg::*;
  import vpe_env_pkg::*;

  localparam logic [11:0] SELF        = 12'h2A5;
  localparam logic [11:0] FAR_NODE    = 12'h101;
  localparam logic [11:0] SLOW_NODE   = 12'h102;
  localparam logic [11:0] FAST_NODE   = 12'h103;
  localparam logic [3:0]  GENERATION  = 4'd5;
  localparam int          RESPONSE_WAIT_LIMIT = 12;


  // ==========================================================================
  // engine: one call of step() a cycle
  // ==========================================================================

  class bench;
    virtual vpe_tile_if bus;

    random_source      random;
    ring_model         row;
    ring_model         column;
    tile_model         model;
    router             network;
    control_core       core;
    barrier_controller barrier;

    string             test;
    string             phase;
    int                cycle;
    int                max_cycles;
    bit                live;
    int                reset_left;
    bit                reset_low[4];
    int                reset_count;
    logic [255:0]      ret_data_previous;
    logic [31:0]       ret_side_previous;
    bit                arrive_previous;
    bit                release_previous;
    int                response_wait;
    int                reply_tag;
    bit                ring_traffic;
    logic [127:0]      ret_marker;
    int                ret_marker_in;
    int                ret_marker_out;

    // issue timing seen through barrier probes
    int                last_rise;
    int                last_release;
    int                distance_seen;
    int                wait_start;
    bit                trace;

    // ========================================================================
    // ring words at the ports
    // ========================================================================

    function ring_word_t row_out_word();
      return {bus.row_out_valid, bus.row_out_hops, bus.row_out_got, bus.row_out_resv, bus.row_out_data};
    endfunction

    function ring_word_t row_wrap_out_word();
      return {bus.row_wrap_out_valid, bus.row_wrap_out_hops, bus.row_wrap_out_got, bus.row_wrap_out_resv, bus.row_wrap_out_data};
    endfunction

    function ring_word_t col_out_word();
      return {bus.col_out_valid, bus.col_out_hops, bus.col_out_got, bus.col_out_resv, bus.col_out_data};
    endfunction

    function ring_word_t col_wrap_out_word();
      return {bus.col_wrap_out_valid, bus.col_wrap_out_hops, bus.col_wrap_out_got, bus.col_wrap_out_resv, bus.col_wrap_out_data};
    endfunction

    // ========================================================================
    // one cycle, at the falling edge
    // ========================================================================

    // Outputs come from registers, so they are sampled at the falling edge
    // and the inputs for the same cycle are driven right after.
    function void step();
      bit           in_reset;
      bit           reset_exit;
      bit           cleared;
      tap_mode_e    mode;
      ring_word_t   row_in_word;
      ring_word_t   row_wrap_in_word;
      ring_word_t   col_in_word;
      ring_word_t   col_wrap_in_word;
      bit           release_now;
      bit           out_ready;
      bit           out_rsp_ready;
      bit           offer_valid;
      flit_t        offer;
      bit           issue_offer;
      logic [63:0]  issue_bits;

      // reset history: bus.rst_n as driven 1, 2 and 3 cycles ago
      reset_low[3] = reset_low[2];
      reset_low[2] = reset_low[1];
      reset_low[1] = reset_low[0];
      reset_low[0] = (reset_left > 0);
      if (reset_low[0]) begin
        reset_left--;
        if (!reset_low[1]) begin
          reset_count++;
        end
      end
      in_reset   = reset_low[2];
      reset_exit = reset_low[3] && !reset_low[2];
      cleared    = reset_low[3];
      if (reset_exit && !live) begin
        live = 1'b1;
      end

      // reset behaviour of the ports
      if (in_reset) begin
        bench_log::check(!bus.issue_ready && !bus.net_in_ready && !bus.net_in_rsp_ready,
          $sformatf("reset: issue_ready %0d net_in_ready %0d net_in_rsp_ready %0d, all low from t + 2 to u + 2",
                    bus.issue_ready, bus.net_in_ready, bus.net_in_rsp_ready));
      end
      if (reset_exit) begin
        bench_log::check(bus.issue_ready && bus.net_in_ready && bus.net_in_rsp_ready,
          $sformatf("reset: issue_ready %0d net_in_ready %0d net_in_rsp_ready %0d, all high at u + 3",
                    bus.issue_ready, bus.net_in_ready, bus.net_in_rsp_ready));
      end
      if (cleared) begin
        bench_log::check(!bus.net_out_valid && !bus.barrier_arrive,
          $sformatf("reset: net_out_valid %0d barrier_arrive %0d after the clear", bus.net_out_valid, bus.barrier_arrive));
      end

      // return channel
      if (cycle >= 2) begin
        bench_log::check((bus.ret_out_data == ret_data_previous) && (bus.ret_out_side == ret_side_previous),
          $sformatf("return channel: out %h/%h, in one cycle earlier %h/%h",
                    bus.ret_out_side, bus.ret_out_data, ret_side_previous, ret_data_previous));
      end
      if ((bus.ret_out_data == ret_marker) && (ret_marker_out < 0) && (ret_marker_in >= 0)) begin
        ret_marker_out = cycle;
      end
      ret_data_previous = {random.next(), random.next(), random.next(), random.next()};
      ret_side_previous = random.next();
      if ((cycle == 40) && live) begin
        ret_data_previous = ret_marker;
        ret_marker_in     = cycle;
      end
      bus.ret_in_data = ret_data_previous;
      bus.ret_in_side = ret_side_previous;

      // rings
      if (reset_low[2]) begin
        mode = TAP_RESET;
      end else if (reset_low[1]) begin
        mode = TAP_EITHER;
      end else begin
        mode = TAP_NORMAL;
      end
      model.ring_context(cycle);
      row.mode    = mode;
      column.mode = mode;
      row.cycle(cycle, live, row_out_word(), row_wrap_out_word(), row_in_word, row_wrap_in_word);
      column.cycle(cycle, live, col_out_word(), col_wrap_out_word(), col_in_word, col_wrap_in_word);
      {bus.row_in_valid, bus.row_in_hops, bus.row_in_got, bus.row_in_resv, bus.row_in_data}                          = row_in_word;
      {bus.row_wrap_in_valid, bus.row_wrap_in_hops, bus.row_wrap_in_got, bus.row_wrap_in_resv, bus.row_wrap_in_data} = row_wrap_in_word;
      {bus.col_in_valid, bus.col_in_hops, bus.col_in_got, bus.col_in_resv, bus.col_in_data}                          = col_in_word;
      {bus.col_wrap_in_valid, bus.col_wrap_in_hops, bus.col_wrap_in_got, bus.col_wrap_in_resv, bus.col_wrap_in_data} = col_wrap_in_word;

      // barrier
      release_now = 1'b0;
      if (live && !cleared) begin
        if (bus.barrier_arrive && !arrive_previous) begin
          model.barrier_rise(cycle);
          last_rise = cycle;
        end
        if (arrive_previous && !bus.barrier_arrive && !release_previous) begin
          bench_log::fail("barrier_arrive falls with no release");
        end
        if (arrive_previous && release_previous && bus.barrier_arrive) begin
          bench_log::fail("barrier_arrive stays high in the cycle after a release");
        end
      end
      if (live && !in_reset && !reset_low[0] && !reset_low[1]) begin
        release_now = barrier.cycle(cycle, bus.barrier_arrive);
        if (release_now) begin
          model.barrier_release(cycle, bus.barrier_arrive);
          last_release = cycle;
        end
      end
      arrive_previous  = bus.barrier_arrive;
      release_previous = release_now;
      bus.barrier_release  = release_now;

      // network port, tile to router
      out_ready     = 1'b0;
      out_rsp_ready = 1'b0;
      if (live) begin
        network.readiness(out_ready, out_rsp_ready);
        if (bus.net_out_valid) begin
          if (bus.net_out_kind inside {K_REPLY, K_FENCE_ACK}) begin
            if (out_rsp_ready) begin
              model.dut_response(bus.net_out_kind, bus.net_out_addr, bus.net_out_data, cycle);
            end
          end else if (bus.net_out_kind inside {K_WRITE, K_READ, K_FENCE}) begin
            if (out_ready) begin
              model.dut_request(bus.net_out_kind, bus.net_out_addr, bus.net_out_data, cycle);
              network.from_tile(bus.net_out_kind, bus.net_out_addr, bus.net_out_data, cycle);
            end
          end else begin
            bench_log::fail($sformatf("the tile offers a flit of kind %0d", bus.net_out_kind));
          end
        end
      end
      bus.net_out_ready     = out_ready;
      bus.net_out_rsp_ready = out_rsp_ready;

      // network port, router to tile
      offer_valid = 1'b0;
      offer       = '{default: 0};
      if (live) begin
        network.offer(cycle, offer_valid, offer);
        if (offer_valid) begin
          bit response;
          bit taken;
          response = offer.kind inside {K_REPLY, K_FENCE_ACK};
          taken    = response ? bus.net_in_rsp_ready : bus.net_in_ready;
          if (taken) begin
            if (response) begin
              model.dut_response_in(offer.kind, offer.address, offer.data, cycle);
            end else begin
              model.dut_request_in(offer.kind, offer.address, offer.data, cycle);
            end
          end
          network.offer_result(taken);
          if (response && !taken && !in_reset && !cleared) begin
            response_wait++;
            if (response_wait > RESPONSE_WAIT_LIMIT) begin
              bench_log::fail($sformatf("a response flit waits %0d cycles for net_in_rsp_ready", response_wait));
              response_wait = 0;
            end
          end else begin
            response_wait = 0;
          end
        end
      end
      bus.net_in_valid = offer_valid;
      bus.net_in_kind  = offer_valid ? offer.kind : 3'(random.next());
      bus.net_in_addr  = offer_valid ? offer.address : 32'(random.next());
      bus.net_in_data  = offer_valid ? offer.data : random.word();

      // issue link
      issue_offer = 1'b0;
      issue_bits  = random.next();
      if (live) begin
        core.offer(issue_offer, issue_bits);
        if (issue_offer && bus.issue_ready) begin
          model.accept_bundle(core.taken(cycle), cycle);
        end
      end
      bus.issue_valid  = issue_offer;
      bus.issue_bundle = issue_bits;

      // reset: the clear of t + 2 to u + 2
      if (in_reset && !reset_low[3]) begin
        model.reset_begin(cycle);
      end else if (in_reset) begin
        model.clear_control(cycle);
        row.dut_reset();
        column.dut_reset();
      end

      // reference model
      if (live && !in_reset) begin
        model.execute(cycle);
      end

      bus.rst_n = !reset_low[0];
    endfunction

    task tick(int count = 1);
        repeat (count) begin
        @(negedge bus.clk);
        cycle++;
        bench_log::cycle = cycle;
        if (cycle > max_cycles) begin
          bench_log::fail($sformatf("watchdog: %s runs past %0d cycles", test, max_cycles));
          finish_run();
        end
        step();
      end
    endtask

    // ========================================================================
    // common steps
    // ========================================================================

    task reset_tile(int length);
      reset_left = length;
      tick(length + 3);
    endtask

    function void config_write(int index, logic [31:0] value);
        network.request(K_CONFIG, config_address(SELF, index), {96'd0, value});
    endfunction

    function void register_read(int index);
      reply_tag++;
      network.request(K_READ, config_address(SELF, index), {96'd0, 32'hF00D_0000 | 32'(reply_tag)});
    endfunction

    function void store_read(int word);
      reply_tag++;
      network.request(K_READ, {SELF, 20'(word << 4)}, {96'd0, 32'hBEEF_0000 | 32'(reply_tag)});
    endfunction

    function void store_write(int word, logic [127:0] data);
        network.request(K_WRITE, {SELF, 20'(word << 4)}, data);
    endfunction

    // every request so far has been served
    task network_drain(string what, int limit = 4000);
      reply_tag++;
      network.request(K_FENCE, {SELF, 20'd0}, {96'd0, 32'hFE00_0000 | 32'(reply_tag)});
      wait_start = cycle;
      while (!((network.requests.size() == 0) && (model.responses.size() == 0)) && waiting(limit, what)) begin
        tick();
      end
    endtask

    task configure(logic [1:0] ring_enable);
      config_write(R_NODE, {20'd0, SELF});
      config_write(R_RING_ENABLE, {30'd0, ring_enable});
      config_write(R_GENERATION, {28'd0, GENERATION});
      network_drain("configuration");
      tick(CONFIG_WINDOW + 2);
    endtask

    task program_done(string what, int limit = 4000);
        wait_start = cycle;
        while (!((core.bundles.size() == 0) && (model.pending.size() == 0)) && waiting(limit, what)) begin
          tick();
        end
    endtask

    // run a BARRIER through and wait until every bundle so far has issued
    task synchronize(string what, int limit = 4000);
      core.push(bundle(arith(A_NOP, 0, 0, 0, 0), mem(M_BARRIER, 0, 0, 0)));
      wait_start = cycle;
      while (!((core.bundles.size() == 0) && (model.pending.size() == 0) && (model.barrier_index.size() == 0)
               && !model.barrier_pending && !bus.barrier_arrive) && waiting(limit, what)) begin
        tick();
      end
    endtask

    // all DMA transfers retired and nothing left on the network
    task dma_drain(string what, int limit = 4000);
      core.push(bundle(arith(A_NOP, 0, 0, 0, 0), mem(M_DMAWAIT, 0, 0, 0)));
      synchronize(what, limit);
      wait_start = cycle;
      while (!(model.requests.size() == 0 && model.incomplete == 0 && network.idle()) && waiting(limit, what)) begin
        tick();
      end
    endtask

    function void nop(int count = 1);
        repeat (count) begin
        core.push(64'd0);
      end
    endfunction

    // load words from the store into registers: vector[i] = store[word + i]
    function void load_vectors(int first, int count, int word);
      core.push(bundle(arith(A_NOP, 0, 0, 0, 0), mem(M_SETA, 0, 7, word << 4)));
      for (int i = 0; i < count; i++) begin
        core.push(bundle(arith(A_NOP, 0, 0, 0, 0), mem(M_LD, first + i, 7, i)));
      end
    endfunction

    // store registers to the store: store[word + i] = vector[first + i]
    function void store_vectors(int first, int count, int word);
      core.push(bundle(arith(A_NOP, 0, 0, 0, 0), mem(M_SETA, 0, 6, word << 4)));
      nop(5);
      for (int i = 0; i < count; i++) begin
        core.push(bundle(arith(A_NOP, 0, 0, 0, 0), mem(M_ST, first + i, 6, i)));
      end
    endfunction

    // read back store words through the network and compare with the model
    task check_words(int word, int count, string what);
        for (int i = 0; i < count; i++) begin
        store_read(word + i);
      end
      network_drain(what);
    endtask

    task check_errors(string what);
      tick(ERROR_WINDOW + 2);
      register_read(R_ERROR);
      register_read(R_STATUS);
      network_drain(what);
    endtask

    task clear_errors();
      config_write(R_ERROR, 32'h1F);
      network_drain("error clear");
    endtask

    // ========================================================================
    // issue probes
    // ========================================================================

    // BARRIER, then first at the release, then second, with a BARRIER in the
    // second bundle or right behind it; returns the issue distance of second.
    task probe(logic [63:0] first, logic [63:0] second, int fillers, output int distance);
      int  arrivals;
      int  release_cycle;
      bit  second_barrier;
      second_barrier           = (second[63:59] == M_BARRIER);
      barrier.automatic_release = 1'b0;
      arrivals                 = barrier.arrivals;
      core.push(bundle(arith(A_NOP, 0, 0, 0, 0), mem(M_BARRIER, 0, 0, 0)));
      core.push(first);
      nop(fillers);
      core.push(second);
      if (!second_barrier) begin
        core.push(bundle(arith(A_NOP, 0, 0, 0, 0), mem(M_BARRIER, 0, 0, 0)));
      end
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals) && waiting(2000, "probe barrier")) begin
        tick();
      end
      tick(6);
      release_cycle = cycle + 1;
      barrier.manual.push_back(release_cycle);
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals + 1) && waiting(2000, "probe second barrier")) begin
        tick();
      end
      distance = (last_rise - (second_barrier ? 1 : 2)) - release_cycle;
      barrier.manual.push_back(cycle + 1);
      tick(2);
      barrier.automatic_release = 1'b1;
    endtask

    task expect_distance(string what, logic [63:0] first, logic [63:0] second, int expected,
                                   int fillers = 0);
      int distance;
      probe(first, second, fillers, distance);
      distance_seen = distance;
      if (distance != expected) begin
        bench_log::fail($sformatf("issue distance %s: %0d cycles, expected %0d", what, distance, expected));
      end else begin
        bench_log::note($sformatf("issue distance %s: %0d", what, distance));
      end
    endtask

    // ========================================================================
    // end of run
    // ========================================================================

    function void finish_run();
      if (bench_log::errors == 0) begin
        $display("BENCH PASS %s, %0d cycles, %0d checks", test, cycle, bench_log::checks);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s, %0d failures", test, bench_log::errors);
      end
      $finish;
    endfunction

    function new(virtual vpe_tile_if bus);
      logic [63:0] seed;
      int          row_position;
      int          column_position;

      this.bus        = bus;
      test            = "workload";
      phase           = "gather";
      seed            = 64'd1;
      row_position    = 2;
      column_position = 5;
      max_cycles      = 12000;
      void'($value$plusargs("test=%s", test));
      void'($value$plusargs("phase=%s", phase));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("row_pos=%d", row_position));
      void'($value$plusargs("col_pos=%d", column_position));
      void'($value$plusargs("max_cycles=%d", max_cycles));
      bench_log::test_name = test;

      random   = new(seed * 64'h2545_F491_4F6C_DD1D);
      row      = new("row ring", row_position);
      column   = new("column ring", column_position);
      model    = new(row, column);
      network  = new(random);
      core     = new(random);
      barrier  = new(random);

      cycle             = 0;
      live              = 1'b0;
      reset_left        = 4;
      reset_count       = 0;
      reset_low         = '{default: 1'b0};
      ret_data_previous = '0;
      ret_side_previous = '0;
      arrive_previous   = 1'b0;
      release_previous  = 1'b0;
      response_wait     = 0;
      reply_tag         = 0;
      wait_start        = 0;
      trace             = $test$plusargs("trace");
      ret_marker        = {8{32'hC0DE_5EED}};
      ret_marker_in     = -1;
      ret_marker_out    = -1;
      last_rise         = -1;
      last_release      = -1;
      distance_seen     = -1;
    endfunction

    // inputs before the first clock edge
    function void drive_idle();
      bus.rst_n             = 1'b0;
      bus.issue_valid       = 1'b0;
      bus.issue_bundle      = '0;
      bus.barrier_release   = 1'b0;
      {bus.row_in_valid, bus.row_in_hops, bus.row_in_got, bus.row_in_resv, bus.row_in_data}                          = '0;
      {bus.row_wrap_in_valid, bus.row_wrap_in_hops, bus.row_wrap_in_got, bus.row_wrap_in_resv, bus.row_wrap_in_data} = '0;
      {bus.col_in_valid, bus.col_in_hops, bus.col_in_got, bus.col_in_resv, bus.col_in_data}                          = '0;
      {bus.col_wrap_in_valid, bus.col_wrap_in_hops, bus.col_wrap_in_got, bus.col_wrap_in_resv, bus.col_wrap_in_data} = '0;
      bus.net_in_valid      = 1'b0;
      bus.net_in_kind       = '0;
      bus.net_in_addr       = '0;
      bus.net_in_data       = '0;
      bus.net_out_ready     = 1'b0;
      bus.net_out_rsp_ready = 1'b0;
      bus.ret_in_data       = '0;
      bus.ret_in_side       = '0;
      bus.scan_en           = 1'b0;
      bus.scan_in           = '0;
    endfunction

    function bit waiting(int limit, string what);
      if (trace && (cycle == wait_start)) begin
        bench_log::note({"waiting for ", what});
      end
      // A wait that runs out ends the run, since every later step depends on it.
      if (cycle - wait_start > limit) begin
        bench_log::fail({"timeout: ", what});
        finish_run();
      end
      return 1'b1;
    endfunction

  endclass

endpackage
