// =============================================================================
// vpe_mem_pipe.sv : memory slot stages A, M, X and W
// =============================================================================

module vpe_mem_pipe (
  input  logic         clk,
  input  logic         core_run,

  // memory slot in R
  input  logic         load,
  input  logic         store,
  input  logic         send_row,
  input  logic         send_col,
  input  logic         recv_row,
  input  logic         recv_col,
  input  logic         dmaq,
  input  logic [4:0]   v,
  input  logic         v_write,
  input  logic [10:0]  word,
  input  logic [127:0] v_data,

  // load/store port, A and X
  output logic         lsu_valid,
  output logic         lsu_write,
  output logic [10:0]  lsu_word,
  output logic [127:0] lsu_wdata,
  input  logic [127:0] lsu_rdata,

  // send buffers and DMA queue, stage 2
  output logic         row_send_valid,
  output logic         col_send_valid,
  output logic [127:0] send_data,
  output logic         dmaq_valid,
  output logic [127:0] dmaq_descriptor,

  // receive FIFOs, X
  output logic         row_recv_pop,
  output logic         col_recv_pop,
  input  logic [127:0] row_recv_data,
  input  logic [127:0] col_recv_data,

  // result register, W
  output logic         result_write,
  output logic [4:0]   result_index,
  output logic [127:0] result_data
);

  // ===========================================================================
  // Stage 2 (A)
  // ===========================================================================

  logic         a_load;
  logic         a_store;
  logic         a_recv_row;
  logic         a_recv_col;
  logic [4:0]   a_v;
  logic         a_v_write;
  logic [127:0] a_data;

  always_ff @(posedge clk) begin
    if (~core_run) begin
      a_load         <= 1'b0;
      a_store        <= 1'b0;
      row_send_valid <= 1'b0;
      col_send_valid <= 1'b0;
      dmaq_valid     <= 1'b0;
      a_recv_row     <= 1'b0;
      a_recv_col     <= 1'b0;
    end else begin
      a_load         <= load;
      a_store        <= store;
      row_send_valid <= send_row;
      col_send_valid <= send_col;
      dmaq_valid     <= dmaq;
      a_recv_row     <= recv_row;
      a_recv_col     <= recv_col;
    end
  end

  always_ff @(posedge clk) begin
    lsu_word  <= word;
    a_v       <= v;
    a_v_write <= v_write;
  end

  // store data, send word or descriptor, all read from port v in R
  always_ff @(posedge clk) begin
    if (store | send_row | send_col | dmaq) begin
      a_data <= v_data;
    end
  end

  assign lsu_valid       = a_load | a_store;
  assign lsu_write       = a_store;
  assign lsu_wdata       = a_data;
  assign send_data       = a_data;
  assign dmaq_descriptor = a_data;

  // ===========================================================================
  // Stage 3 (M)
  // ===========================================================================

  logic       m_load;
  logic       m_recv_row;
  logic       m_recv_col;
  logic [4:0] m_v;
  logic       m_v_write;

  always_ff @(posedge clk) begin
    if (~core_run) begin
      m_load     <= 1'b0;
      m_recv_row <= 1'b0;
      m_recv_col <= 1'b0;
    end else begin
      m_load     <= a_load;
      m_recv_row <= a_recv_row;
      m_recv_col <= a_recv_col;
    end
  end

  always_ff @(posedge clk) begin
    m_v       <= a_v;
    m_v_write <= a_v_write;
  end

  // ===========================================================================
  // Stage 4 (X)
  // ===========================================================================

  logic       x_load;
  logic [4:0] x_v;
  logic       x_v_write;

  always_ff @(posedge clk) begin
    if (~core_run) begin
      x_load       <= 1'b0;
      row_recv_pop <= 1'b0;
      col_recv_pop <= 1'b0;
    end else begin
      x_load       <= m_load;
      row_recv_pop <= m_recv_row;
      col_recv_pop <= m_recv_col;
    end
  end

  always_ff @(posedge clk) begin
    x_v       <= m_v;
    x_v_write <= m_v_write;
  end

  // The crossbar output arrives late in X, so it passes one select level
  // only. The receive heads are chosen ahead of it.
  logic [127:0] recv_data;

  assign recv_data = row_recv_pop ? row_recv_data : col_recv_data;

  always_ff @(posedge clk) begin
    if (x_load | row_recv_pop | col_recv_pop) begin
      result_data <= x_load ? lsu_rdata : recv_data;
    end
  end

  // ===========================================================================
  // Stage 5 (W)
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (~core_run) begin
      result_write <= 1'b0;
    end else begin
      result_write <= (x_load | row_recv_pop | col_recv_pop) & x_v_write;
    end
  end

  always_ff @(posedge clk) begin
    result_index <= x_v;
  end

endmodule
