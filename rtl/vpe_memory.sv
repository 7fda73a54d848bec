// =============================================================================
// vpe_memory.sv : local store, DMA engine, network port and registers
// =============================================================================

module vpe_memory (
  input  logic         clk,
  input  logic         core_run,
  input  logic         port_run,
  // No clock gate is instantiated on the memory side.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // load/store port
  input  logic         lsu_valid,
  input  logic         lsu_write,
  input  logic [10:0]  lsu_word,
  input  logic [127:0] lsu_wdata,
  output logic [127:0] lsu_rdata,

  // DMA queue
  input  logic         dmaq_valid,
  input  logic [127:0] dmaq_descriptor,
  output logic         dma_retire,
  output logic         dma_bubble,
  output logic         generation_valid,

  output logic [1:0]   ring_enable,

  // error events
  input  logic         error_illegal_op,
  input  logic         error_release_unexpected,

  // network port
  input  logic         net_in_valid,
  input  logic [2:0]   net_in_kind,
  input  logic [31:0]  net_in_addr,
  input  logic [127:0] net_in_data,
  output logic         net_in_ready,
  output logic         net_in_rsp_ready,
  output logic         net_out_valid,
  output logic [2:0]   net_out_kind,
  output logic [31:0]  net_out_addr,
  output logic [127:0] net_out_data,
  input  logic         net_out_ready,
  input  logic         net_out_rsp_ready
);

  // ---------------------------------------------------------------------------
  // Local store
  // ---------------------------------------------------------------------------

  logic         dma_valid;
  logic         dma_write;
  logic [10:0]  dma_word;
  logic [127:0] dma_wdata;
  logic         dma_grant;
  logic [127:0] dma_rdata;

  vpe_local_store u_store (
    .clk       (clk),
    .core_run  (core_run),
    .lsu_valid (lsu_valid),
    .lsu_write (lsu_write),
    .lsu_word  (lsu_word),
    .lsu_wdata (lsu_wdata),
    .lsu_rdata (lsu_rdata),
    .dma_valid (dma_valid),
    .dma_write (dma_write),
    .dma_word  (dma_word),
    .dma_wdata (dma_wdata),
    .dma_grant (dma_grant),
    .dma_rdata (dma_rdata)
  );

  // ---------------------------------------------------------------------------
  // Network port
  // ---------------------------------------------------------------------------

  logic         response_valid;
  logic         response_ack;
  logic [19:1]  response_tag;
  logic [127:0] response_data;
  logic         response_match;
  logic         reply_win;

  logic         request_valid;
  logic         request_bank;
  logic         request_write;
  logic [10:0]  request_word;
  logic [127:0] request_wdata;
  logic         request_ack;
  logic [31:0]  request_reply_addr;
  logic [11:0]  request_value;
  logic         request_win;

  logic         response_reserve;
  logic         response_push;
  logic [162:0] response_flit;
  logic         request_reserve;
  logic         request_space;
  logic         request_push;
  logic [162:0] request_flit;

  logic         config_write;
  logic [3:0]   config_index;
  logic [11:0]  config_data;
  logic [11:0]  read_value;

  logic         error_reply_unmatched;
  logic         error_bad_address;
  logic         error_bad_kind;

  vpe_net_port u_net (
    .clk                   (clk),
    .core_run              (core_run),
    .port_run              (port_run),
    .net_in_valid          (net_in_valid),
    .net_in_kind           (net_in_kind),
    .net_in_addr           (net_in_addr),
    .net_in_data           (net_in_data),
    .net_in_ready          (net_in_ready),
    .net_in_rsp_ready      (net_in_rsp_ready),
    .net_out_valid         (net_out_valid),
    .net_out_kind          (net_out_kind),
    .net_out_addr          (net_out_addr),
    .net_out_data          (net_out_data),
    .net_out_ready         (net_out_ready),
    .net_out_rsp_ready     (net_out_rsp_ready),
    .response_valid        (response_valid),
    .response_ack          (response_ack),
    .response_tag          (response_tag),
    .response_data         (response_data),
    .response_match        (response_match),
    .reply_win             (reply_win),
    .request_valid         (request_valid),
    .request_bank          (request_bank),
    .request_write         (request_write),
    .request_word          (request_word),
    .request_wdata         (request_wdata),
    .request_ack           (request_ack),
    .request_reply_addr    (request_reply_addr),
    .request_value         (request_value),
    .request_win           (request_win),
    .response_reserve      (response_reserve),
    .response_push         (response_push),
    .response_flit         (response_flit),
    .request_reserve       (request_reserve),
    .request_space         (request_space),
    .request_push          (request_push),
    .request_flit          (request_flit),
    .config_write          (config_write),
    .config_index          (config_index),
    .config_data           (config_data),
    .read_value            (read_value),
    .error_reply_unmatched (error_reply_unmatched),
    .error_bad_address     (error_bad_address),
    .error_bad_kind        (error_bad_kind)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [11:0] node;
  logic [3:0]  generation;
  logic [3:0]  incomplete;

  vpe_config u_config (
    .clk                      (clk),
    .core_run                 (core_run),
    .write                    (config_write),
    .write_index              (config_index),
    .write_data               (config_data),
    .read_index               (request_word[3:0]),
    .read_value               (read_value),
    .error_release_unexpected (error_release_unexpected),
    .error_reply_unmatched    (error_reply_unmatched),
    .error_bad_address        (error_bad_address),
    .error_bad_kind           (error_bad_kind),
    .error_illegal_op         (error_illegal_op),
    .incomplete               (incomplete),
    .node                     (node),
    .ring_enable              (ring_enable),
    .generation               (generation),
    .generation_valid         (generation_valid)
  );

  // ---------------------------------------------------------------------------
  // DMA port of the banks
  // ---------------------------------------------------------------------------

  logic         put_valid;
  logic [10:0]  put_word;
  logic [31:0]  put_addr;
  logic         put_win;
  logic         flit_push;
  logic [162:0] flit;
  logic         put_in_flight;

  vpe_dma_port u_dma_port (
    .clk                (clk),
    .core_run           (core_run),
    .reply_valid        (response_valid & ~response_ack & response_match),
    .reply_word         (response_tag[14:4]),
    .reply_data         (response_data),
    .reply_win          (reply_win),
    .request_valid      (request_valid),
    .request_bank       (request_bank),
    .request_write      (request_write),
    .request_word       (request_word),
    .request_wdata      (request_wdata),
    .request_ack        (request_ack),
    .request_reply_addr (request_reply_addr),
    .request_value      (request_value),
    .request_win        (request_win),
    .put_valid          (put_valid),
    .put_word           (put_word),
    .put_addr           (put_addr),
    .put_win            (put_win),
    .flit_push          (flit_push),
    .flit               (flit),
    .dma_valid          (dma_valid),
    .dma_write          (dma_write),
    .dma_word           (dma_word),
    .dma_wdata          (dma_wdata),
    .dma_grant          (dma_grant),
    .dma_rdata          (dma_rdata),
    .response_reserve   (response_reserve),
    .response_push      (response_push),
    .response_flit      (response_flit),
    .request_reserve    (request_reserve),
    .request_push       (request_push),
    .request_flit       (request_flit),
    .put_in_flight      (put_in_flight),
    .dma_bubble         (dma_bubble)
  );

  // ---------------------------------------------------------------------------
  // DMA engine
  // ---------------------------------------------------------------------------

  vpe_dma u_dma (
    .clk                 (clk),
    .core_run            (core_run),
    .dmaq_valid          (dmaq_valid),
    .dmaq_descriptor     (dmaq_descriptor),
    .node                (node),
    .generation          (generation),
    .generation_valid    (generation_valid),
    .response_valid      (response_valid),
    .response_ack        (response_ack),
    .response_generation (response_tag[19:16]),
    .response_epoch      (response_tag[15]),
    .response_slot       (response_tag[3:1]),
    .response_match      (response_match),
    .reply_win           (reply_win),
    .put_valid           (put_valid),
    .put_word            (put_word),
    .put_addr            (put_addr),
    .put_win             (put_win),
    .flit_push           (flit_push),
    .flit                (flit),
    .request_space       (request_space),
    .put_in_flight       (put_in_flight),
    .dma_retire          (dma_retire),
    .incomplete          (incomplete)
  );

endmodule
