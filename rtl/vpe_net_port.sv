// =============================================================================
// vpe_net_port.sv : network input and output registers by class
// =============================================================================

module vpe_net_port (
  input  logic         clk,
  input  logic         core_run,
  input  logic         port_run,

  // router to tile
  input  logic         net_in_valid,
  input  logic [2:0]   net_in_kind,
  // The node bits are not checked and bits 3:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  net_in_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] net_in_data,
  output logic         net_in_ready,
  output logic         net_in_rsp_ready,

  // tile to router
  output logic         net_out_valid,
  output logic [2:0]   net_out_kind,
  output logic [31:0]  net_out_addr,
  output logic [127:0] net_out_data,
  input  logic         net_out_ready,
  input  logic         net_out_rsp_ready,

  // incoming REPLY and FENCE_ACK
  output logic         response_valid,
  output logic         response_ack,
  output logic [19:1]  response_tag,
  output logic [127:0] response_data,
  input  logic         response_match,
  input  logic         reply_win,

  // incoming requests for the DMA port
  output logic         request_valid,
  output logic         request_bank,
  output logic         request_write,
  output logic [10:0]  request_word,
  output logic [127:0] request_wdata,
  output logic         request_ack,
  output logic [31:0]  request_reply_addr,
  output logic [11:0]  request_value,
  input  logic         request_win,

  // outgoing responses
  input  logic         response_reserve,
  input  logic         response_push,
  input  logic [162:0] response_flit,

  // outgoing requests
  input  logic         request_reserve,
  output logic         request_space,
  input  logic         request_push,
  input  logic [162:0] request_flit,

  // registers
  output logic         config_write,
  output logic [3:0]   config_index,
  output logic [11:0]  config_data,
  input  logic [11:0]  read_value,

  output logic         error_reply_unmatched,
  output logic         error_bad_address,
  output logic         error_bad_kind
);

  // ---------------------------------------------------------------------------
  // Input registers by class
  // ---------------------------------------------------------------------------

  logic in_response;

  assign in_response = (net_in_kind == vpe_pkg::KIND_REPLY) | (net_in_kind == vpe_pkg::KIND_FENCE_ACK);

  logic         request_head_valid;
  logic [146:0] request_head;
  logic         request_pop;
  logic         response_pop;

  vpe_net_input #(
    .WIDTH (147)
  ) u_request_input (
    .clk        (clk),
    .core_run   (core_run),
    .port_run   (port_run),
    .in_valid   (net_in_valid & ~in_response),
    .in_data    ({net_in_kind, net_in_addr[19:4], net_in_data}),
    .in_ready   (net_in_ready),
    .head_valid (request_head_valid),
    .head_data  (request_head),
    .pop        (request_pop)
  );

  vpe_net_input #(
    .WIDTH (148)
  ) u_response_input (
    .clk        (clk),
    .core_run   (core_run),
    .port_run   (port_run),
    .in_valid   (net_in_valid & in_response),
    .in_data    ({net_in_kind == vpe_pkg::KIND_FENCE_ACK, net_in_addr[19:1], net_in_data}),
    .in_ready   (net_in_rsp_ready),
    .head_valid (response_valid),
    .head_data  ({response_ack, response_tag, response_data}),
    .pop        (response_pop)
  );

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  // A FENCE_ACK and an unmatched REPLY leave at once, a matched REPLY when it
  // wins its bank write.
  assign response_pop          = response_valid & (response_ack | ~response_match | reply_win);
  assign error_reply_unmatched = response_valid & ~response_match;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  logic [2:0]   head_kind;
  logic [15:0]  head_word;
  logic [127:0] head_data;

  assign {head_kind, head_word, head_data} = request_head;

  logic response_space;
  logic is_write;
  logic is_read;
  logic is_fence;
  logic is_config;
  logic is_bad_kind;
  logic in_store;
  logic in_registers;

  assign is_write     = head_kind == vpe_pkg::KIND_WRITE;
  assign is_read      = head_kind == vpe_pkg::KIND_READ;
  assign is_fence     = head_kind == vpe_pkg::KIND_FENCE;
  assign is_config    = head_kind == vpe_pkg::KIND_CONFIG;
  assign is_bad_kind  = head_kind[2] & head_kind[1];
  assign in_store     = head_word[15:11] == 5'd0;
  assign in_registers = head_word[15:4] == 12'h080;

  // READ and FENCE hold a response entry from the DMA port win to the output.
  assign request_valid      = request_head_valid & ((is_write & in_store) | ((is_read | is_fence) & response_space));
  assign request_bank       = in_store & ~is_fence;
  assign request_write      = is_write;
  assign request_word       = head_word[10:0];
  assign request_wdata      = head_data;
  assign request_ack        = is_fence;
  assign request_reply_addr = head_data[31:0];
  assign request_value      = (is_read & in_registers) ? read_value : 12'd0;

  // CONFIG, a dropped WRITE and a bad kind never use the DMA port.
  logic drop;

  assign drop        = is_config | is_bad_kind | (is_write & ~in_store);
  assign request_pop = request_head_valid & (drop | request_win);

  assign config_write = request_head_valid & is_config;
  assign config_index = head_word[3:0];
  assign config_data  = head_data[11:0];

  // A WRITE to the register offsets is dropped as a bad address as well,
  // because registers are written only by CONFIG.
  assign error_bad_address = request_pop & ~in_store & (is_write | (is_read & ~in_registers));
  assign error_bad_kind    = request_pop & is_bad_kind;

  // ---------------------------------------------------------------------------
  // Output queues
  // ---------------------------------------------------------------------------

  logic         out_response;
  logic         taken;
  logic         response_view_valid;
  logic [162:0] response_view;
  logic         request_view_valid;
  logic [162:0] request_view;

  assign taken = net_out_valid & (out_response ? net_out_rsp_ready : net_out_ready);

  vpe_net_queue #(
    .WIDTH (163)
  ) u_response_queue (
    .clk        (clk),
    .core_run   (core_run),
    .reserve    (response_reserve),
    .space      (response_space),
    .push       (response_push),
    .push_data  (response_flit),
    .pop        (taken & out_response),
    .view_valid (response_view_valid),
    .view_data  (response_view)
  );

  vpe_net_queue #(
    .WIDTH (163)
  ) u_request_queue (
    .clk        (clk),
    .core_run   (core_run),
    .reserve    (request_reserve),
    .space      (request_space),
    .push       (request_push),
    .push_data  (request_flit),
    .pop        (taken & ~out_response),
    .view_valid (request_view_valid),
    .view_data  (request_view)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // Responses go first. A response that was not taken gives way to a waiting
  // request for one cycle, and a request that was not taken gives way to any
  // response, so neither class can block the other.
  logic choose_response;
  logic switch_class;

  assign switch_class    = net_out_valid & ~taken & out_response & request_view_valid;
  assign choose_response = response_view_valid & ~switch_class;

  // The kind holds while the output is idle, so it never shows the unknown
  // contents of an empty queue.
  always_ff @(posedge clk) begin
    if (!core_run) begin
      net_out_valid <= 1'b0;
      out_response  <= 1'b0;
      net_out_kind  <= 3'd0;
    end else begin
      net_out_valid <= response_view_valid | request_view_valid;
      out_response  <= choose_response;
      if (response_view_valid | request_view_valid) begin
        net_out_kind <= choose_response ? response_view[162:160] : request_view[162:160];
      end
    end
  end

  always_ff @(posedge clk) begin
    {net_out_addr, net_out_data} <= choose_response ? response_view[159:0] : request_view[159:0];
  end

endmodule
