// =============================================================================
// vpe_local_store.sv : eight banks, bank select and two-port crossbar
// =============================================================================

module vpe_local_store (
  input  logic         clk,
  input  logic         core_run,

  // load/store port
  input  logic         lsu_valid,
  input  logic         lsu_write,
  input  logic [10:0]  lsu_word,
  input  logic [127:0] lsu_wdata,
  output logic [127:0] lsu_rdata,

  // DMA port
  input  logic         dma_valid,
  input  logic         dma_write,
  input  logic [10:0]  dma_word,
  input  logic [127:0] dma_wdata,
  output logic         dma_grant,
  output logic [127:0] dma_rdata
);

  // ---------------------------------------------------------------------------
  // Bank select, A
  // ---------------------------------------------------------------------------

  logic [2:0] lsu_bank;
  logic [7:0] lsu_row;
  logic [2:0] dma_bank;
  logic [7:0] dma_row;

  vpe_bank_select u_lsu_select (
    .word (lsu_word),
    .bank (lsu_bank),
    .row  (lsu_row)
  );

  vpe_bank_select u_dma_select (
    .word (dma_word),
    .bank (dma_bank),
    .row  (dma_row)
  );

  logic [7:0] lsu_decode;
  logic [7:0] dma_decode;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lsu_decode[i] = lsu_valid & (lsu_bank == 3'(i));
      dma_decode[i] = dma_valid & (dma_bank == 3'(i));
    end
  end

  // The load/store port has priority, so the DMA port loses only on its own bank.
  assign dma_grant = dma_valid & ~(lsu_valid & (lsu_bank == dma_bank));

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [7:0][127:0] bank_read;

  vpe_bank u_bank0 (
    .clk        (clk),
    .core_run   (core_run),
    .lsu_select (lsu_decode[0]),
    .lsu_write  (lsu_write),
    .lsu_row    (lsu_row),
    .lsu_wdata  (lsu_wdata),
    .dma_select (dma_decode[0]),
    .dma_write  (dma_write),
    .dma_row    (dma_row),
    .dma_wdata  (dma_wdata),
    .read_data  (bank_read[0])
  );

  vpe_bank u_bank1 (
    .clk        (clk),
    .core_run   (core_run),
    .lsu_select (lsu_decode[1]),
    .lsu_write  (lsu_write),
    .lsu_row    (lsu_row),
    .lsu_wdata  (lsu_wdata),
    .dma_select (dma_decode[1]),
    .dma_write  (dma_write),
    .dma_row    (dma_row),
    .dma_wdata  (dma_wdata),
    .read_data  (bank_read[1])
  );

  vpe_bank u_bank2 (
    .clk        (clk),
    .core_run   (core_run),
    .lsu_select (lsu_decode[2]),
    .lsu_write  (lsu_write),
    .lsu_row    (lsu_row),
    .lsu_wdata  (lsu_wdata),
    .dma_select (dma_decode[2]),
    .dma_write  (dma_write),
    .dma_row    (dma_row),
    .dma_wdata  (dma_wdata),
    .read_data  (bank_read[2])
  );

  vpe_bank u_bank3 (
    .clk        (clk),
    .core_run   (core_run),
    .lsu_select (lsu_decode[3]),
    .lsu_write  (lsu_write),
    .lsu_row    (lsu_row),
    .lsu_wdata  (lsu_wdata),
    .dma_select (dma_decode[3]),
    .dma_write  (dma_write),
    .dma_row    (dma_row),
    .dma_wdata  (dma_wdata),
    .read_data  (bank_read[3])
  );

  vpe_bank u_bank4 (
    .clk        (clk),
    .core_run   (core_run),
    .lsu_select (lsu_decode[4]),
    .lsu_write  (lsu_write),
    .lsu_row    (lsu_row),
    .lsu_wdata  (lsu_wdata),
    .dma_select (dma_decode[4]),
    .dma_write  (dma_write),
    .dma_row    (dma_row),
    .dma_wdata  (dma_wdata),
    .read_data  (bank_read[4])
  );

  vpe_bank u_bank5 (
    .clk        (clk),
    .core_run   (core_run),
    .lsu_select (lsu_decode[5]),
    .lsu_write  (lsu_write),
    .lsu_row    (lsu_row),
    .lsu_wdata  (lsu_wdata),
    .dma_select (dma_decode[5]),
    .dma_write  (dma_write),
    .dma_row    (dma_row),
    .dma_wdata  (dma_wdata),
    .read_data  (bank_read[5])
  );

  vpe_bank u_bank6 (
    .clk        (clk),
    .core_run   (core_run),
    .lsu_select (lsu_decode[6]),
    .lsu_write  (lsu_write),
    .lsu_row    (lsu_row),
    .lsu_wdata  (lsu_wdata),
    .dma_select (dma_decode[6]),
    .dma_write  (dma_write),
    .dma_row    (dma_row),
    .dma_wdata  (dma_wdata),
    .read_data  (bank_read[6])
  );

  vpe_bank u_bank7 (
    .clk        (clk),
    .core_run   (core_run),
    .lsu_select (lsu_decode[7]),
    .lsu_write  (lsu_write),
    .lsu_row    (lsu_row),
    .lsu_wdata  (lsu_wdata),
    .dma_select (dma_decode[7]),
    .dma_write  (dma_write),
    .dma_row    (dma_row),
    .dma_wdata  (dma_wdata),
    .read_data  (bank_read[7])
  );

  // ---------------------------------------------------------------------------
  // Crossbar, X
  // ---------------------------------------------------------------------------

  logic [2:0] lsu_bank_m;
  logic [2:0] lsu_bank_x;
  logic [2:0] dma_bank_m;
  logic [2:0] dma_bank_x;

  always_ff @(posedge clk) begin
    lsu_bank_m <= lsu_bank;
    lsu_bank_x <= lsu_bank_m;
    dma_bank_m <= dma_bank;
    dma_bank_x <= dma_bank_m;
  end

  assign lsu_rdata = bank_read[lsu_bank_x];
  assign dma_rdata = bank_read[dma_bank_x];

endmodule
