// =============================================================================
// vpe_bank.sv : local store bank with its input registers
// =============================================================================

module vpe_bank (
  input  logic         clk,
  input  logic         core_run,

  // load/store port, priority
  input  logic         lsu_select,
  input  logic         lsu_write,
  input  logic [7:0]   lsu_row,
  input  logic [127:0] lsu_wdata,

  // DMA port
  input  logic         dma_select,
  input  logic         dma_write,
  input  logic [7:0]   dma_row,
  input  logic [127:0] dma_wdata,

  output logic [127:0] read_data
);

  // ---------------------------------------------------------------------------
  // Bank input registers
  // ---------------------------------------------------------------------------

  logic         enable_q;
  logic         write_q;
  logic [7:0]   row_q;
  logic [127:0] data_q;

  // The enables are cleared by reset so that no write reaches the macros
  // while the tile is in reset, and the store keeps its contents.
  always_ff @(posedge clk) begin
    if (!core_run) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= lsu_select | dma_select;
      write_q  <= lsu_select ? lsu_write : dma_write;
    end
  end

  always_ff @(posedge clk) begin
    row_q  <= lsu_select ? lsu_row : dma_row;
    data_q <= lsu_select ? lsu_wdata : dma_wdata;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  vpe_sram u_sram_lo (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .row        (row_q),
    .write_data (data_q[63:0]),
    .read_data  (read_data[63:0])
  );

  vpe_sram u_sram_hi (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .row        (row_q),
    .write_data (data_q[127:64]),
    .read_data  (read_data[127:64])
  );

endmodule
