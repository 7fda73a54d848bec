// =============================================================================
// vpe_dma_port.sv : DMA port arbitration and read pipeline of the banks
// =============================================================================

module vpe_dma_port (
  input  logic         clk,
  input  logic         core_run,

  // incoming REPLY writes
  input  logic         reply_valid,
  input  logic [10:0]  reply_word,
  input  logic [127:0] reply_data,
  output logic         reply_win,

  // incoming WRITE, READ and FENCE
  input  logic         request_valid,
  input  logic         request_bank,
  input  logic         request_write,
  input  logic [10:0]  request_word,
  input  logic [127:0] request_wdata,
  input  logic         request_ack,
  input  logic [31:0]  request_reply_addr,
  input  logic [11:0]  request_value,
  output logic         request_win,

  // put reads
  input  logic         put_valid,
  input  logic [10:0]  put_word,
  input  logic [31:0]  put_addr,
  output logic         put_win,

  // READ and FENCE flits of the DMA engine
  input  logic         flit_push,
  input  logic [162:0] flit,

  // bank access
  output logic         dma_valid,
  output logic         dma_write,
  output logic [10:0]  dma_word,
  output logic [127:0] dma_wdata,
  input  logic         dma_grant,
  input  logic [127:0] dma_rdata,

  // output queues
  output logic         response_reserve,
  output logic         response_push,
  output logic [162:0] response_flit,
  output logic         request_reserve,
  output logic         request_push,
  output logic [162:0] request_flit,

  output logic         put_in_flight,
  output logic         dma_bubble
);

  // ---------------------------------------------------------------------------
  // Arbitration, A
  // ---------------------------------------------------------------------------

  // Every candidate comes from a register, so the only late input is the
  // grant, which carries the load/store bank compare.
  logic turn_request;
  logic select_reply;
  logic select_request;
  logic select_put;
  logic selected;
  logic win;

  assign select_reply   = reply_valid;
  assign select_request = ~reply_valid & request_valid & (turn_request | ~put_valid);
  assign select_put     = ~reply_valid & put_valid & (~turn_request | ~request_valid);
  assign selected       = select_reply | select_request | select_put;

  assign dma_valid = select_reply | select_put | (select_request & request_bank);
  assign dma_write = select_reply | (select_request & request_write);
  assign dma_wdata = select_reply ? reply_data : request_wdata;

  always_comb begin
    if (select_reply) begin
      dma_word = reply_word;
    end else if (select_request) begin
      dma_word = request_word;
    end else begin
      dma_word = put_word;
    end
  end

  assign win         = selected & (dma_grant | ~dma_valid);
  assign reply_win   = select_reply & win;
  assign request_win = select_request & win;
  assign put_win     = select_put & win;

  always_ff @(posedge clk) begin
    if (!core_run) begin
      turn_request <= 1'b1;
    end else if (request_win) begin
      turn_request <= 1'b0;
    end else if (put_win) begin
      turn_request <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bubble request
  // ---------------------------------------------------------------------------

  logic [2:0] losses;
  logic       lost;

  assign lost = dma_valid & ~dma_grant;

  // The count stops at four, so one run of losses asks for one bubble.
  always_ff @(posedge clk) begin
    if (!core_run) begin
      losses     <= 3'd0;
      dma_bubble <= 1'b0;
    end else begin
      if (!lost) begin
        losses <= 3'd0;
      end else if (losses != 3'd4) begin
        losses <= losses + 3'd1;
      end
      dma_bubble <= lost & (losses == 3'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Output reservations
  // ---------------------------------------------------------------------------

  // READ and FENCE win only with a response entry free, a put read only with a
  // request entry free, so nothing behind the banks ever waits.
  logic produce;

  assign response_reserve = request_win & ~request_write;
  assign request_reserve  = put_win | flit_push;
  assign produce          = put_win | response_reserve;

  // ---------------------------------------------------------------------------
  // M and X
  // ---------------------------------------------------------------------------

  logic        m_valid;
  logic        m_response;
  logic        m_bank;
  logic [2:0]  m_kind;
  logic [31:0] m_addr;
  logic [11:0] m_value;
  logic        x_valid;
  logic        x_response;
  logic        x_bank;
  logic [2:0]  x_kind;
  logic [31:0] x_addr;
  logic [11:0] x_value;

  always_ff @(posedge clk) begin
    if (!core_run) begin
      m_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      m_valid <= produce;
      x_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_response <= ~put_win;
    m_bank     <= put_win | request_bank;
    m_addr     <= put_win ? put_addr : request_reply_addr;
    m_value    <= request_value;
    x_response <= m_response;
    x_bank     <= m_bank;
    x_kind     <= m_kind;
    x_addr     <= m_addr;
    x_value    <= m_value;
  end

  always_ff @(posedge clk) begin
    if (put_win) begin
      m_kind <= vpe_pkg::KIND_WRITE;
    end else if (request_ack) begin
      m_kind <= vpe_pkg::KIND_FENCE_ACK;
    end else begin
      m_kind <= vpe_pkg::KIND_REPLY;
    end
  end

  logic [162:0] x_flit;

  assign x_flit = {x_kind, x_addr, x_bank ? dma_rdata : {116'd0, x_value}};

  assign response_push = x_valid & x_response;
  assign response_flit = x_flit;
  assign request_push  = (x_valid & ~x_response) | flit_push;
  assign request_flit  = flit_push ? flit : x_flit;

  assign put_in_flight = (m_valid & ~m_response) | (x_valid & ~x_response);

endmodule
