// =============================================================================
// vpe_tests_pkg.sv : runs of the tile testbench
// =============================================================================

package vpe_tests_pkg;

  import vpe_tb_util_pkg::*;
  import vpe_ref_arith_pkg::*;
  import vpe_ring_pkg::*;
  import vpe_ref_pkg::*;
  import vpe_env_pkg::*;
  import vpe_bench_pkg::*;

  localparam int WINDOW = 2048;
  localparam int STREAM = 256;

  class tests extends bench;

    function new(virtual vpe_tile_if bus);
      super.new(bus);
    endfunction


    // ========================================================================
    // stimulus helpers
    // ========================================================================

    function logic [63:0] memory_only(logic [4:0] op, int v, int a, int imm);
        return bundle(arith(A_NOP, 0, 0, 0, 0), mem(op, v, a, imm));
    endfunction

    function logic [63:0] arith_only(logic [4:0] op, int rd, int ra, int rb, int rc);
        return bundle(arith(op, rd, ra, rb, rc), mem(M_NOP, 0, 0, 0));
    endfunction

    // FP32 lane of a chosen class
    function logic [31:0] lane_value(int kind);
      logic [63:0] bits;
      logic [31:0] value;
      bits  = random.next();
      value = bits[31:0];
      case (kind)
        0: value[30:23] = 8'd120 + 8'(bits[35:32]);
        1: value[30:23] = 8'd0;
        2: value[30:23] = 8'hFF;
        3: value[30:23] = 8'd1 + 8'(bits[34:33]);
        4: value[30:23] = 8'd254 - 8'(bits[34:33]);
        5: begin
          value[30:23] = 8'd110 + 8'(bits[38:34]);
          value[15:0]  = 16'd0;
        end
        6: begin
          value[30:23] = 8'd60 + 8'(bits[38:33]);
          value[22:20] = 3'd0;
        end
        7: value[30:23] = 8'd127 + 8'(bits[35:33]) - 8'd4;
        default: ;
      endcase
      return value;
    endfunction

    // y is -x moved by 2^k to 2^(k+1) - 1 units in the last place, so the
    // exact sum x + y keeps about k + 1 bits and needs a long left shift.
    function void cancel_pair(int k, output logic [31:0] x, output logic [31:0] y);
      logic [63:0] bits;
      logic [30:0] distance;
      bits     = random.next();
      x        = {bits[0], 8'(100 + random.below(50)), bits[31:9]};
      distance = 31'((1 << k) + random.below(1 << k));
      y        = {!x[31], bits[1] ? x[30:0] + distance : x[30:0] - distance};
    endfunction

    // y lies d binades below x. The bits of y that alignment shifts out are
    // random (pattern 0), the round bit alone (1), guard and round bits (2),
    // the round bit over random bits (3), or zero (4). Patterns 1 to 3
    // subtract from an x just above a power of two, so the result shifts
    // left by one and its rounding hangs on those bits.
    function void align_pair(int d, int pattern, output logic [31:0] x, output logic [31:0] y);
      logic [63:0] bits;
      logic [23:0] significand;
      logic [23:0] guard;
      logic [23:0] round;
      logic [23:0] below;
      logic [7:0]  exponent;
      bits        = random.next();
      exponent    = 8'(100 + random.below(50));
      significand = {1'b1, bits[22:0]};
      guard       = (d >= 1) ? 24'd1 << (d - 1) : 24'd0;
      round       = (d >= 2) ? 24'd1 << (d - 2) : 24'd0;
      below       = (d >= 2) ? round - 24'd1 : 24'd0;
      significand = significand & ~(guard | round | below);
      case (pattern)
        0: significand = significand | (24'(bits[63:40]) & (guard | round | below));
        1: significand = significand | round;
        2: significand = significand | guard | round;
        3: significand = significand | round | (24'(bits[63:40]) & below);
        default: ;
      endcase
      x        = random.next();
      x[30:23] = exponent;
      if (pattern inside {[1:3]}) begin
        x[22:0] = (d < 23) ? 23'(random.below(1 << (23 - d))) : 23'd0;
        y       = {!x[31], exponent - 8'(d), significand[22:0]};
      end else begin
        y = {bits[23], exponent - 8'(d), significand[22:0]};
      end
    endfunction

    function logic [127:0] vector_value(int kind);
      logic [127:0] value;
      for (int lane = 0; lane < 4; lane++) begin
        value[32*lane +: 32] = lane_value((kind < 0) ? random.below(10) : kind);
      end
      return value;
    endfunction

    function void run_ring_programs(ring_model ring, int count, int delay);
        for (int j = 0; j < TILES; j++) begin
        if (j != ring.dut) begin
          for (int i = 0; i < count; i++) begin
            ring.tiles[j].send(vector_value(0), delay);
          end
        end
      end
    endfunction

    task rings_quiet(string what, int limit = 6000);
        wait_start = cycle;
        while (!(row.quiet() && column.quiet()) && waiting(limit, what)) begin
          tick();
        end
      row.check_complete();
      column.check_complete();
    endtask

    // figure lines
    function void figure(string name, real value);
        $display("FIGURE %s %0.3f", name, value);
    endfunction

    // ========================================================================
    // workload: FMA, memory slot and DMA every cycle
    // ========================================================================

    task test_workload();
      int           pool[$];
      int           store_words[$];
      int           last_write[16];
      int           row_sender;
      int           column_sender;
      int           start_release;
      int           end_issue;
      int           cycles;
      int           dma_beats;
      int           load_register;
      int           descriptor_count;
      int           store_count;
      int           arrivals;

      max_cycles = 9000;
      configure(2'b11);

      // local store: operands and descriptors in banks 0 to 3, DMA in banks 4 to 7
      for (int w = 0; w < 256; w++) begin
        if (!w[2] && !w[5]) begin
          pool.push_back(w);
        end
      end
      for (int w = 1024; w < 2048; w++) begin
        if (!w[2] && !w[5]) begin
          store_words.push_back(w);
        end
      end
      for (int i = 0; i < 56; i++) begin
        store_write(pool[i], vector_value(0));
      end
      for (int d = 0; d < 8; d++) begin
        store_write(pool[56 + d],
                    descriptor({FAR_NODE, 20'h10000 + 20'(d * 32'h800)}, 16'h40 + 16'(128 * (d % 4)),
                               4, 32, 1024, 64, 1'b0));
      end
      network_drain("workload operands");
      network.default_latency = 8;

      // preamble: bases, operands, zero accumulators, three transfers queued
      core.push(memory_only(M_SETA, 0, 0, 0));
      core.push(memory_only(M_SETA, 0, 1, 0));
      for (int r = 2; r <= 9; r++) begin
        core.push(memory_only(M_LD, r, 0, pool[r]));
        last_write[r] = -100;
      end
      core.push(arith_only(A_MUL, 0, 31, 31, 0));
      core.push(arith_only(A_MUL, 1, 31, 31, 0));
      for (int d = 0; d < 3; d++) begin
        core.push(memory_only(M_LD, 10, 0, pool[56 + d]));
        core.push(memory_only(M_DMAQ, 10, 0, 0));
      end
      core.push(memory_only(M_LD, 10, 0, pool[56 + 3]));
      last_write[10] = -100;
      descriptor_count = 4;

      // Neighbours put two words in each receive FIFO before the window and
      // then send one every eight cycles, as fast as the tile receives, so
      // the FIFO never fills and never runs dry.
      row_sender    = (row.dut + 3) % TILES;
      column_sender = (column.dut + 5) % TILES;
      for (int i = 0; i < 2; i++) begin
        row.tiles[row_sender].send(vector_value(0));
        column.tiles[column_sender].send(vector_value(0));
      end
      wait_start = cycle;
      while (!((row.dut_captures >= 2) && (column.dut_captures >= 2)) && waiting(400, "receive FIFOs filled")) begin
        tick();
      end

      // start barrier, window, end barrier
      barrier.automatic_release = 1'b0;
      arrivals = barrier.arrivals;
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      load_register = 2;
      store_count   = 0;
      for (int i = 0; i < WINDOW; i++) begin
        int          accumulator;
        int          a_register;
        int          b_register;
        int          v_register;
        logic [31:0] mem_slot;
        int          eligible[$];

        for (int r = 2; r <= 9; r++) begin
          if (i - last_write[r] >= 4) begin
            eligible.push_back(r);
          end
        end
        accumulator = i % 2;
        a_register  = eligible[random.below(eligible.size())];
        b_register  = eligible[random.below(eligible.size())];
        v_register  = eligible[random.below(eligible.size())];

        case (i % 8)
          0: begin
            if (i % 128 == 0) begin
              mem_slot = mem(M_DMAQ, 10, 0, 0);
            end else begin
              mem_slot = mem(M_LD, load_register, 0, pool[random.below(56)]);
              last_write[load_register] = i;
              load_register = (load_register == 7) ? 2 : load_register + 1;
            end
          end
          1: mem_slot = mem(M_SENDR, v_register, 0, 0);
          3: begin
            mem_slot      = mem(M_RECVR, 8, 0, 0);
            last_write[8] = i;
          end
          4: begin
            if (i % 128 == 124) begin
              mem_slot       = mem(M_LD, 10, 0, pool[56 + descriptor_count % 8]);
              last_write[10] = i;
              descriptor_count++;
            end else begin
              mem_slot = mem(M_LD, load_register, 0, pool[random.below(56)]);
              last_write[load_register] = i;
              load_register = (load_register == 7) ? 2 : load_register + 1;
            end
          end
          5: mem_slot = mem(M_SENDC, v_register, 0, 0);
          6: begin
            mem_slot = mem(M_ST, v_register, 1, store_words[store_count % store_words.size()]);
            store_count++;
          end
          7: begin
            mem_slot      = mem(M_RECVC, 9, 0, 0);
            last_write[9] = i;
          end
          default: begin
            mem_slot = mem(M_LD, load_register, 0, pool[random.below(56)]);
            last_write[load_register] = i;
            load_register = (load_register == 7) ? 2 : load_register + 1;
          end
        endcase
        core.push(bundle(arith(A_FMA, accumulator, a_register, b_register, accumulator), mem_slot));
      end
      core.push(memory_only(M_BARRIER, 0, 0, 0));

      wait_start = cycle;
      while (!(barrier.arrivals > arrivals) && waiting(2000, "workload start barrier")) begin
        tick();
      end
      tick(4);
      start_release = cycle + 1;
      barrier.manual.push_back(start_release);
      for (int i = 0; i < WINDOW / 8; i++) begin
        row.tiles[row_sender].send(vector_value(0), (i == 0) ? 0 : 8);
        column.tiles[column_sender].send(vector_value(0), (i == 0) ? 0 : 8);
      end
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals + 1) && waiting(3 * WINDOW, "workload end barrier")) begin
        tick();
      end
      end_issue = last_rise - 1;
      barrier.automatic_release = 1'b1;
      barrier.manual.push_back(cycle + 1);
      tick(2);

      // figures over the window
      cycles    = end_issue - start_release;
      dma_beats = 0;
      foreach (model.reply_cycle[i]) begin
        if ((model.reply_cycle[i] >= start_release) && (model.reply_cycle[i] < end_issue)) begin
          dma_beats++;
        end
      end
      bench_log::note($sformatf("workload window: %0d bundles issued in %0d cycles, %0d DMA beats",
                                WINDOW, cycles, dma_beats));
      figure("mac_per_cycle", real'(WINDOW) / real'(cycles));
      figure("mem_per_cycle", real'(WINDOW) / real'(cycles));
      figure("dma_bytes_per_cycle", 16.0 * real'(dma_beats) / real'(cycles));

      // results: accumulators, stored words and the DMA buffers
      core.push(memory_only(M_ST, 0, 1, 2040));
      core.push(memory_only(M_ST, 1, 1, 2041));
      dma_drain("workload transfers");
      for (int d = 0; d < 4; d++) begin
        store_write(pool[56 + d],
                    descriptor({FAR_NODE, 20'h40000 + 20'(d * 32'h800)}, 16'h40 + 16'(128 * d),
                               4, 32, 1024, 64, 1'b1));
      end
      network_drain("workload descriptors for the put");
      for (int d = 0; d < 4; d++) begin
        core.push(memory_only(M_LD, 10, 0, pool[56 + d]));
        core.push(memory_only(M_DMAQ, 10, 0, 0));
      end
      check_words(2040, 2, "accumulators");
      for (int i = 0; i < store_words.size(); i++) begin
        store_read(store_words[i]);
      end
      network_drain("stored words");
      dma_drain("workload put");
      rings_quiet("workload rings");
      check_errors("workload errors");
    endtask

    // ========================================================================
    // instruction set: arithmetic, memory slot, hazards, issue distances
    // ========================================================================

    task test_isa();
      int distance;
      max_cycles = 12000;
      configure(2'b11);

      // operand pool, words 0 to 255, and the top word for the wrap
      for (int w = 0; w < 256; w++) begin
        store_write(w, vector_value(-1));
      end
      store_write(2047, vector_value(0));
      network_drain("operand pool");

      // issue distances of the interface document, measured with barriers
      core.push(memory_only(M_SETA, 0, 0, 0));
      load_vectors(0, 16, 0);
      synchronize("operands loaded");
      expect_distance("load to FMA ra", memory_only(M_LD, 1, 0, 3), arith_only(A_FMA, 2, 1, 3, 4), 4);
      figure("load_to_use_cycles", real'(distance_seen));
      expect_distance("load to FMA rb", memory_only(M_LD, 1, 0, 4), arith_only(A_FMA, 2, 3, 1, 4), 4);
      expect_distance("load to FMA rc", memory_only(M_LD, 1, 0, 5), arith_only(A_FMA, 2, 3, 4, 1), 4);
      expect_distance("load to ADD rc", memory_only(M_LDP, 1, 0, 0), arith_only(A_ADD, 2, 3, 0, 1), 4);
      expect_distance("FMA to FMA ra", arith_only(A_FMA, 1, 2, 3, 4), arith_only(A_FMA, 5, 1, 3, 4), 5);
      expect_distance("MUL to FMA rb", arith_only(A_MUL, 1, 2, 3, 0), arith_only(A_FMA, 5, 3, 1, 4), 5);
      expect_distance("FMA to FMA rc", arith_only(A_FMA, 1, 2, 3, 1), arith_only(A_FMA, 1, 2, 3, 1), 2);
      expect_distance("ADD to ADD rc", arith_only(A_ADD, 1, 2, 0, 1), arith_only(A_ADD, 1, 2, 0, 1), 2);
      expect_distance("ADD to ADD ra", arith_only(A_ADD, 1, 2, 0, 3), arith_only(A_ADD, 5, 1, 0, 3), 5);
      expect_distance("MUL to ST", arith_only(A_MUL, 1, 2, 3, 0), memory_only(M_ST, 1, 0, 300), 5);
      expect_distance("load to ST", memory_only(M_LD, 1, 0, 6), memory_only(M_ST, 1, 0, 301), 4);
      expect_distance("FMA to SENDR", arith_only(A_FMA, 1, 2, 3, 4), memory_only(M_SENDR, 1, 0, 0), 5);
      expect_distance("load to SENDC", memory_only(M_LD, 1, 0, 7), memory_only(M_SENDC, 1, 0, 0), 4);
      expect_distance("no dependency", arith_only(A_FMA, 1, 2, 3, 4), arith_only(A_FMA, 5, 2, 3, 4), 1);
      expect_distance("result only overwritten", memory_only(M_LD, 1, 0, 8), arith_only(A_MUL, 1, 2, 3, 0), 1);
      expect_distance("register above the file", arith_only(A_FMA, 30, 2, 3, 4),
                      arith_only(A_FMA, 5, 30, 30, 30), 1);
      expect_distance("load kept at distance 4", memory_only(M_LD, 1, 0, 9), arith_only(A_FMA, 2, 1, 3, 4), 4, 3);
      expect_distance("FMA kept at distance 5", arith_only(A_FMA, 1, 2, 3, 4), arith_only(A_FMA, 5, 1, 3, 4), 5, 4);
      expect_distance("address register after SETA", memory_only(M_SETA, 0, 3, 16 * 40),
                      memory_only(M_LD, 6, 3, 1), 1);

      // receive to send, with a word waiting in the FIFO
      row.tiles[(row.dut + 1) % TILES].send(vector_value(0));
      row.tiles[(row.dut + 2) % TILES].send(vector_value(0));
      wait_start = cycle;
      while (!(row.dut_captures >= 2) && waiting(200, "words for the receive probe")) begin
        tick();
      end
      expect_distance("RECVR to SENDR", memory_only(M_RECVR, 1, 0, 0), memory_only(M_SENDR, 1, 0, 0), 4);
      expect_distance("RECVR to FMA rc", memory_only(M_RECVR, 1, 0, 0), arith_only(A_FMA, 2, 3, 4, 1), 4);

      // store everything that the probes left in the registers
      store_vectors(0, 12, 320);
      synchronize("probe results stored");
      check_words(300, 2, "probe stores");
      check_words(320, 12, "probe registers");

      // random bundles over the pool, with every hazard the scoreboard sees
      core.push(memory_only(M_SETA, 0, 0, 0));
      core.push(memory_only(M_SETA, 0, 1, 0));
      for (int a = 2; a < 8; a++) begin
        core.push(memory_only(M_SETA, 0, a, 16 * (64 + 16 * a)));
      end
      for (int i = 0; i < 700; i++) begin
        logic [4:0]  arith_op;
        logic [4:0]  mem_op;
        int          registers[4];
        int          v;
        int          a;
        int          imm;
        int          pick;
        for (int r = 0; r < 4; r++) begin
          registers[r] = random.chance(8) ? 16 + random.below(16) : random.below(16);
        end
        pick = random.below(100);
        if (pick < 35) begin
          arith_op = A_FMA;
        end else if (pick < 50) begin
          arith_op = A_MUL;
        end else if (pick < 65) begin
          arith_op = A_ADD;
        end else if (pick < 68) begin
          arith_op = 5'(4 + random.below(28));
        end else begin
          arith_op = A_NOP;
        end
        v    = random.chance(15) ? registers[0] : random.below(16);
        a    = 2 + random.below(6);
        pick = random.below(100);
        if (pick < 30) begin
          mem_op = M_LD;
          imm    = random.below(256);
          a      = 0;
        end else if (pick < 40) begin
          mem_op = M_LDP;
          imm    = random.range(-3, 3);
        end else if (pick < 60) begin
          mem_op = M_ST;
          imm    = 64 + random.below(192);
          a      = 1;
        end else if (pick < 70) begin
          mem_op = M_STP;
          imm    = random.range(-3, 3);
        end else if (pick < 75) begin
          mem_op = M_SETA;
          imm    = 16 * (64 + random.below(192)) + random.below(16);
        end else if (pick < 77) begin
          mem_op = 5'(13 + random.below(19));
          imm    = random.below(65536);
        end else begin
          mem_op = M_NOP;
          imm    = 0;
        end
        core.push(bundle(arith(arith_op, registers[0], registers[1], registers[2], registers[3]),
                         mem(mem_op, v, a, imm)));
      end

      // both slots write one register: the memory slot wins
      core.push(bundle(arith(A_FMA, 3, 4, 5, 6), mem(M_LD, 3, 0, 17)));
      core.push(bundle(arith(A_ADD, 7, 8, 0, 9), mem(M_LDP, 7, 0, 0)));

      // address wrap and cleared low bits
      core.push(memory_only(M_SETA, 0, 4, 16'h7FF0));
      core.push(memory_only(M_LDP, 10, 4, 1));
      core.push(memory_only(M_LD, 11, 4, 2));
      core.push(memory_only(M_SETA, 0, 5, 16'h810F));
      core.push(memory_only(M_LD, 9, 5, -2));
      core.push(memory_only(M_LD, 8, 0, -1));
      store_vectors(0, 16, 400);
      synchronize("random bundles");
      check_words(0, 416, "random bundle results");

      // adder corners on every lane: cancellation by 0 to 23 leading bits,
      // and alignment by 0 to 27 bits with each pattern of shifted-out bits
      for (int n = 0; n < 188; n++) begin
        logic [127:0] x;
        logic [127:0] y;
        for (int lane = 0; lane < 4; lane++) begin
          if (n < 48) begin
            cancel_pair((n + 6 * lane) % 24, x[32*lane +: 32], y[32*lane +: 32]);
          end else begin
            align_pair((n - 48 + 7 * lane) % 28, ((n - 48) / 28 + lane) % 5,
                       x[32*lane +: 32], y[32*lane +: 32]);
          end
        end
        store_write(1024 + n, x);
        store_write(1224 + n, y);
      end
      network_drain("adder operands");
      core.push(memory_only(M_SETA, 0, 2, 16 * 1024));
      core.push(memory_only(M_SETA, 0, 3, 16 * 1224));
      core.push(memory_only(M_SETA, 0, 4, 16 * 1424));
      for (int n = 0; n < 188; n += 4) begin
        for (int i = 0; i < 4; i++) begin
          core.push(memory_only(M_LDP, i, 2, 1));
          core.push(memory_only(M_LDP, 4 + i, 3, 1));
        end
        for (int i = 0; i < 4; i++) begin
          if ((n / 4) % 2 == 0) begin
            core.push(arith_only(A_ADD, 8 + i, i, 0, 4 + i));
          end else begin
            core.push(arith_only(A_ADD, 8 + i, 4 + i, 0, i));
          end
        end
        for (int i = 0; i < 4; i++) begin
          core.push(memory_only(M_STP, 8 + i, 4, 1));
        end
      end
      synchronize("adder corners");
      check_words(1424, 188, "adder corner sums");

      // illegal operations leave only the flag
      check_errors("illegal operations");
      clear_errors();
      check_errors("flags cleared");
    endtask

    // ========================================================================
    // rings: hops, all-gather, back-to-back sends, receive enable
    // ========================================================================

    task test_ring();
      int start_release;
      int arrivals;
      max_cycles = 9000;
      configure(2'b11);

      // hop latency of a marked word, and the return channel
      row.marker    = {4{32'h5EED_0001}};
      column.marker = {4{32'h5EED_0002}};
      row.tiles[(row.dut + 6) % TILES].send(row.marker);
      column.tiles[(column.dut + 3) % TILES].send(column.marker);
      rings_quiet("marked words");
      figure("row_hop_cycles", real'(row.marker_out_cycle - row.marker_in_cycle));
      figure("col_hop_cycles", real'(column.marker_out_cycle - column.marker_in_cycle));
      figure("return_hop_cycles", real'(ret_marker_out - ret_marker_in));
      bench_log::check((row.marker_wrap_out_cycle - row.marker_wrap_in_cycle == 1)
                       && (column.marker_wrap_out_cycle - column.marker_wrap_in_cycle == 1),
                       "a word on a ring return path takes one cycle through the tile");

      // all-gather: every tile sends 4 words on each ring and receives 28
      for (int w = 0; w < 8; w++) begin
        store_write(w, vector_value(0));
      end
      network_drain("all-gather words");
      load_vectors(0, 8, 0);
      core.push(memory_only(M_SETA, 0, 1, 16 * 64));
      core.push(memory_only(M_SETA, 0, 2, 16 * 128));
      synchronize("all-gather start");

      // Up to five tiles hold reservations at once here, and a freed reserved
      // slot goes to the first holder that it passes, so the tile may wait
      // behind four others whose reserved words it captures only slowly.
      row.reservation_limit    = 8 * LAP;
      column.reservation_limit = 8 * LAP;
      for (int j = 0; j < TILES; j++) begin
        if (j != row.dut) begin
          row.tiles[j].sink = 1'b0;
          for (int i = 0; i < 4; i++) begin
            row.tiles[j].send(vector_value(0));
          end
          repeat (28) begin
            row.tiles[j].receive();
          end
        end
        if (j != column.dut) begin
          column.tiles[j].sink = 1'b0;
          for (int i = 0; i < 4; i++) begin
            column.tiles[j].send(vector_value(0));
          end
          repeat (28) begin
            column.tiles[j].receive();
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        core.push(memory_only(M_SENDR, i, 0, 0));
        core.push(memory_only(M_SENDC, 4 + i, 0, 0));
      end
      for (int i = 0; i < 28; i++) begin
        core.push(memory_only(M_RECVR, 8, 0, 0));
        core.push(memory_only(M_RECVC, 9, 0, 0));
        core.push(memory_only(M_STP, 8, 1, 1));
        core.push(memory_only(M_STP, 9, 2, 1));
      end
      synchronize("all-gather", 4000);
      rings_quiet("all-gather");
      check_words(64, 28, "row all-gather words");
      check_words(128, 28, "column all-gather words");
      check_errors("all-gather error flags");
      row.reservation_limit    = 4 * LAP;
      column.reservation_limit = 4 * LAP;
      for (int j = 0; j < TILES; j++) begin
        if (j != row.dut) begin
          row.tiles[j].sink = 1'b1;
        end
        if (j != column.dut) begin
          column.tiles[j].sink = 1'b1;
        end
      end

      // 16 sends back to back on an idle ring, one a cycle
      for (int ring = 0; ring < 2; ring++) begin
        int first_injection;
        barrier.automatic_release = 1'b0;
        arrivals = barrier.arrivals;
        core.push(memory_only(M_BARRIER, 0, 0, 0));
        for (int i = 0; i < 16; i++) begin
          core.push(memory_only((ring == 0) ? M_SENDR : M_SENDC, i % 8, 0, 0));
        end
        core.push(memory_only(M_BARRIER, 0, 0, 0));
        wait_start = cycle;
        while (!(barrier.arrivals > arrivals) && waiting(500, "back-to-back start")) begin
          tick();
        end
        tick(4);
        start_release = cycle + 1;
        first_injection = (ring == 0) ? row.dut_injections : column.dut_injections;
        barrier.manual.push_back(start_release);
        wait_start = cycle;
        while (!(barrier.arrivals > arrivals + 1) && waiting(500, "back-to-back end")) begin
          tick();
        end
        bench_log::check(last_rise - 1 - start_release == 16,
          $sformatf("16 back-to-back sends issue in %0d cycles, expected 16", last_rise - 1 - start_release));
        barrier.automatic_release = 1'b1;
        barrier.manual.push_back(cycle + 1);
        rings_quiet("back-to-back sends");
        bench_log::check(((ring == 0) ? row.dut_longest_run : column.dut_longest_run) >= 16,
          $sformatf("16 back-to-back sends leave the tile in runs of at most %0d cycles",
                    (ring == 0) ? row.dut_longest_run : column.dut_longest_run));
      end

      // receive disabled on the row: bits are set and nothing is captured
      config_write(R_RING_ENABLE, 32'h2);
      network_drain("row receive disabled");
      tick(CONFIG_WINDOW + 2);
      run_ring_programs(row, 2, 0);
      rings_quiet("disabled row");
      config_write(R_RING_ENABLE, 32'h1);
      network_drain("column receive disabled");
      tick(CONFIG_WINDOW + 2);
      run_ring_programs(column, 2, 0);
      rings_quiet("disabled column");
      config_write(R_RING_ENABLE, 32'h3);
      network_drain("rings enabled");
      tick(CONFIG_WINDOW + 2);
      disabled_while_blocked(row, 160);
      disabled_while_blocked(column, 176);
      row.tiles[(row.dut + 4) % TILES].send(vector_value(0));
      column.tiles[(column.dut + 4) % TILES].send(vector_value(0));
      for (int i = 0; i < 8; i++) begin
        core.push(memory_only(M_RECVR, 10, 0, 0));
        core.push(memory_only(M_STP, 10, 1, 1));
        if (i < 7) begin
          row.tiles[(row.dut + 1 + i) % TILES].send(vector_value(0));
        end
      end
      core.push(memory_only(M_RECVC, 11, 0, 0));
      core.push(memory_only(M_ST, 11, 1, 0));
      synchronize("receive after enable");
      rings_quiet("receive after enable");
      check_words(92, 9, "words after the receive enable");
      check_errors("ring error flags");
    endtask

    // The tile refuses a word for a full FIFO, and its receive is turned off
    // before the word comes round again. The refused slot passes while the
    // receive is off, which must end the block, so the next word of that
    // sender is captured at once in a slot half a lap away.
    task disabled_while_blocked(ring_model ring, int word);
      logic [4:0]  receive_op;
      logic [31:0] enable_off;
      int          filler;
      int          sender;
      int          captures;
      int          refusals;
      int          unblocked;
      int          refused_injection;
      receive_op = (ring == row) ? M_RECVR : M_RECVC;
      enable_off = (ring == row) ? 32'h2 : 32'h1;
      filler     = (ring.dut + 3) % TILES;
      sender     = (ring.dut + 6) % TILES;

      // receive FIFO full, then one refused word
      while (ring.dut_fifo.size() + ring.tiles[filler].action_send.size() < RECEIVE_ENTRIES) begin
        ring.tiles[filler].send(vector_value(0));
      end
      wait_start = cycle;
      while (!(ring.dut_fifo.size() >= RECEIVE_ENTRIES) && waiting(300, {ring.name, " receive FIFO full"})) begin
        tick();
      end
      refusals = ring.dut_refusals;
      ring.tiles[sender].send(vector_value(0));
      wait_start = cycle;
      while (!(ring.dut_refusals > refusals) && waiting(100, {ring.name, " refusal before the disable"})) begin
        tick();
      end
      refused_injection = ring.tiles[sender].last_injection;

      // The CONFIG goes out at once, so its window of uncertainty closes
      // before the refused word is back at the tile.
      unblocked = ring.dut_unblocked_disabled;
      config_write(R_RING_ENABLE, enable_off);
      wait_start = cycle;
      while (!(ring.dut_unblocked_disabled > unblocked) && waiting(2 * LAP, {ring.name, " refused slot passes the disabled tile"})) begin
        tick();
      end
      rings_quiet({ring.name, " refused word completed"});
      config_write(R_RING_ENABLE, 32'h3);
      network_drain({ring.name, " receive on again"});
      tick(CONFIG_WINDOW + 2);

      // drain the FIFO, then the next word of the sender in another slot
      core.push(memory_only(M_SETA, 0, 3, 16 * word));
      for (int i = 0; i < RECEIVE_ENTRIES; i++) begin
        core.push(memory_only(receive_op, 8, 0, 0));
        core.push(memory_only(M_STP, 8, 3, 1));
      end
      synchronize({ring.name, " FIFO drained after the disable"});
      while ((cycle + 2 - refused_injection) % LAP != LAP / 2) begin
        tick();
      end
      captures = ring.dut_captures;
      ring.tiles[sender].send(vector_value(0));
      wait_start = cycle;
      while (!(ring.dut_captures > captures) && waiting(2 * LAP, {ring.name, " word after the block ended"})) begin
        tick();
      end
      bench_log::check((ring.tiles[sender].last_injection - refused_injection) % LAP != 0,
                       {ring.name, ": bench stimulus: the word after the block went into the refused slot"});
      core.push(memory_only(receive_op, 8, 0, 0));
      core.push(memory_only(M_STP, 8, 3, 1));
      synchronize({ring.name, " word after the block"});
      rings_quiet({ring.name, " disabled while blocked"});
      check_words(word, RECEIVE_ENTRIES + 1, {ring.name, " words around the disable"});
    endtask

    // ========================================================================
    // ring rate: back-to-back streams through the tap of the tile
    // ========================================================================

    task test_ring_rate();
      real rates[4];
      real lowest;
      max_cycles = 6000;
      configure(2'b11);
      for (int w = 0; w < 8; w++) begin
        store_write(w, vector_value(0));
      end
      network_drain("stream words");

      send_stream(row, rates[0]);
      receive_stream(row, 64, rates[1]);
      send_stream(column, rates[2]);
      receive_stream(column, 80, rates[3]);
      lowest = rates[0];
      for (int i = 1; i < 4; i++) begin
        lowest = (rates[i] < lowest) ? rates[i] : lowest;
      end
      figure("ring_words_per_cycle", lowest);
      check_errors("ring rate error flags");
    endtask

    function real stream_rate(int first, int last, int words);
      return real'(words) / real'(last - first + 1);
    endfunction

    // STREAM sends back to back, timed by the injections at the outgoing port
    task send_stream(ring_model ring, output real rate);
      logic [4:0] send_op;
      int         first;
      send_op = (ring == row) ? M_SENDR : M_SENDC;
      first   = ring.dut_injection_cycle.size();
      load_vectors(0, 8, 0);
      synchronize({ring.name, " send stream words"});
      for (int i = 0; i < STREAM; i++) begin
        core.push(memory_only(send_op, i % 8, 0, 0));
      end
      synchronize({ring.name, " send stream"});
      rings_quiet({ring.name, " send stream"});
      rate = stream_rate(ring.dut_injection_cycle[first], ring.dut_injection_cycle[first + STREAM - 1], STREAM);
      bench_log::note($sformatf("%s send stream: %0d words from cycle %0d to %0d, %0.3f a cycle", ring.name,
                                STREAM, ring.dut_injection_cycle[first], ring.dut_injection_cycle[first + STREAM - 1],
                                rate));
    endtask

    // STREAM receives back to back from a neighbour sending at full rate,
    // timed by the captures at the tap. Every word is added into one of two
    // accumulators four bundles after its receive, and the sums and the
    // last words are read back, so every word is compared.
    task receive_stream(ring_model ring, int word, output real rate);
      logic [4:0] receive_op;
      int         sender;
      int         first;
      receive_op = (ring == row) ? M_RECVR : M_RECVC;
      sender     = (ring.dut + 5) % TILES;
      first      = ring.dut_capture_cycle.size();
      core.push(arith_only(A_MUL, 0, 31, 31, 0));
      core.push(arith_only(A_MUL, 1, 31, 31, 0));
      synchronize({ring.name, " receive stream start"});

      for (int i = 0; i < STREAM + 4; i++) begin
        logic [31:0] arith_slot;
        logic [31:0] mem_slot;
        arith_slot = (i >= 4) ? arith(A_ADD, i % 2, 2 + (i - 4) % 5, 0, i % 2) : arith(A_NOP, 0, 0, 0, 0);
        mem_slot   = (i < STREAM) ? mem(receive_op, 2 + i % 5, 0, 0) : mem(M_NOP, 0, 0, 0);
        core.push(bundle(arith_slot, mem_slot));
      end
      for (int i = 0; i < STREAM; i++) begin
        ring.tiles[sender].send(vector_value(0));
      end
      store_vectors(0, 7, word);
      synchronize({ring.name, " receive stream"}, 3000);
      rings_quiet({ring.name, " receive stream"});
      check_words(word, 7, {ring.name, " stream sums and last words"});
      rate = stream_rate(ring.dut_capture_cycle[first], ring.dut_capture_cycle[first + STREAM - 1], STREAM);
      bench_log::note($sformatf("%s receive stream: %0d words from cycle %0d to %0d, %0.3f a cycle", ring.name,
                                STREAM, ring.dut_capture_cycle[first], ring.dut_capture_cycle[first + STREAM - 1],
                                rate));
    endtask

    // ========================================================================
    // ring flow control: refusal, reservation, streaming neighbours
    // ========================================================================

    task test_ring_flow();
      int filler;
      int sender;
      int refusals;
      int arrivals;
      int reserved;
      max_cycles = 9000;
      configure(2'b11);
      core.push(memory_only(M_SETA, 0, 1, 16 * 64));

      // a full receive FIFO refuses the first of three words from one sender
      filler = (row.dut + 2) % TILES;
      sender = (row.dut + 5) % TILES;
      for (int i = 0; i < RECEIVE_ENTRIES; i++) begin
        row.tiles[filler].send(vector_value(0));
      end
      wait_start = cycle;
      while (!(row.dut_captures >= RECEIVE_ENTRIES) && waiting(300, "receive FIFO full")) begin
        tick();
      end
      tick(4);
      barrier.automatic_release = 1'b0;
      arrivals = barrier.arrivals;
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      core.push(memory_only(M_RECVR, 8, 0, 0));
      core.push(memory_only(M_RECVR, 9, 0, 0));
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals) && waiting(300, "refusal barrier")) begin
        tick();
      end
      refusals = row.dut_refusals;
      row.tiles[sender].send(vector_value(0));
      row.tiles[sender].send(vector_value(0), 10);
      row.tiles[sender].send(vector_value(0), 2);
      wait_start = cycle;
      while (!(row.dut_refusals > refusals) && waiting(300, "first refusal")) begin
        tick();
      end
      barrier.manual.push_back(cycle + 1);
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals + 1) && waiting(300, "receives after the refusal")) begin
        tick();
      end
      barrier.manual.push_back(cycle + 1);
      tick(2);
      barrier.automatic_release = 1'b1;
      tick(30);
      bench_log::check(row.dut_refusals >= refusals + 2,
        $sformatf("a blocked receiver refuses the later words of the sender (%0d refusals)",
                  row.dut_refusals - refusals));
      for (int i = 0; i < RECEIVE_ENTRIES + 1; i++) begin
        core.push(memory_only(M_RECVR, 10, 0, 0));
        core.push(memory_only(M_STP, 10, 1, 1));
      end
      core.push(memory_only(M_STP, 8, 1, 1));
      core.push(memory_only(M_STP, 9, 1, 1));
      synchronize("refused words received");
      rings_quiet("refusal");
      check_words(64, RECEIVE_ENTRIES + 3, "refused words in order");

      // The tile's row receive is off while it streams against a busy
      // neighbour, so it refuses nothing here. Case R4 covers a tile that
      // refuses words while its receives wait behind its sends.
      config_write(R_RING_ENABLE, 32'h2);
      network_drain("row receive off");
      tick(CONFIG_WINDOW + 2);

      // the tile alternates send and receive behind a streaming neighbour
      load_vectors(0, 8, 64);
      synchronize("stream words");
      sender = (row.dut + 7) % TILES;
      row.reservation_limit = 2 * LAP + 2;
      for (int i = 0; i < 48; i++) begin
        row.tiles[sender].send(vector_value(0));
        column.tiles[(column.dut + 3) % TILES].send(vector_value(0), 3);
      end
      for (int i = 0; i < 48; i++) begin
        core.push(memory_only(M_SENDR, i % 8, 0, 0));
        core.push(memory_only(M_RECVC, 10, 0, 0));
      end
      synchronize("alternating tile", 6000);
      rings_quiet("alternating tile");
      bench_log::check(row.dut_reserved > 0, "the alternating tile never set a reservation");

      // the tile streams and the neighbour behind it waits for slots
      sender = (row.dut + 1) % TILES;
      for (int i = 0; i < 40; i++) begin
        row.tiles[sender].send(vector_value(0));
        core.push(memory_only(M_SENDR, i % 8, 0, 0));
      end
      synchronize("streaming tile", 6000);
      rings_quiet("streaming tile");
      config_write(R_RING_ENABLE, 32'h3);
      network_drain("row receive on");
      tick(CONFIG_WINDOW + 2);

      // two streaming senders on the column; the tile's sends fit its buffer
      for (int i = 0; i < 24; i++) begin
        column.tiles[(column.dut + 6) % TILES].send(vector_value(0));
        column.tiles[(column.dut + 2) % TILES].send(vector_value(0));
      end
      for (int i = 0; i < 4; i++) begin
        core.push(memory_only(M_SENDC, i, 0, 0));
      end
      for (int i = 0; i < 48; i++) begin
        core.push(memory_only(M_RECVC, 11, 0, 0));
        core.push(memory_only(M_STP, 11, 1, 1));
      end
      synchronize("column streams", 6000);
      rings_quiet("column streams");
      check_words(64 + RECEIVE_ENTRIES + 3, 48, "column stream words");

      // The tile sends on the column behind a streaming neighbour, first
      // alone and then with a waiting sender behind it, whose reserved slots
      // pass the tile while it waits. Each slot that the tile gains by a
      // reservation comes back to it free every lap and is reused, and a
      // reservation lasts while the tile reuses its slots, so a round of 16
      // words needs only one or two reservations.
      config_write(R_RING_ENABLE, 32'h1);
      network_drain("column receive off");
      tick(CONFIG_WINDOW + 2);
      for (int waiter = 0; waiter < 2; waiter++) begin
        reserved = column.dut_reserved;
        for (int i = 0; i < 240; i++) begin
          column.tiles[(column.dut + 7) % TILES].send(vector_value(0));
        end
        for (int i = 0; i < 30 * waiter; i++) begin
          column.tiles[(column.dut + 2) % TILES].send(vector_value(0), 9);
        end
        for (int i = 0; i < 16; i++) begin
          core.push(memory_only(M_SENDC, i % 8, 0, 0));
        end
        synchronize("column sender behind a stream", 6000);
        rings_quiet("column sender behind a stream");
        bench_log::check(column.dut_reserved >= reserved + 1,
          $sformatf("the column sender set %0d reservations behind the stream", column.dut_reserved - reserved));
      end

      // expiry of a reserved slot that the tile freed, on both rings
      config_write(R_RING_ENABLE, 32'h3);
      network_drain("rings on for expiry");
      tick(CONFIG_WINDOW + 2);
      reservation_expiry(row, 160);
      reservation_expiry(column, 176);

      // protocol model counterexample R2 at the ports
      case_r2_give_up(row);
      case_r2_give_up(column);
      reserved_own_slot(row);
      reserved_own_slot(column);
      check_errors("ring flow error flags");
    endtask

    // The tile behind the DUT reserves the DUT's word in a slot that the DUT
    // gained by a reservation, and the word comes back complete while the DUT
    // holds a new reservation. The DUT must take that slot for its next word.
    // The tile behind is timed to reserve in the cycle that the word passes
    // it, one lap after the DUT's first reservation.
    task reserved_own_slot(ring_model ring);
      logic [4:0] send_op;
      logic [1:0] enable_other;
      int         upstream;
      int         behind;
      int         distance;
      int         reserved;
      int         taken;
      int         marked;
      send_op      = (ring == row) ? M_SENDR : M_SENDC;
      enable_other = (ring == row) ? 2'b10 : 2'b01;
      upstream     = (ring.dut + 7) % TILES;
      behind       = (ring.dut + 1) % TILES;
      distance     = (behind > ring.dut) ? behind - ring.dut : LAP - (ring.dut - behind);
      config_write(R_RING_ENABLE, {30'd0, enable_other});
      network_drain({ring.name, " own reserved slot, receive off"});
      tick(CONFIG_WINDOW + 2);
      load_vectors(0, 8, 64);
      synchronize({ring.name, " own reserved slot words"});

      // stream ahead of the DUT, then the DUT's first reservation
      reserved = ring.dut_reserved;
      taken    = ring.dut_own_reserved_taken;
      for (int i = 0; i < 96; i++) begin
        ring.tiles[upstream].send(vector_value(0));
      end
      tick(LAP);
      for (int i = 0; i < 4; i++) begin
        core.push(memory_only(send_op, i, 0, 0));
      end
      wait_start = cycle;
      while (!(ring.dut_reserved > reserved) && waiting(100, {ring.name, " own reserved slot, first reservation"})) begin
        tick();
      end
      marked = cycle - 1;

      // The neighbour's word enters its buffer in the next cycle and is
      // due for a reservation 9 cycles later, as the DUT's word passes.
      while (cycle < marked + LAP + distance - 10) begin
        tick();
      end
      ring.tiles[behind].send(vector_value(0));
      wait_start = cycle;
      while (!(ring.dut_own_reserved_taken > taken) && waiting(3 * LAP, {ring.name, " own reserved slot taken"})) begin
        tick();
      end
      synchronize({ring.name, " own reserved slot sends"});
      rings_quiet({ring.name, " own reserved slot"});
      config_write(R_RING_ENABLE, 32'h3);
      network_drain({ring.name, " own reserved slot, receive on"});
      tick(CONFIG_WINDOW + 2);
    endtask

    // R2: the tile holds a reservation while two of its words are on a second
    // lap, refused by a receiver blocked on it, when the empty reserved slot
    // comes by. It must let the slot pass and give up the reservation, then
    // reserve again once its words are complete, and send everything.
    task case_r2_give_up(ring_model ring);
      logic [4:0] send_op;
      logic [1:0] enable_other;
      int         slow;
      int         filler;
      int         neighbour;
      int         refusals;
      int         given_up;
      bench_log::note({"case R2, reservation given up for a second lap, ", ring.name});
      send_op      = (ring == row) ? M_SENDR : M_SENDC;
      enable_other = (ring == row) ? 2'b10 : 2'b01;
      slow         = (ring.dut + 1) % TILES;
      filler       = (ring.dut + 4) % TILES;
      neighbour    = (ring.dut + 7) % TILES;
      config_write(R_RING_ENABLE, {30'd0, enable_other});
      network_drain({ring.name, " R2 receive off"});
      tick(CONFIG_WINDOW + 2);
      load_vectors(0, 8, 64);
      synchronize({ring.name, " R2 words"});

      // the receiver after the tile is full and refuses its first word
      ring.tiles[slow].sink = 1'b0;
      while (ring.tiles[slow].fifo.size() + ring.tiles[filler].action_send.size() < RECEIVE_ENTRIES) begin
        ring.tiles[filler].send(vector_value(0));
      end
      wait_start = cycle;
      while (!(ring.tiles[slow].fifo.size() >= RECEIVE_ENTRIES) && waiting(200, {ring.name, " R2 receiver full"})) begin
        tick();
      end
      rings_quiet({ring.name, " R2 receiver full"});
      refusals = ring.tiles[slow].refusals;
      given_up = ring.dut_given_up;
      core.push(memory_only(send_op, 0, 0, 0));
      core.push(memory_only(send_op, 1, 0, 0));
      wait_start = cycle;
      while (!(ring.tiles[slow].refusals > refusals) && waiting(100, {ring.name, " R2 first word refused"})) begin
        tick();
      end

      // The receiver drains but stays blocked on the tile for a lap, while
      // the neighbour before the tile fills every other slot.
      ring.tiles[slow].sink = 1'b1;
      for (int i = 0; i < 40; i++) begin
        ring.tiles[neighbour].send(vector_value(0));
      end
      core.push(memory_only(send_op, 2, 0, 0));
      core.push(memory_only(send_op, 3, 0, 0));
      synchronize({ring.name, " R2 sends"}, 600);
      rings_quiet({ring.name, " R2"}, 600);
      bench_log::check(ring.dut_given_up > given_up,
        $sformatf("%s: R2 no reserved slot passed the tile during a second lap", ring.name));
      config_write(R_RING_ENABLE, 32'h3);
      network_drain({ring.name, " R2 receive on"});
      tick(CONFIG_WINDOW + 2);
    endtask

    // The tile refuses the first word of the neighbour behind it, so that word
    // is on a second lap when the neighbour's reserved slot is freed. The
    // neighbour gives up the reservation and the slot comes back untaken to
    // the tile. The stream is stopped first, so the slot leaves the tile empty.
    task reservation_expiry(ring_model ring, int word);
      logic [4:0] send_op;
      logic [4:0] receive_op;
      int         holder;
      int         filler;
      int         captures;
      int         injections;
      int         serial;
      int         expired;
      send_op    = (ring == row) ? M_SENDR : M_SENDC;
      receive_op = (ring == row) ? M_RECVR : M_RECVC;
      holder     = (ring.dut + 1) % TILES;
      filler     = (ring.dut + 5) % TILES;
      load_vectors(0, 8, 64);
      synchronize({ring.name, " expiry words"});

      // receive FIFO of the tile full
      captures = ring.dut_captures;
      for (int i = 0; i < RECEIVE_ENTRIES; i++) begin
        ring.tiles[filler].send(vector_value(0));
      end
      wait_start = cycle;
      while (!(ring.dut_captures >= captures + RECEIVE_ENTRIES) && waiting(300, {ring.name, " receive FIFO full"})) begin
        tick();
      end

      // stream until the neighbour holds a reservation behind its first word
      injections = ring.dut_injections;
      expired    = ring.dut_expired_empty;
      wait_start = cycle;
      while (!(ring.dut_injections > injections) && waiting(100, {ring.name, " stream start"})) begin
        stream_step(send_op);
      end
      serial = ring.tiles[holder].serial;
      ring.tiles[holder].send(vector_value(0));
      wait_start = cycle;
      while (!(ring.tiles[holder].serial > serial) && waiting(100, {ring.name, " first word of the neighbour"})) begin
        stream_step(send_op);
      end
      ring.tiles[holder].send(vector_value(0));
      wait_start = cycle;
      while (!ring.tiles[holder].holds_reservation && waiting(100, {ring.name, " reservation of the neighbour"})) begin
        stream_step(send_op);
      end

      // the freed slot comes back to the tile
      wait_start = cycle;
      while (!(ring.dut_expired_empty > expired) && waiting(80, {ring.name, " expired slot"})) begin
        tick();
      end

      // drain: the filler words, then both words of the neighbour
      core.push(memory_only(M_SETA, 0, 3, 16 * word));
      for (int i = 0; i < RECEIVE_ENTRIES + 2; i++) begin
        core.push(memory_only(receive_op, 8, 0, 0));
        core.push(memory_only(M_STP, 8, 3, 1));
      end
      synchronize({ring.name, " expiry receives"});
      rings_quiet({ring.name, " expiry"});
      check_words(word, RECEIVE_ENTRIES + 2, {ring.name, " words after the expiry"});
    endtask

    // send stream kept fed
    task stream_step(logic [4:0] send_op);
      if (core.bundles.size() < 2) begin
        core.push(memory_only(send_op, core.accepted_count % 8, 0, 0));
      end
      tick();
    endtask

    // ========================================================================
    // reset of the tile while ring words pass and its own words circulate
    // ========================================================================

    task test_ring_reset();
      int slow_row;
      int slow_column;
      int injections;
      max_cycles = 8000;
      configure(2'b11);
      for (int w = 0; w < 8; w++) begin
        store_write(w, vector_value(0));
      end
      network_drain("ring reset words");
      load_vectors(0, 8, 0);
      synchronize("ring reset start");

      // a slow receiver, its FIFO filled, keeps the tile's words on a second lap
      slow_row    = (row.dut + 3) % TILES;
      slow_column = (column.dut + 4) % TILES;
      row.tiles[slow_row].sink       = 1'b0;
      column.tiles[slow_column].sink = 1'b0;
      for (int i = 0; i < RECEIVE_ENTRIES; i++) begin
        row.tiles[(row.dut + 6) % TILES].send(vector_value(0));
        column.tiles[(column.dut + 6) % TILES].send(vector_value(0));
      end
      rings_quiet("slow receivers filled");
      injections = row.dut_injections;
      for (int i = 0; i < 4; i++) begin
        core.push(memory_only(M_SENDR, i, 0, 0));
        core.push(memory_only(M_SENDC, 4 + i, 0, 0));
      end
      wait_start = cycle;
      while (!((row.dut_injections >= injections + 4) && (row.dut_second_lap > 0)) && waiting(400, "own words on a second lap")) begin
        tick();
      end

      // others' words pass through the tile before, during and after the reset
      run_ring_programs(row, 3, 2);
      run_ring_programs(column, 3, 2);
      tick(12);
      reset_tile(5);
      run_ring_programs(row, 2, 1);
      tick(40);
      row.tiles[slow_row].sink       = 1'b1;
      column.tiles[slow_column].sink = 1'b1;
      rings_quiet("rings after the reset");

      // one-cycle reset with words in flight both ways
      configure(2'b11);
      load_vectors(0, 8, 0);
      synchronize("ring reset reload");
      injections = row.dut_injections;
      for (int i = 0; i < 4; i++) begin
        core.push(memory_only(M_SENDR, i, 0, 0));
        core.push(memory_only(M_SENDC, i, 0, 0));
      end
      wait_start = cycle;
      while (!(row.dut_injections >= injections + 4) && waiting(400, "words before the short reset")) begin
        tick();
      end
      run_ring_programs(row, 4, 0);
      run_ring_programs(column, 4, 0);
      tick(10);
      reset_tile(1);
      rings_quiet("short reset");

      // normal operation afterwards
      configure(2'b11);
      core.push(memory_only(M_SETA, 0, 1, 16 * 64));
      load_vectors(0, 4, 0);
      for (int i = 0; i < 4; i++) begin
        core.push(memory_only(M_SENDR, i, 0, 0));
        core.push(memory_only(M_SENDC, i, 0, 0));
      end
      run_ring_programs(row, 1, 0);
      for (int i = 0; i < 7; i++) begin
        core.push(memory_only(M_RECVR, 8, 0, 0));
        core.push(memory_only(M_STP, 8, 1, 1));
      end
      synchronize("after the ring resets");
      rings_quiet("after the ring resets");
      check_words(64, 7, "words received after the resets");

      // protocol model counterexamples R1 and R3 at the ports
      case_r1_reset_reservation(row);
      case_r1_reset_reservation(column);
      case_r3_blocked_reset(row, 96);
      case_r3_blocked_reset(column, 104);
      check_errors("ring reset error flags");
    endtask

    // R1: a reservation ends in a reset before its slot is freed, first the
    // tile's own and then a neighbour's on a word of the tile. The freed slot
    // must come back untaken to the tile that freed it and be free there, so
    // the tile again sends one word a cycle on all 16 slots.
    task case_r1_reset_reservation(ring_model ring);
      logic [4:0] send_op;
      logic [1:0] enable_other;
      int         neighbour;
      int         holder;
      int         reserved;
      int         expired;
      int         injections;
      bench_log::note({"case R1, reset during a reservation, ", ring.name});
      send_op      = (ring == row) ? M_SENDR : M_SENDC;
      enable_other = (ring == row) ? 2'b10 : 2'b01;
      neighbour    = (ring.dut + 7) % TILES;
      holder       = (ring.dut + 1) % TILES;

      // the tile marks a word of the streaming neighbour and is reset
      configure(enable_other);
      load_vectors(0, 8, 0);
      synchronize({ring.name, " R1 words"});
      reserved = ring.dut_reserved;
      expired  = ring.expired_empty;
      for (int i = 0; i < 48; i++) begin
        ring.tiles[neighbour].send(vector_value(0));
      end
      tick(LAP);
      for (int i = 0; i < 4; i++) begin
        core.push(memory_only(send_op, i, 0, 0));
      end
      wait_start = cycle;
      while (!(ring.dut_reserved > reserved) && waiting(100, {ring.name, " R1 reservation of the tile"})) begin
        tick();
      end
      reset_tile(2);
      wait_start = cycle;
      while (!(ring.expired_empty > expired) && waiting(3 * LAP, {ring.name, " R1 slot free again at its owner"})) begin
        tick();
      end
      rings_quiet({ring.name, " R1 tile reset"});

      // a neighbour marks a word of the streaming tile and is reset
      tick(LAP);
      configure(enable_other);
      load_vectors(0, 8, 0);
      synchronize({ring.name, " R1 words again"});
      expired = ring.dut_expired_empty;
      injections = ring.dut_injections;
      wait_start = cycle;
      while (!(ring.dut_injections > injections) && waiting(100, {ring.name, " R1 stream start"})) begin
        stream_step(send_op);
      end
      ring.tiles[holder].send(vector_value(0));
      wait_start = cycle;
      while (!ring.tiles[holder].holds_reservation && waiting(100, {ring.name, " R1 reservation of the neighbour"})) begin
        stream_step(send_op);
      end
      ring.tiles[holder].reset();
      wait_start = cycle;
      while (!(ring.dut_expired_empty > expired) && waiting(3 * LAP, {ring.name, " R1 slot free again at the tile"})) begin
        tick();
      end
      rings_quiet({ring.name, " R1 neighbour reset"});

      // every slot free: 16 sends leave one a cycle
      ring.dut_longest_run = 0;
      for (int i = 0; i < 16; i++) begin
        core.push(memory_only(send_op, i % 8, 0, 0));
      end
      synchronize({ring.name, " R1 sends after the resets"});
      rings_quiet({ring.name, " R1 sends after the resets"});
      bench_log::check(ring.dut_longest_run >= 16,
        $sformatf("%s: after R1 the tile sends in runs of at most %0d cycles", ring.name, ring.dut_longest_run));
      configure(2'b11);
    endtask

    // R3: the tile is blocked on the neighbour upstream when a one-cycle reset
    // clears the block. The receive enable stays clear for a lap after the
    // reset, so both words of that neighbour pass uncaptured and the next
    // one is the first the tile takes.
    task case_r3_blocked_reset(ring_model ring, int word);
      logic [4:0] receive_op;
      int         filler;
      int         upstream;
      int         refusals;
      int         captures;
      bench_log::note({"case R3, receiver reset while blocked, ", ring.name});
      receive_op = (ring == row) ? M_RECVR : M_RECVC;
      filler     = (ring.dut + 4) % TILES;
      upstream   = (ring.dut + 7) % TILES;

      // word 0 refused, word 1 six cycles behind it, a one-cycle reset between
      while (ring.dut_fifo.size() + ring.tiles[filler].action_send.size() < RECEIVE_ENTRIES) begin
        ring.tiles[filler].send(vector_value(0));
      end
      wait_start = cycle;
      while (!(ring.dut_fifo.size() >= RECEIVE_ENTRIES) && waiting(300, {ring.name, " R3 receive FIFO full"})) begin
        tick();
      end
      refusals = ring.dut_refusals;
      ring.tiles[upstream].send(vector_value(0));
      ring.tiles[upstream].send(vector_value(0), 6);
      wait_start = cycle;
      while (!(ring.dut_refusals > refusals) && waiting(100, {ring.name, " R3 refusal of word 0"})) begin
        tick();
      end
      reset_tile(1);

      // enable no earlier than a lap after the reset
      register_read(R_RING_ENABLE);
      network_drain({ring.name, " R3 enable cleared by the reset"});
      wait_start = cycle;
      while (!ring.tiles[upstream].idle() && waiting(4 * LAP, {ring.name, " R3 words of the neighbour done"})) begin
        tick();
      end
      tick(LAP);
      configure(2'b11);
      captures = ring.dut_captures;
      ring.tiles[upstream].send(vector_value(0));
      core.push(memory_only(M_SETA, 0, 3, 16 * word));
      core.push(memory_only(receive_op, 8, 0, 0));
      core.push(memory_only(M_STP, 8, 3, 1));
      synchronize({ring.name, " R3 next word"});
      rings_quiet({ring.name, " R3"});
      bench_log::check(ring.dut_captures == captures + 1,
        $sformatf("%s: R3 the tile captured %0d words after the reset, expected 1", ring.name,
                  ring.dut_captures - captures));
      check_words(word, 1, {ring.name, " R3 word after the reset"});
    endtask

    // ========================================================================
    // send bound: a tile that keeps interface 6.5 behind its own sends
    // ========================================================================

    localparam int NEIGHBOUR_WORDS = 22;

    task test_ring_bound();
      max_cycles = 4000;
      configure(2'b11);
      for (int w = 0; w < 8; w++) begin
        store_write(w, vector_value(0));
      end
      network_drain("send bound words");
      case_r4_send_bound(row, 64);
      case_r4_send_bound(column, 96);
      check_errors("send bound error flags");
    endtask

    // R4: a sender five taps upstream fills every slot with words that a
    // receiver three taps upstream refuses. The tile takes them all, then
    // issues eight sends and a receive for each word of its upstream
    // neighbour, which starts sending after the fourth send. The neighbour
    // takes every slot that frees, the tile waits behind its fifth send and
    // refuses the neighbour's words once its FIFO is full, and its next
    // reservation falls due on such a word. It must leave that word
    // unreserved and keep reusing its own slot, so every word arrives.
    task case_r4_send_bound(ring_model ring, int word);
      logic [4:0] send_op;
      logic [4:0] receive_op;
      int         sender;
      int         receiver;
      int         upstream;
      int         filler;
      int         captures;
      int         unmarked;
      int         last_capture;
      bench_log::note({"case R4, send bound kept behind a refused word, ", ring.name});
      send_op    = (ring == row) ? M_SENDR : M_SENDC;
      receive_op = (ring == row) ? M_RECVR : M_RECVC;
      sender     = (ring.dut + 3) % TILES;
      receiver   = (ring.dut + 5) % TILES;
      upstream   = (ring.dut + 7) % TILES;
      filler     = (ring.dut + 1) % TILES;
      load_vectors(0, 8, 0);
      synchronize({ring.name, " R4 words"});

      // the receiver holds five words and stops popping
      ring.tiles[receiver].sink = 1'b0;
      for (int i = 0; i < RECEIVE_ENTRIES - 1; i++) begin
        ring.tiles[filler].send(vector_value(0));
        core.push(memory_only(receive_op, 8, 0, 0));
      end
      synchronize({ring.name, " R4 receiver filled"});
      rings_quiet({ring.name, " R4 receiver filled"});

      // the tile's program, kept to four sends between two points
      captures = ring.dut_captures;
      unmarked = ring.dut_refused_unmarked;
      for (int i = 0; i < 16; i++) begin
        ring.tiles[sender].send(vector_value(0));
        core.push(memory_only(receive_op, 8 + i % 4, 0, 0));
      end
      for (int i = 0; i < 8; i++) begin
        core.push(memory_only(send_op, i, 0, 0));
      end
      for (int i = 0; i < NEIGHBOUR_WORDS; i++) begin
        core.push(memory_only(receive_op, 8 + i % 4, 0, 0));
      end
      wait_start = cycle;
      while (!(ring.dut_captures >= captures + 16) && waiting(200, {ring.name, " R4 words of the sender taken"})) begin
        tick();
      end

      // The fourth send issues 6 cycles after the last capture. The
      // neighbour starts 2 cycles later, and the receiver pops from 5 cycles
      // after that.
      last_capture = ring.dut_capture_cycle[ring.dut_capture_cycle.size() - 1];
      while (cycle < last_capture + 8) begin
        tick();
      end
      for (int i = 0; i < NEIGHBOUR_WORDS; i++) begin
        ring.tiles[upstream].send(vector_value(0));
      end
      tick(5);
      ring.tiles[receiver].sink = 1'b1;

      synchronize({ring.name, " R4 program"}, 1000);
      rings_quiet({ring.name, " R4"}, 1000);
      bench_log::check(ring.dut_refused_unmarked > unmarked,
        $sformatf("%s: R4 no reservation fell due on a word that the tile refused", ring.name));
      store_vectors(8, 4, word);
      synchronize({ring.name, " R4 last words"});
      check_words(word, 4, {ring.name, " R4 last words of the neighbour"});
    endtask

    // ========================================================================
    // DMA: completion, order, reset and reply tags
    // ========================================================================

    task queue_descriptor(int word, logic [127:0] value);
      store_write(word, value);
      network_drain("descriptor");
      core.push(memory_only(M_LD, 11, 0, word));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
    endtask

    task test_dma();
      int arrivals;
      int replies;
      int reads;
      max_cycles = 12000;
      configure(2'b11);
      for (int w = 0; w < 256; w++) begin
        store_write(w, vector_value(0));
      end
      store_write(2024, {4{32'h0BAD_BEEF}});
      network_drain("DMA words");
      core.push(memory_only(M_SETA, 0, 0, 0));
      network.latency[SLOW_NODE] = 150;
      network.latency[FAST_NODE] = 4;

      // shapes: strides of both signs, wrap of the local and remote addresses
      queue_descriptor(2000, descriptor({FAR_NODE, 20'h00100}, 16'h0400, 3, 4, 16'h0100, 16'h0040, 1'b0));
      queue_descriptor(2001, descriptor({FAR_NODE, 20'hFFFC0}, 16'h7FE0, 4, 2, -16'sh0200, 16'h0080, 1'b0));
      queue_descriptor(2002, descriptor({SLOW_NODE, 20'h20008}, 16'h1008, 2, 3, 16'h0033, -16'sh0100, 1'b0));
      dma_drain("get shapes");
      queue_descriptor(2003, descriptor({FAR_NODE, 20'h80000}, 16'h0400, 3, 4, 16'h0100, 16'h0030, 1'b1));
      queue_descriptor(2004, descriptor({FAST_NODE, 20'h00000}, 16'h7FE0, 4, 2, -16'sh0200, -16'sh0040, 1'b1));
      dma_drain("put shapes");

      // put, wait, barrier: every beat has landed when the barrier arrives
      queue_descriptor(2005, descriptor({FAR_NODE, 20'h30000}, 16'h0400, 16, 1, 0, 0, 1'b1));
      core.push(memory_only(M_DMAWAIT, 0, 0, 0));
      barrier.automatic_release = 1'b0;
      arrivals = barrier.arrivals;
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals) && waiting(2000, "put then barrier")) begin
        tick();
      end
      bench_log::check(network.fences_received > 0, "the put sent no FENCE before the barrier");
      for (int b = 0; b < 16; b++) begin
        logic [31:0] key;
        key = {FAR_NODE, 20'h30000 + 20'(16 * b)};
        if (!network.memory.exists(key) || (network.memory[key] != model.store[64 + b])) begin
          bench_log::fail($sformatf("beat %0d of the put is not at the far node when the barrier arrives", b));
        end
      end
      barrier.manual.push_back(cycle + 1);
      tick(2);
      barrier.automatic_release = 1'b1;

      // the far node writes 16 beats while the banks are busy, fences, and
      // the tile loads the last beat after the barrier
      core.push(memory_only(M_SETA, 0, 1, 16 * 600));
      for (int i = 0; i < 120; i++) begin
        core.push(bundle(arith(A_NOP, 0, 0, 0, 0),
                         (i % 2 == 0) ? mem(M_LD, 3, 1, 15 + 64 * (1 + i % 7)) : mem(M_ST, 4, 1, 15 + 64 * (8 + i % 7))));
      end
      barrier.automatic_release = 1'b0;
      arrivals = barrier.arrivals;
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      core.push(memory_only(M_LD, 5, 1, 15));
      core.push(memory_only(M_ST, 5, 1, 100));
      tick(10);
      for (int b = 0; b < 16; b++) begin
        store_write(600 + b, vector_value(0));
      end
      network_drain("fenced writes");
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals) && waiting(2000, "barrier after the fence")) begin
        tick();
      end
      barrier.manual.push_back(cycle + 1);
      tick(2);
      barrier.automatic_release = 1'b1;
      synchronize("last beat loaded");
      check_words(700, 1, "last beat after the fence");

      // a slow and a fast get; DMAWAIT 1 holds until the slow one is in
      queue_descriptor(2006, descriptor({SLOW_NODE, 20'h40000}, 16'h2000, 8, 2, 16'h0100, 16'h0080, 1'b0));
      queue_descriptor(2007, descriptor({FAST_NODE, 20'h40000}, 16'h3000, 8, 2, 16'h0100, 16'h0080, 1'b0));
      core.push(memory_only(M_DMAWAIT, 0, 0, 1));
      barrier.automatic_release = 1'b0;
      arrivals = barrier.arrivals;
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      core.push(memory_only(M_SETA, 0, 2, 16'h2000));
      core.push(memory_only(M_LD, 6, 2, 0));
      core.push(memory_only(M_LD, 7, 2, 16 + 7));
      core.push(memory_only(M_ST, 6, 1, 101));
      core.push(memory_only(M_ST, 7, 1, 102));
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals) && waiting(2000, "DMAWAIT 1 over a slow get")) begin
        tick();
      end
      bench_log::check(model.slots[(model.allocate_slot + 6) % 8].complete || !model.slots[(model.allocate_slot + 6) % 8].used,
        "DMAWAIT 1 released before the older slow get completed");
      bench_log::check(last_rise >= model.reply_cycle[$] + 3,
        $sformatf("DMAWAIT 1 issued by cycle %0d, before the last slow reply of cycle %0d was written",
                  last_rise - 2, model.reply_cycle[$]));
      barrier.manual.push_back(cycle + 1);
      tick(2);
      barrier.automatic_release = 1'b1;
      dma_drain("slow and fast gets");
      check_words(700, 3, "slow buffer after DMAWAIT 1");

      // nine transfers: the ninth DMAQ waits for the first to retire
      for (int i = 0; i < 9; i++) begin
        store_write(2010 + i, descriptor({SLOW_NODE, 20'h50000 + 20'(i * 256)}, 16'h4000 + 16'(i * 64),
                                         4, 1, 0, 0, 1'b0));
      end
      network_drain("nine descriptors");
      replies = model.replies_accepted;
      for (int i = 0; i < 9; i++) begin
        core.push(memory_only(M_LD, 11, 0, 2010 + i));
        core.push(memory_only(M_DMAQ, 11, 0, 0));
      end
      barrier.automatic_release = 1'b0;
      arrivals = barrier.arrivals;
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals) && waiting(2000, "ninth transfer")) begin
        tick();
      end
      bench_log::check(model.replies_accepted - replies >= 4,
        "the ninth DMAQ issued before a queue slot was free");
      barrier.manual.push_back(cycle + 1);
      tick(2);
      barrier.automatic_release = 1'b1;
      dma_drain("nine transfers");
      register_read(R_STATUS);
      network_drain("status after the transfers");

      // reset with a get in flight, then a new generation and a new get
      store_write(2020, descriptor({SLOW_NODE, 20'h60000}, 16'h5000, 16, 2, 16'h0100, 16'h0100, 1'b0));
      store_write(2021, descriptor({FAST_NODE, 20'h70000}, 16'h5000, 16, 2, 16'h0100, 16'h0100, 1'b0));
      network_drain("reset descriptors");
      network.latency[SLOW_NODE] = 60;
      reads = network.reads_received;
      core.push(memory_only(M_LD, 11, 0, 2020));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      wait_start = cycle;
      while (!(network.reads_received >= reads + 20) && waiting(400, "get in flight")) begin
        tick();
      end
      reset_tile(3);
      core.push(memory_only(M_SETA, 0, 0, 0));
      core.push(memory_only(M_LD, 11, 0, 2021));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      tick(20);
      bench_log::check(model.requests.size() == 0, "bench: the model queued a transfer before GENERATION");
      config_write(R_NODE, {20'd0, SELF});
      config_write(R_RING_ENABLE, 32'h3);
      config_write(R_GENERATION, 32'h6);
      network_drain("new generation");
      core.push(memory_only(M_DMAWAIT, 0, 0, 0));
      core.push(memory_only(M_SETA, 0, 1, 16'h5000));
      for (int i = 0; i < 8; i++) begin
        core.push(memory_only(M_LD, i, 1, 4 * i));
      end
      store_vectors(0, 8, 720);
      synchronize("get after the reset", 3000);
      wait_start = cycle;
      while (!(network.idle()) && waiting(3000, "late replies delivered")) begin
        tick();
      end
      check_words(720, 8, "new get not corrupted by late replies");
      tick(ERROR_WINDOW + 2);
      register_read(R_ERROR);
      network_drain("late replies flagged");
      bench_log::check(model.error_flag[E_REPLY_UNMATCHED], "late replies after the reset were not flagged");
      clear_errors();

      // replies with a wrong tag are dropped and flagged
      network.hold_replies = 1'b1;
      store_write(2022, descriptor({FAR_NODE, 20'h90000}, 16'h6000, 8, 1, 0, 0, 1'b0));
      store_write(2023, descriptor({FAR_NODE, 20'h98000}, 16'h6800, 2, 1, 0, 0, 1'b1));
      network_drain("wrong tag descriptors");
      core.push(memory_only(M_LD, 11, 0, 2022));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      core.push(memory_only(M_LD, 11, 0, 2023));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      wait_start = cycle;
      while (!(model.requests.size() == 0) && waiting(600, "wrong tag transfers sent")) begin
        tick();
      end
      begin
        int          slot;
        logic        epoch_bit;
        logic [31:0] tag;
        slot      = (model.allocate_slot + 6) % 8;
        epoch_bit = model.slots[slot].epoch;
        tag       = {SELF, 4'h6, epoch_bit, 11'(2024), 3'(slot), 1'b0};
        network.response(K_REPLY, {tag[31:20], 4'h7, tag[15:0]}, {4{32'hDEAD_0001}});
        network.response(K_REPLY, {tag[31:16], ~epoch_bit, tag[14:0]}, {4{32'hDEAD_0002}});
        network.response(K_REPLY, {tag[31:4], 3'((slot + 3) % 8), 1'b0}, {4{32'hDEAD_0003}});
        network.response(K_REPLY, {tag[31:4], 3'((slot + 1) % 8), 1'b0}, {4{32'hDEAD_0004}});
        network.response(K_FENCE_ACK, {tag[31:4], 3'(slot), 1'b0}, '0);
      end
      tick(30);
      network.hold_replies = 1'b0;
      dma_drain("transfers around the wrong tags");
      begin
        int   slot;
        slot = (model.allocate_slot + 6) % 8;
        network.response(K_REPLY, {SELF, 4'h6, ~model.epoch[slot], 11'(2024), 3'(slot), 1'b0}, {4{32'hDEAD_0005}});
      end
      tick(20);
      check_words(2024, 1, "word named by the wrong tags");
      tick(ERROR_WINDOW + 2);
      register_read(R_ERROR);
      network_drain("wrong tags flagged");
      bench_log::check(model.replies_unmatched >= 5, "wrong tags were matched");
      clear_errors();

      // protocol model counterexamples D1 and D2 at the ports
      case_d1_one_class();
      case_d2_generation_after_reset();
      check_errors("DMA error flags");
    endtask

    // D1: the far node fences its WRITE to the tile and reads from it while
    // the tile's own put waits on a blocked request output and its get waits
    // for replies. The FENCE_ACK and the REPLY must leave on the response
    // class, and the replies of the get must be taken, with the request
    // output still blocked.
    task case_d1_one_class();
      int reads;
      int replies;
      bench_log::note("case D1, one network class");
      network.latency[FAR_NODE] = 12;
      store_write(2030, descriptor({FAR_NODE, 20'hD0000}, 16'h7000, 8, 1, 0, 0, 1'b0));
      store_write(2031, descriptor({FAR_NODE, 20'hD8000}, 16'h0000, 4, 1, 0, 0, 1'b1));
      network_drain("D1 descriptors");
      reads   = network.reads_received;
      replies = model.replies_accepted;
      network.hold_replies = 1'b1;
      core.push(memory_only(M_SETA, 0, 0, 0));
      core.push(memory_only(M_LD, 11, 0, 2030));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      core.push(memory_only(M_LD, 11, 0, 2031));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      wait_start = cycle;
      while (!(network.reads_received >= reads + 8) && waiting(200, "D1 reads of the get")) begin
        tick();
      end

      // the request output blocks before the put's first WRITE
      network.request_stuck = 1'b1;
      tick(8);
      bench_log::check(model.requests.size() != 0, "bench: D1 the put left before the request output blocked");
      store_write(2032, {4{32'hD1D1_0001}});
      reply_tag++;
      network.request(K_FENCE, {SELF, 20'd0}, {96'd0, 32'hFE00_0000 | 32'(reply_tag)});
      store_read(2032);
      network.hold_replies = 1'b0;
      wait_start = cycle;
      while (!((model.responses.size() == 0) && (network.requests.size() == 0)
               && (model.replies_accepted >= replies + 8)) && waiting(80, "D1 responses past the blocked requests")) begin
        tick();
      end
      bench_log::check(model.requests.size() != 0, "bench: D1 the put left while the request output was blocked");
      network.request_stuck = 1'b0;
      dma_drain("D1 transfers");
      check_words(16'h7000 / 16, 8, "D1 get buffer");
      network.latency.delete(FAR_NODE);
    endtask

    // D2: a get's REPLY is held in the network across a reset, and the get
    // after the reset uses the same slot and epoch. Software writes a new
    // GENERATION, so the old REPLY is dropped and flagged and the new one
    // lands.
    task case_d2_generation_after_reset();
      int reads;
      int unmatched;
      bench_log::note("case D2, generation after a reset");
      store_write(2033, descriptor({FAR_NODE, 20'hE0000}, 16'h7400, 4, 1, 0, 0, 1'b0));
      store_write(2034, descriptor({FAR_NODE, 20'hE8000}, 16'h7400, 4, 1, 0, 0, 1'b0));
      network_drain("D2 descriptors");
      tick(RESET_WINDOW + 2);

      // a reset first, so the get takes slot 0 with epoch 0
      reset_tile(2);
      tick(LAP);
      configure(2'b11);
      network.hold_replies = 1'b1;
      reads = network.reads_received;
      core.push(memory_only(M_LD, 11, 0, 2033));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      wait_start = cycle;
      while (!(network.reads_received >= reads + 4) && waiting(200, "D2 reads before the reset")) begin
        tick();
      end
      reset_tile(2);
      tick(LAP);
      config_write(R_NODE, {20'd0, SELF});
      config_write(R_RING_ENABLE, 32'h3);
      config_write(R_GENERATION, {28'd0, GENERATION + 4'd1});
      network_drain("D2 new generation");
      reads = network.reads_received;
      core.push(memory_only(M_LD, 11, 0, 2034));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      wait_start = cycle;
      while (!(network.reads_received >= reads + 4) && waiting(200, "D2 reads after the reset")) begin
        tick();
      end
      unmatched = model.replies_unmatched;
      network.hold_replies = 1'b0;
      dma_drain("D2 get after the reset");
      bench_log::check(model.replies_unmatched == unmatched + 4,
        $sformatf("D2 %0d replies dropped, expected the 4 from before the reset", model.replies_unmatched - unmatched));
      check_words(16'h7400 / 16, 4, "D2 buffer holds the new get");
      tick(ERROR_WINDOW + 2);
      register_read(R_ERROR);
      network_drain("D2 stale replies flagged");
      bench_log::check(model.error_flag[E_REPLY_UNMATCHED], "D2 the replies from before the reset were not flagged");
      clear_errors();
      configure(2'b11);
    endtask

    // ========================================================================
    // network port: registers, order, bad flits, classes
    // ========================================================================

    task test_network();
      int reads;
      max_cycles = 12000;
      configure(2'b11);
      core.push(memory_only(M_SETA, 0, 0, 0));

      // registers, and requests served in order
      for (int r = 0; r < 5; r++) begin
        register_read(r);
      end
      config_write(R_NODE, 32'hABC);
      register_read(R_NODE);
      config_write(R_NODE, {20'd0, SELF});
      register_read(R_NODE);
      store_write(5, {4{32'h1111_2222}});
      store_read(5);
      store_write(5, {4{32'h3333_4444}});
      config_write(R_GENERATION, 32'h9);
      store_read(5);
      register_read(R_GENERATION);
      register_read(R_STATUS);
      config_write(R_GENERATION, {28'd0, GENERATION});
      network_drain("registers and order");

      // FENCE with no writes, and after a burst of writes
      reply_tag++;
      network.request(K_FENCE, {SELF, 20'h00010}, {96'd0, 32'h1234_5670});
      network_drain("lone fence");
      for (int w = 0; w < 32; w++) begin
        store_write(800 + w, vector_value(-1));
      end
      reply_tag++;
      network.request(K_FENCE, {SELF, 20'h00000}, {96'd0, 32'h7654_3210});
      for (int w = 0; w < 32; w++) begin
        store_read(800 + w);
      end
      network_drain("fenced burst");

      // bad kinds and bad addresses
      store_write(1, {4{32'h5555_AAAA}});
      network.request(3'd6, {SELF, 20'h00010}, {4{32'hBAD0_0006}});
      network.request(3'd7, {SELF, 20'h00010}, {4{32'hBAD0_0007}});
      network.request(K_WRITE, {SELF, 20'h18010}, {4{32'hBAD0_0008}});
      network.request(K_WRITE, {SELF, 20'hFFF10}, {4{32'hBAD0_0009}});
      reply_tag++;
      network.request(K_READ, {SELF, 20'h09000}, {96'd0, 32'hBAD0_1000});
      network.request(K_READ, {SELF, 20'h10010}, {96'd0, 32'hBAD0_1001});
      store_read(1);
      network_drain("bad flits");
      tick(ERROR_WINDOW + 2);
      register_read(R_ERROR);
      config_write(R_ERROR, 32'h4);
      register_read(R_ERROR);
      config_write(R_ERROR, 32'h8);
      register_read(R_ERROR);
      network_drain("error flags written one at a time");

      // CONFIG of NODE during a get: later reads carry the new node
      network.request_ready_percent = 50;
      store_write(1500, descriptor({FAR_NODE, 20'hA0000}, 16'h6000, 16, 4, 16'h0100, 16'h0100, 1'b0));
      network_drain("descriptor");
      core.push(memory_only(M_LD, 11, 0, 1500));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      reads = network.reads_received;
      wait_start = cycle;
      while (!(network.reads_received >= reads + 10) && waiting(400, "get running")) begin
        tick();
      end
      config_write(R_NODE, 32'h3C3);
      wait_start = cycle;
      while (!(network.requests.size() == 0) && waiting(100, "node change taken")) begin
        tick();
      end
      tick(CONFIG_WINDOW + 1);
      dma_drain("get across the node change");
      config_write(R_NODE, {20'd0, SELF});
      network_drain("node restored");
      network.request_ready_percent = 100;

      // requests stuck on the output: responses still pass both ways
      store_write(1501, descriptor({FAR_NODE, 20'hB0000}, 16'h6800, 16, 1, 0, 0, 1'b0));
      network_drain("descriptor");
      network.hold_replies  = 1'b1;
      network.request_stuck = 1'b0;
      reads                 = network.reads_received;
      core.push(memory_only(M_LD, 11, 0, 1501));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      wait_start = cycle;
      while (!(network.reads_received >= reads + 8) && waiting(400, "first reads out")) begin
        tick();
      end
      network.request_stuck = 1'b1;
      network.hold_replies  = 1'b0;
      for (int w = 0; w < 12; w++) begin
        store_read(800 + w);
      end
      wait_start = cycle;
      while (!(model.responses.size() == 0 && network.requests.size() == 0) && waiting(400, "responses while the request output is stuck")) begin
        tick();
      end
      tick(20);
      bench_log::check(model.replies_accepted > 0, "replies were held while the request output was stuck");
      network.request_stuck = 1'b0;
      dma_drain("stuck request output");

      // responses stuck on the output: incoming replies are still taken
      store_write(1502, descriptor({FAR_NODE, 20'hB8000}, 16'h6800, 16, 1, 0, 0, 1'b0));
      network_drain("descriptor");
      network.hold_replies = 1'b1;
      core.push(memory_only(M_LD, 11, 0, 1502));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      wait_start = cycle;
      while (!(model.requests.size() == 0) && waiting(400, "reads out")) begin
        tick();
      end
      network.response_stuck = 1'b1;
      for (int w = 0; w < 24; w++) begin
        store_read(900 + w);
        store_write(1000 + w, vector_value(0));
      end
      tick(30);
      network.hold_replies = 1'b0;
      wait_start = cycle;
      while (!(network.responses.size() == 0) && waiting(300, "replies taken while the response output is stuck")) begin
        tick();
      end
      network.response_stuck = 1'b0;
      network_drain("stuck response output");
      dma_drain("stuck response output transfers");

      // random traffic with random readiness on both classes
      network.request_ready_percent  = 70;
      network.response_ready_percent = 60;
      network.switch_percent         = 30;
      for (int k = 0; k < 6; k++) begin
        store_write(1510 + k, descriptor({(k % 2) ? FAST_NODE : FAR_NODE, 20'h20000 + 20'(k * 20'h1000)},
                                         16'h6000 + 16'(k * 16'h200), 4 + k, 2, 16'h0100, 16'h0100, k[0]));
      end
      network_drain("random descriptors");
      for (int k = 0; k < 6; k++) begin
        core.push(memory_only(M_LD, 11, 0, 1510 + k));
        core.push(memory_only(M_DMAQ, 11, 0, 0));
      end
      for (int i = 0; i < 200; i++) begin
        int pick;
        pick = random.below(10);
        if (pick < 4) begin
          store_write(1100 + random.below(64), vector_value(0));
        end else if (pick < 8) begin
          store_read(1100 + random.below(64));
        end else if (pick < 9) begin
          register_read(random.below(5));
        end else begin
          reply_tag++;
          network.request(K_FENCE, {SELF, 20'h00000}, {96'd0, 32'h5000_0000 | 32'(reply_tag)});
        end
      end
      network_drain("random traffic");
      dma_drain("random traffic transfers");
      network.request_ready_percent  = 100;
      network.response_ready_percent = 100;
      clear_errors();
      check_errors("network error flags");
    endtask

    // ========================================================================
    // barrier
    // ========================================================================

    task test_barrier();
      int arrivals;
      int release_cycle;
      max_cycles = 6000;
      configure(2'b11);
      core.push(memory_only(M_SETA, 0, 1, 16 * 64));

      // back to back: arrive is low for exactly one cycle between two arrivals
      barrier.automatic_release = 1'b0;
      arrivals = barrier.arrivals;
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      core.push(memory_only(M_SETA, 0, 2, 16));
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals) && waiting(300, "first barrier")) begin
        tick();
      end
      tick(5);
      release_cycle = cycle + 1;
      barrier.manual.push_back(release_cycle);
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals + 1) && waiting(300, "second barrier")) begin
        tick();
      end
      bench_log::check(last_rise == release_cycle + 2,
        $sformatf("back-to-back BARRIER arrives %0d cycles after the release, expected 2", last_rise - release_cycle));

      // the bundle after a release issues in the release cycle
      tick(3);
      release_cycle = cycle + 1;
      barrier.manual.push_back(release_cycle);
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals + 2) && waiting(300, "third barrier")) begin
        tick();
      end
      bench_log::check(last_rise == release_cycle + 2,
        $sformatf("the bundle after a release did not issue in the release cycle (arrival %0d cycles after)",
                  last_rise - release_cycle));
      barrier.manual.push_back(cycle + 1);
      tick(2);
      barrier.automatic_release = 1'b1;

      // release while the next bundle waits on an empty receive FIFO
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      core.push(memory_only(M_RECVR, 8, 0, 0));
      core.push(memory_only(M_STP, 8, 1, 1));
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      tick(40);
      row.tiles[(row.dut + 2) % TILES].send(vector_value(0));
      synchronize("receive after the kept release");

      // release while the next bundle waits on DMAWAIT
      network.latency[SLOW_NODE] = 80;
      store_write(1900, descriptor({SLOW_NODE, 20'h10000}, 16'h7000, 8, 1, 0, 0, 1'b0));
      network_drain("descriptor");
      core.push(memory_only(M_SETA, 0, 0, 0));
      core.push(memory_only(M_LD, 11, 0, 1900));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      core.push(memory_only(M_DMAWAIT, 0, 0, 0));
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      synchronize("release with a DMAWAIT held", 1000);
      synchronize("after the DMAWAIT");

      // releases with no barrier pending
      barrier.manual.push_back(cycle + 2);
      tick(4);
      check_errors("unexpected release");
      bench_log::check(model.error_flag[E_RELEASE_UNEXPECTED], "a release with no barrier pending was not flagged");
      clear_errors();
      barrier.automatic_release = 1'b0;
      arrivals = barrier.arrivals;
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals) && waiting(300, "barrier after a stray release")) begin
        tick();
      end
      tick(20);
      release_cycle = cycle + 1;
      barrier.manual.push_back(release_cycle);
      barrier.manual.push_back(release_cycle + 1);
      tick(4);
      barrier.automatic_release = 1'b1;
      check_errors("release one cycle late");
      clear_errors();

      // random programs with random release delays
      barrier.delay_low  = 1;
      barrier.delay_high = 12;
      core.gap_percent   = 20;
      for (int i = 0; i < 60; i++) begin
        core.push(memory_only(M_BARRIER, 0, 0, 0));
        nop(random.below(3));
        if (random.chance(50)) begin
          core.push(memory_only(M_STP, random.below(12), 1, 0));
        end
      end
      program_done("random barriers", 3000);
      synchronize("random barriers");
      core.gap_percent = 0;
      check_errors("barrier error flags");
    endtask

    // ========================================================================
    // reset of the tile in mid-traffic
    // ========================================================================

    // bundles and requests offered in every cycle around the reset
    task reset_in_traffic(int length, int delay);
        for (int i = 0; i < 40; i++) begin
        core.push(memory_only(M_SETA, 0, 3, 16 * (i % 64)));
        store_write(1700 + (i % 32), vector_value(0));
      end
      tick(delay);
      reset_tile(length);
      bench_log::check(core.bundles.size() > 0 && network.requests.size() > 0,
                       "bench: traffic ran out before the reset ended");
    endtask

    // the traffic left over from around a reset is not needed any more
    function void drop_traffic();
      core.bundles.delete();
      network.requests.delete();
    endfunction

    task test_reset();
      max_cycles = 9000;
      configure(2'b11);
      for (int w = 0; w < 16; w++) begin
        store_write(w, vector_value(0));
        store_write(64 + w, vector_value(0));
      end
      network_drain("reset words");
      load_vectors(0, 12, 0);
      for (int a = 0; a < 8; a++) begin
        core.push(memory_only(M_SETA, 0, a, 16 * (600 + 37 * a)));
      end
      synchronize("reset start");

      // issue link busy and stalled, with a store in the first cycle after
      for (int i = 0; i < 30; i++) begin
        core.push(arith_only(A_FMA, i % 6, (i + 1) % 6, (i + 2) % 6, i % 6));
      end
      reset_in_traffic(3, 6);
      drop_traffic();
      for (int r = 0; r < 5; r++) begin
        register_read(r);
      end
      network_drain("registers cleared by the reset");

      // address registers cleared: every one addresses word 0 plus its offset
      for (int a = 0; a < 8; a++) begin
        core.push(memory_only(M_ST, 6 + a % 6, a, 64 + 2 * a));
      end
      for (int a = 0; a < 8; a++) begin
        core.push(memory_only(M_LD, a, a, a + 1));
      end
      store_vectors(0, 8, 80);
      synchronize("address registers after the reset");
      check_words(64, 24, "accesses through cleared address registers");

      core.push(memory_only(M_SETA, 0, 0, 16 * 40));
      core.push(memory_only(M_ST, 11, 0, 0));
      configure(2'b11);
      synchronize("after the first reset");
      check_words(40, 1, "store after the reset");
      check_words(1700, 32, "writes accepted around the reset");

      // network both ways, and transfers in flight
      network.request_ready_percent  = 60;
      network.response_ready_percent = 60;
      store_write(1600, descriptor({FAR_NODE, 20'hC0000}, 16'h6000, 16, 2, 16'h0100, 16'h0100, 1'b0));
      store_write(1601, descriptor({FAR_NODE, 20'hC8000}, 16'h0000, 16, 1, 0, 0, 1'b1));
      network_drain("reset descriptors");
      core.push(memory_only(M_SETA, 0, 0, 0));
      core.push(memory_only(M_LD, 11, 0, 1600));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      core.push(memory_only(M_LD, 11, 0, 1601));
      core.push(memory_only(M_DMAQ, 11, 0, 0));
      for (int i = 0; i < 20; i++) begin
        store_read(random.below(16));
      end
      wait_start = cycle;
      while (!(network.reads_received >= 6) && waiting(300, "network traffic before the reset")) begin
        tick();
      end
      reset_in_traffic(1, 2);
      drop_traffic();
      network.request_ready_percent  = 100;
      network.response_ready_percent = 100;
      configure(2'b11);
      core.push(memory_only(M_SETA, 0, 0, 0));
      synchronize("after the network reset");
      wait_start = cycle;
      while (!(network.idle()) && waiting(2000, "late replies of the reset transfers")) begin
        tick();
      end
      check_words(0, 16, "store after the network reset");

      // barrier pending and ring traffic
      barrier.automatic_release = 1'b0;
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      run_ring_programs(row, 3, 1);
      run_ring_programs(column, 3, 1);
      wait_start = cycle;
      while (!(bus.barrier_arrive) && waiting(300, "barrier pending before the reset")) begin
        tick();
      end
      reset_in_traffic(6, 3);
      barrier.automatic_release = 1'b1;
      drop_traffic();
      rings_quiet("rings after the reset");
      configure(2'b11);
      synchronize("barrier after the reset");

      // long reset, and normal work afterwards
      reset_in_traffic(12, 1);
      drop_traffic();
      configure(2'b11);
      core.push(memory_only(M_SETA, 0, 0, 0));
      core.push(memory_only(M_SETA, 0, 1, 16 * 48));
      load_vectors(0, 8, 0);
      store_vectors(0, 8, 48);
      synchronize("work after the resets");
      check_words(48, 8, "registers after the resets");
      check_errors("reset error flags");
    endtask

    // ========================================================================
    // conflicts: bank sharing and one address from both ports
    // ========================================================================

    task test_conflict();
      int          arrivals;
      int          start_release;
      int          cycles;
      int          reply_count;
      logic [127:0] old_value;
      logic [127:0] new_value;
      max_cycles = 8000;
      configure(2'b11);
      for (int w = 0; w < 64; w++) begin
        store_write(w, vector_value(0));
      end
      for (int k = 1; k < 8; k++) begin
        store_write(64 * k, vector_value(0));
      end
      network_drain("conflict words");
      core.push(memory_only(M_SETA, 0, 0, 0));
      load_vectors(0, 8, 0);
      synchronize("conflict start");

      // the load/store unit holds bank 0 every cycle while remote reads and
      // writes go to the same bank
      barrier.automatic_release = 1'b0;
      arrivals = barrier.arrivals;
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      for (int i = 0; i < 200; i++) begin
        core.push(bundle(arith(A_NOP, 0, 0, 0, 0),
                         (i % 2 == 0) ? mem(M_LD, 1 + (i % 4), 0, 64 * (i % 8)) : mem(M_ST, 5, 0, 64 * (8 + i % 8))));
      end
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals) && waiting(300, "conflict barrier")) begin
        tick();
      end
      tick(4);
      start_release = cycle + 1;
      barrier.manual.push_back(start_release);
      reply_count = model.reply_data.size();
      for (int i = 0; i < 8; i++) begin
        store_read(64 * i);
        store_write(64 * (16 + i), vector_value(0));
      end
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals + 1) && waiting(1000, "conflict end barrier")) begin
        tick();
      end
      cycles = last_rise - 1 - start_release;
      bench_log::note($sformatf("200 bundles on one bank issue in %0d cycles beside 16 DMA accesses", cycles));
      bench_log::check((cycles > 200) && (cycles <= 200 + 16 + 4),
        $sformatf("200 bundles against 16 DMA accesses to the same bank take %0d cycles, expected 201 to 220",
                  cycles));
      bench_log::check(model.responses.size() == 0,
        $sformatf("%0d remote reads still unanswered after 200 bundles on their bank", model.responses.size()));
      barrier.manual.push_back(cycle + 1);
      tick(2);
      barrier.automatic_release = 1'b1;
      network_drain("bank conflict traffic");
      for (int i = 0; i < 8; i++) begin
        store_read(64 * (16 + i));
      end
      network_drain("writes that waited at the bank");

      // one address from both ports: either order, never a mix
      for (int trial = 0; trial < 6; trial++) begin
        int word;
        word      = 200 + trial;
        old_value = model.vector[5];
        new_value = vector_value(0);
        core.push(memory_only(M_ST, 5, 0, word));
        tick(trial);
        store_write(word, new_value);
        network_drain("store and write to one word");
        synchronize("store and write to one word");
        model.store_known[word] = 1'b0;
        reply_count = model.reply_data.size();
        store_read(word);
        network_drain("read of the contested word");
        bench_log::check((model.reply_data[reply_count] == old_value) || (model.reply_data[reply_count] == new_value),
          $sformatf("contested word holds %h, neither the store %h nor the write %h",
                    model.reply_data[reply_count], old_value, new_value));
        model.store[word]       = model.reply_data[reply_count];
        model.store_known[word] = 1'b1;
      end

      // a load racing a remote write of its word
      for (int trial = 0; trial < 6; trial++) begin
        int word;
        word      = 220 + trial;
        old_value = model.store[8 + trial];
        new_value = vector_value(0);
        core.push(memory_only(M_LD, 6, 0, 8 + trial));
        tick(trial);
        store_write(8 + trial, new_value);
        network_drain("load and write to one word");
        core.push(memory_only(M_ST, 6, 0, word));
        synchronize("load and write to one word");
        model.store_known[word] = 1'b0;
        reply_count = model.reply_data.size();
        store_read(word);
        network_drain("read of the loaded word");
        bench_log::check((model.reply_data[reply_count] == old_value) || (model.reply_data[reply_count] == new_value),
          $sformatf("load of a contested word gave %h, neither %h nor %h",
                    model.reply_data[reply_count], old_value, new_value));
        model.vector[6]       = model.reply_data[reply_count];
        model.store[word]     = model.reply_data[reply_count];
        model.store_known[word] = 1'b1;
      end

      // both slots write one register
      core.push(bundle(arith(A_MUL, 7, 1, 2, 0), mem(M_LD, 7, 0, 30)));
      core.push(bundle(arith(A_FMA, 6, 1, 2, 3), mem(M_RECVR, 6, 0, 0)));
      row.tiles[(row.dut + 3) % TILES].send(vector_value(0));
      store_vectors(6, 2, 240);
      synchronize("both slots write one register");
      check_words(240, 2, "memory slot result kept");
      check_errors("conflict error flags");
    endtask

    // ========================================================================
    // strides: load/store unit and DMA port on strided words together
    // ========================================================================

    localparam int STRIDE_PAIRS = 100;
    localparam int STRIDE_GETS  = 8;
    localparam int STRIDE_ROWS  = 48;
    localparam int STRIDE_CLASS = 3;

    task test_stride();
      real memory_rate[2];
      real beat_rate[2];
      max_cycles = 8000;
      configure(2'b11);
      for (int w = 0; w < 8; w++) begin
        store_write(2040 + w, vector_value(0));
      end
      network_drain("stride operands");

      stride_window(8, 0, memory_rate[0], beat_rate[0]);
      stride_window(64, STRIDE_GETS, memory_rate[1], beat_rate[1]);
      figure("stride_mem_per_cycle", (memory_rate[0] < memory_rate[1]) ? memory_rate[0] : memory_rate[1]);
      figure("stride_dma_beats_per_cycle", (beat_rate[0] < beat_rate[1]) ? beat_rate[0] : beat_rate[1]);
      check_errors("stride error flags");
    endtask

    // Both ports sweep words of one bank class (byte address bits 6:4 equal)
    // at the given stride in words. The DMA port writes the replies of one-
    // beat rows, and the load/store unit alternates LDP and STP, each moving
    // two strides, over other words of the class. Nothing here expects a
    // rate, because the bank of a word depends on the bank mapping.
    task stride_window(int stride, int remote_first, output real memory_rate, output real beat_rate);
      int dma_word;
      int lsu_word;
      int dma_words;
      int lsu_words;
      int arrivals;
      int replies;
      int start_release;
      int end_issue;
      int cycles;
      int beats;
      dma_word  = STRIDE_CLASS;
      lsu_word  = (stride == 8) ? STRIDE_CLASS + 8 * STRIDE_ROWS : STRIDE_CLASS + 32;
      dma_words = (stride == 8) ? STRIDE_ROWS : WORDS / stride;
      lsu_words = (stride == 8) ? 2 * STRIDE_PAIRS : WORDS / stride;

      // load/store words and descriptors
      for (int k = 0; k < lsu_words; k++) begin
        store_write((lsu_word + stride * k) % WORDS, vector_value(0));
      end
      for (int g = 0; g < STRIDE_GETS; g++) begin
        store_write(2000 + g, descriptor({FAR_NODE, 20'h40000 + 20'(remote_first + g) * 20'h400},
                                         dma_word * 16, 1, STRIDE_ROWS, stride * 16, 16, 1'b0));
      end
      network_drain("stride words");
      load_vectors(2, 6, 2040);
      core.push(memory_only(M_SETA, 0, 1, 16 * lsu_word));
      core.push(memory_only(M_SETA, 0, 2, 16 * (lsu_word + stride)));
      for (int g = 0; g < STRIDE_GETS; g++) begin
        core.push(memory_only(M_LD, 11, 0, 2000 + g));
        core.push(memory_only(M_DMAQ, 11, 0, 0));
      end

      // window: the DMA port is busy before the start barrier is released
      barrier.automatic_release = 1'b0;
      arrivals = barrier.arrivals;
      replies  = model.replies_accepted;
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      for (int j = 0; j < STRIDE_PAIRS; j++) begin
        core.push(memory_only(M_LDP, 2 + j % 6, 1, 2 * stride));
        core.push(memory_only(M_STP, 2 + (j + 4) % 6, 2, 2 * stride));
      end
      core.push(memory_only(M_BARRIER, 0, 0, 0));
      wait_start = cycle;
      while (!((barrier.arrivals > arrivals) && (model.replies_accepted >= replies + 8))
             && waiting(600, "stride start barrier")) begin
        tick();
      end
      start_release = cycle + 1;
      barrier.manual.push_back(start_release);
      wait_start = cycle;
      while (!(barrier.arrivals > arrivals + 1) && waiting(2000, "stride end barrier")) begin
        tick();
      end
      end_issue = last_rise - 1;
      barrier.automatic_release = 1'b1;
      barrier.manual.push_back(cycle + 1);
      tick(2);

      cycles = end_issue - start_release;
      beats  = 0;
      foreach (model.reply_cycle[i]) begin
        if ((model.reply_cycle[i] >= start_release) && (model.reply_cycle[i] < end_issue)) begin
          beats++;
        end
      end
      bench_log::check(model.incomplete > 0, "bench stimulus: the gets finished inside the stride window");
      memory_rate = real'(2 * STRIDE_PAIRS) / real'(cycles);
      beat_rate   = real'(beats) / real'(cycles);
      bench_log::note($sformatf("stride %0d B: %0d memory operations and %0d DMA beats in %0d cycles",
                                16 * stride, 2 * STRIDE_PAIRS, beats, cycles));

      // every word that either port wrote
      dma_drain("stride transfers");
      for (int k = 0; k < dma_words; k++) begin
        store_read((dma_word + stride * k) % WORDS);
      end
      for (int k = 0; k < lsu_words; k++) begin
        store_read((lsu_word + stride * k) % WORDS);
      end
      network_drain("stride words read back");
    endtask

    // ========================================================================
    // run the selected test
    // ========================================================================

    // A run may list several tests with commas between them, which then run
    // one after another in the same simulation.
    task run();
      string names[$];
      int    first;
      drive_idle();
      tick(8);
      first = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if ((i == test.len()) || (test[i] == ",")) begin
          names.push_back(test.substr(first, i - 1));
          first = i + 1;
        end
      end
      foreach (names[n]) begin
        run_test(names[n]);
      end
      finish_run();
    endtask

    task run_test(string name);
      case (name)
        "workload":   test_workload();
        "isa":        test_isa();
        "ring": begin
          case (phase)
            "gather": test_ring();
            "flow":   test_ring_flow();
            "reset":  test_ring_reset();
            "rate":   test_ring_rate();
            "bound":  test_ring_bound();
            default:  bench_log::fail({"unknown ring phase ", phase});
          endcase
        end
        "dma":        test_dma();
        "network":    test_network();
        "barrier":    test_barrier();
        "reset":      test_reset();
        "conflict":   test_conflict();
        "stride":     test_stride();
        default:      bench_log::fail({"unknown test ", name});
      endcase
    endtask
  endclass

endpackage
