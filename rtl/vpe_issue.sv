// =============================================================================
// vpe_issue.sv : link buffer, decode, scoreboard and barrier
// =============================================================================

module vpe_issue
  import vpe_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic         clk,
  input  logic         port_run,
  input  logic         core_run,

  // link from the control core
  input  logic         link_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  link_bundle,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         link_ready,

  // barrier
  output logic         barrier_arrive,
  input  logic         barrier_release,

  // resource returns
  input  logic         row_send_taken,
  input  logic         col_send_taken,
  input  logic         row_recv_arrive,
  input  logic         col_recv_arrive,
  input  logic         dma_retire,
  input  logic         dma_bubble,
  input  logic         generation_valid,

  // error pulses
  output logic         error_illegal_op,
  output logic         error_release_unexpected,

  // arithmetic slot in R
  output logic         arith_valid,
  output logic [1:0]   arith_op,
  output logic [4:0]   arith_rd,
  output logic [4:0]   arith_ra,
  output logic [4:0]   arith_rb,
  output logic [4:0]   arith_rc,
  output logic         arith_write,

  // memory slot in R
  output logic         memory_load,
  output logic         memory_store,
  output logic         memory_send_row,
  output logic         memory_send_col,
  output logic         memory_recv_row,
  output logic         memory_recv_col,
  output logic         memory_dmaq,
  output logic [4:0]   memory_v,
  output logic         memory_v_write,
  output logic [10:0]  memory_word
);

  // ===========================================================================
  // Link buffer
  // ===========================================================================

  // The zero fields of the bundle and bit 15 of imm, which no operation
  // uses, are not buffered.
  logic        issue;
  logic [52:0] link_fields;
  logic        head_valid;
  logic [52:0] head;

  assign link_fields = {link_bundle[63:51], link_bundle[46:7]};

  vpe_skid_buffer #(
    .WIDTH (53)
  ) u_link (
    .clk        (clk),
    .port_run   (port_run),
    .core_run   (core_run),
    .in_valid   (link_valid),
    .in_data    (link_fields),
    .in_ready   (link_ready),
    .pop        (issue),
    .head_valid (head_valid),
    .head_data  (head)
  );

  // ===========================================================================
  // Decode (D)
  // ===========================================================================

  logic [4:0]  decode_arith_op;
  logic [4:0]  decode_rd;
  logic [4:0]  decode_ra;
  logic [4:0]  decode_rb;
  logic [4:0]  decode_rc;
  logic [4:0]  decode_memory_op;
  logic [4:0]  decode_v;
  logic [2:0]  decode_a;
  logic [14:0] decode_imm;

  assign decode_memory_op = head[52:48];
  assign decode_v         = head[47:43];
  assign decode_a         = head[42:40];
  assign decode_imm       = head[39:25];
  assign decode_arith_op  = head[24:20];
  assign decode_rd        = head[19:15];
  assign decode_ra        = head[14:10];
  assign decode_rb        = head[9:5];
  assign decode_rc        = head[4:0];

  // arithmetic slot
  logic is_fma;
  logic is_mul;
  logic is_add;
  logic is_arith;
  logic arith_illegal;

  assign is_fma        = decode_arith_op == ARITH_FMA;
  assign is_mul        = decode_arith_op == ARITH_MUL;
  assign is_add        = decode_arith_op == ARITH_ADD;
  assign is_arith      = is_fma | is_mul | is_add;
  assign arith_illegal = ~is_arith & (decode_arith_op != ARITH_NOP);

  // memory slot
  logic is_memory_nop;
  logic is_ld;
  logic is_ldp;
  logic is_st;
  logic is_stp;
  logic is_seta;
  logic is_send_row;
  logic is_send_col;
  logic is_recv_row;
  logic is_recv_col;
  logic is_dmaq;
  logic is_dmawait;
  logic is_barrier;
  logic memory_illegal;

  assign is_memory_nop  = decode_memory_op == MEM_NOP;
  assign is_ld          = decode_memory_op == MEM_LD;
  assign is_ldp         = decode_memory_op == MEM_LDP;
  assign is_st          = decode_memory_op == MEM_ST;
  assign is_stp         = decode_memory_op == MEM_STP;
  assign is_seta        = decode_memory_op == MEM_SETA;
  assign is_send_row    = decode_memory_op == MEM_SENDR;
  assign is_send_col    = decode_memory_op == MEM_SENDC;
  assign is_recv_row    = decode_memory_op == MEM_RECVR;
  assign is_recv_col    = decode_memory_op == MEM_RECVC;
  assign is_dmaq        = decode_memory_op == MEM_DMAQ;
  assign is_dmawait     = decode_memory_op == MEM_DMAWAIT;
  assign is_barrier     = decode_memory_op == MEM_BARRIER;
  assign memory_illegal = ~(is_memory_nop | is_ld | is_ldp | is_st | is_stp | is_seta
                          | is_send_row | is_send_col | is_recv_row | is_recv_col
                          | is_dmaq | is_dmawait | is_barrier);

  // register use
  logic reads_a;
  logic reads_b;
  logic reads_c;
  logic reads_v;
  logic writes_v;
  logic v_present;
  logic rd_present;
  logic decode_v_write;
  logic decode_arith_write;

  assign reads_a = is_arith;
  assign reads_b = is_fma | is_mul;
  assign reads_c = is_fma | is_add;
  assign reads_v = is_st | is_stp | is_send_row | is_send_col | is_dmaq;

  assign writes_v   = is_ld | is_ldp | is_recv_row | is_recv_col;
  assign v_present  = decode_v < 5'(ENTRIES);
  assign rd_present = decode_rd < 5'(ENTRIES);

  // When both slots write one register, the memory result is kept.
  assign decode_v_write     = writes_v & v_present;
  assign decode_arith_write = is_arith & rd_present & ~(decode_v_write & (decode_v == decode_rd));

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  logic busy_a;
  logic busy_b;
  logic busy_c;
  logic busy_v;
  logic r_v_write;

  assign r_v_write = (memory_load | memory_recv_row | memory_recv_col) & memory_v_write;

  vpe_scoreboard #(
    .ENTRIES (ENTRIES)
  ) u_scoreboard (
    .clk          (clk),
    .core_run     (core_run),
    .read_a       (decode_ra),
    .read_b       (decode_rb),
    .read_c       (decode_rc),
    .read_v       (decode_v),
    .busy_a       (busy_a),
    .busy_b       (busy_b),
    .busy_c       (busy_c),
    .busy_v       (busy_v),
    .arith_write  (arith_write),
    .arith_rd     (arith_rd),
    .memory_write (r_v_write),
    .memory_rd    (memory_v)
  );

  // ===========================================================================
  // Resource counters
  // ===========================================================================

  // The counters take the bundle in R one cycle after its issue, and the D
  // checks add it back, so the issue enable drives none of them.

  // send buffer credits
  logic [2:0] row_send_credits;
  logic [2:0] col_send_credits;
  logic       row_send_full;
  logic       col_send_full;

  always_ff @(posedge clk) begin
    if (~core_run) begin
      row_send_credits <= 3'd4;
      col_send_credits <= 3'd4;
    end else begin
      row_send_credits <= row_send_credits + 3'(row_send_taken) - 3'(memory_send_row);
      col_send_credits <= col_send_credits + 3'(col_send_taken) - 3'(memory_send_col);
    end
  end

  // A credit returned this cycle counts at once, so four entries cover the
  // four cycles from issue to injection and sends keep one a cycle.
  assign row_send_full = (row_send_credits + 3'(row_send_taken)) <= 3'(memory_send_row);
  assign col_send_full = (col_send_credits + 3'(col_send_taken)) <= 3'(memory_send_col);

  // unclaimed receive words
  logic [2:0] row_recv_words;
  logic [2:0] col_recv_words;
  logic       row_recv_empty;
  logic       col_recv_empty;

  always_ff @(posedge clk) begin
    if (~core_run) begin
      row_recv_words <= 3'd0;
      col_recv_words <= 3'd0;
    end else begin
      row_recv_words <= row_recv_words + 3'(row_recv_arrive) - 3'(memory_recv_row);
      col_recv_words <= col_recv_words + 3'(col_recv_arrive) - 3'(memory_recv_col);
    end
  end

  assign row_recv_empty = row_recv_words <= 3'(memory_recv_row);
  assign col_recv_empty = col_recv_words <= 3'(memory_recv_col);

  // incomplete transfers
  logic [3:0] dma_pending;
  logic [3:0] dma_incomplete;

  always_ff @(posedge clk) begin
    if (~core_run) begin
      dma_pending <= 4'd0;
    end else begin
      dma_pending <= dma_pending + 4'(memory_dmaq) - 4'(dma_retire);
    end
  end

  assign dma_incomplete = dma_pending + 4'(memory_dmaq);

  // ===========================================================================
  // Issue enable
  // ===========================================================================

  logic hazard;
  logic resource_wait;
  logic issue_ok;
  logic issue_free;
  logic issue_on_release;

  assign hazard = (reads_a & busy_a)
                | (reads_b & busy_b)
                | (reads_c & busy_c)
                | (reads_v & busy_v);

  assign resource_wait = (is_send_row & row_send_full)
                       | (is_send_col & col_send_full)
                       | (is_recv_row & row_recv_empty)
                       | (is_recv_col & col_recv_empty)
                       | (is_dmaq & (dma_incomplete[3] | ~generation_valid))
                       | (is_dmawait & (dma_incomplete > {1'b0, decode_imm[2:0]}));

  assign issue_ok         = core_run & head_valid & ~hazard & ~resource_wait & ~dma_bubble;
  assign issue_free       = issue_ok & ~barrier_arrive;
  assign issue_on_release = issue_ok & ~is_barrier;

  // The release arrives late in the cycle, so it meets the precomputed
  // conditions in one gate. A BARRIER never issues on a release, which
  // keeps the low cycle of barrier_arrive between two arrivals.
  assign issue = issue_free | (issue_on_release & barrier_release);

  // ===========================================================================
  // Barrier and errors
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (~core_run) begin
      barrier_arrive <= 1'b0;
    end else begin
      barrier_arrive <= (barrier_arrive & ~barrier_release) | (issue_free & is_barrier);
    end
  end

  always_ff @(posedge clk) begin
    if (~core_run) begin
      error_illegal_op         <= 1'b0;
      error_release_unexpected <= 1'b0;
    end else begin
      error_illegal_op         <= issue & (arith_illegal | memory_illegal);
      error_release_unexpected <= barrier_release & ~barrier_arrive;
    end
  end

  // ===========================================================================
  // D to R registers
  // ===========================================================================

  // slot valid bits, the only R registers that see the issue enable
  logic r_seta;
  logic r_post_increment;

  always_ff @(posedge clk) begin
    if (~core_run) begin
      arith_valid      <= 1'b0;
      memory_load      <= 1'b0;
      memory_store     <= 1'b0;
      memory_send_row  <= 1'b0;
      memory_send_col  <= 1'b0;
      memory_recv_row  <= 1'b0;
      memory_recv_col  <= 1'b0;
      memory_dmaq      <= 1'b0;
      r_seta           <= 1'b0;
      r_post_increment <= 1'b0;
    end else begin
      arith_valid      <= issue & is_arith;
      memory_load      <= issue & (is_ld | is_ldp);
      memory_store     <= issue & (is_st | is_stp);
      memory_send_row  <= issue & is_send_row;
      memory_send_col  <= issue & is_send_col;
      memory_recv_row  <= issue & is_recv_row;
      memory_recv_col  <= issue & is_recv_col;
      memory_dmaq      <= issue & is_dmaq;
      r_seta           <= issue & is_seta;
      r_post_increment <= issue & (is_ldp | is_stp);
    end
  end

  // data fields, loaded every cycle
  logic        r_arith_write;
  logic [2:0]  r_a;
  logic [14:0] r_imm;
  logic        r_offset;

  always_ff @(posedge clk) begin
    arith_op       <= decode_arith_op[1:0];
    arith_rd       <= decode_rd;
    arith_ra       <= decode_ra;
    arith_rb       <= decode_rb;
    arith_rc       <= decode_rc;
    r_arith_write  <= decode_arith_write;
    memory_v       <= decode_v;
    memory_v_write <= decode_v_write;
    r_a            <= decode_a;
    r_imm          <= decode_imm;
    r_offset       <= is_ld | is_st;
  end

  assign arith_write = arith_valid & r_arith_write;

  // ===========================================================================
  // Address registers (R)
  // ===========================================================================

  // Only byte address bits 14:4 are held, since bits 3:0 are always zero.
  logic [10:0] address [8];
  logic [10:0] address_base;
  logic [10:0] address_sum;

  assign address_base = address[r_a];
  assign address_sum  = address_base + r_imm[10:0];
  assign memory_word  = r_offset ? address_sum : address_base;

  for (genvar i = 0; i < 8; i++) begin : g_address
    always_ff @(posedge clk) begin
      if (~core_run) begin
        address[i] <= 11'd0;
      end else if (r_a == 3'(i)) begin
        if (r_post_increment) begin
          address[i] <= address_sum;
        end else if (r_seta) begin
          address[i] <= r_imm[14:4];
        end
      end
    end
  end

endmodule
