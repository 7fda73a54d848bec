// =============================================================================
// vpe_config.sv : configuration, error and status registers
// =============================================================================

module vpe_config (
  input  logic        clk,
  input  logic        core_run,

  // CONFIG flit
  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic [11:0] write_data,

  // READ flit
  input  logic [3:0]  read_index,
  output logic [11:0] read_value,

  // error events
  input  logic        error_release_unexpected,
  input  logic        error_reply_unmatched,
  input  logic        error_bad_address,
  input  logic        error_bad_kind,
  input  logic        error_illegal_op,

  input  logic [3:0]  incomplete,

  output logic [11:0] node,
  output logic [1:0]  ring_enable,
  output logic [3:0]  generation,
  output logic        generation_valid
);

  logic [4:0] error;
  logic [4:0] error_set;
  logic [4:0] error_clear;

  always_comb begin
    error_set                         = '0;
    error_set[vpe_pkg::ERR_RELEASE_UNEXPECTED] = error_release_unexpected;
    error_set[vpe_pkg::ERR_REPLY_UNMATCHED]    = error_reply_unmatched;
    error_set[vpe_pkg::ERR_BAD_ADDRESS]        = error_bad_address;
    error_set[vpe_pkg::ERR_BAD_KIND]           = error_bad_kind;
    error_set[vpe_pkg::ERR_ILLEGAL_OP]         = error_illegal_op;
  end

  assign error_clear = (write && write_index == vpe_pkg::REG_ERROR) ? write_data[4:0] : 5'd0;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // An event in the cycle of a write-1-to-clear keeps its flag set, so that
  // no error is lost.
  always_ff @(posedge clk) begin
    if (!core_run) begin
      node             <= '0;
      ring_enable      <= '0;
      generation       <= '0;
      generation_valid <= 1'b0;
      error            <= '0;
    end else begin
      if (write && write_index == vpe_pkg::REG_NODE) begin
        node <= write_data[11:0];
      end
      if (write && write_index == vpe_pkg::REG_RING_ENABLE) begin
        ring_enable <= write_data[1:0];
      end
      if (write && write_index == vpe_pkg::REG_GENERATION) begin
        generation       <= write_data[3:0];
        generation_valid <= 1'b1;
      end
      error <= (error & ~error_clear) | error_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  always_comb begin
    case (read_index)
      vpe_pkg::REG_NODE:        read_value = node;
      vpe_pkg::REG_RING_ENABLE: read_value = {10'd0, ring_enable};
      vpe_pkg::REG_GENERATION:  read_value = {8'd0, generation};
      vpe_pkg::REG_ERROR:       read_value = {7'd0, error};
      vpe_pkg::REG_STATUS:      read_value = {7'd0, generation_valid, incomplete};
      default:         read_value = '0;
    endcase
  end

endmodule
