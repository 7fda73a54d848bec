// =============================================================================
// vpe_pkg.sv : shared encodings of the vector processing tile
// =============================================================================

package vpe_pkg;

  // arithmetic slot operations
  localparam logic [4:0] ARITH_NOP = 5'd0;
  localparam logic [4:0] ARITH_FMA = 5'd1;
  localparam logic [4:0] ARITH_MUL = 5'd2;
  localparam logic [4:0] ARITH_ADD = 5'd3;

  // memory slot operations
  localparam logic [4:0] MEM_NOP     = 5'd0;
  localparam logic [4:0] MEM_LD      = 5'd1;
  localparam logic [4:0] MEM_LDP     = 5'd2;
  localparam logic [4:0] MEM_ST      = 5'd3;
  localparam logic [4:0] MEM_STP     = 5'd4;
  localparam logic [4:0] MEM_SETA    = 5'd5;
  localparam logic [4:0] MEM_SENDR   = 5'd6;
  localparam logic [4:0] MEM_SENDC   = 5'd7;
  localparam logic [4:0] MEM_RECVR   = 5'd8;
  localparam logic [4:0] MEM_RECVC   = 5'd9;
  localparam logic [4:0] MEM_DMAQ    = 5'd10;
  localparam logic [4:0] MEM_DMAWAIT = 5'd11;
  localparam logic [4:0] MEM_BARRIER = 5'd12;

  // network flit kinds
  localparam logic [2:0] KIND_WRITE     = 3'd0;
  localparam logic [2:0] KIND_READ      = 3'd1;
  localparam logic [2:0] KIND_REPLY     = 3'd2;
  localparam logic [2:0] KIND_FENCE     = 3'd3;
  localparam logic [2:0] KIND_FENCE_ACK = 3'd4;
  localparam logic [2:0] KIND_CONFIG    = 3'd5;

  // configuration registers
  localparam logic [3:0] REG_NODE        = 4'd0;
  localparam logic [3:0] REG_RING_ENABLE = 4'd1;
  localparam logic [3:0] REG_GENERATION  = 4'd2;
  localparam logic [3:0] REG_ERROR       = 4'd3;
  localparam logic [3:0] REG_STATUS      = 4'd4;

  // error flags
  localparam int ERR_RELEASE_UNEXPECTED = 0;
  localparam int ERR_REPLY_UNMATCHED    = 1;
  localparam int ERR_BAD_ADDRESS        = 2;
  localparam int ERR_BAD_KIND           = 3;
  localparam int ERR_ILLEGAL_OP         = 4;

  // FP32 constants
  localparam logic [31:0] FP32_QNAN     = 32'h7FC0_0000;
  localparam logic [31:0] FP32_NEG_ZERO = 32'h8000_0000;

endpackage
