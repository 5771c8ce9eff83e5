// ============================================================================
// cxlsa_pkg.sv  Flit, message and link-layer constants
// ============================================================================

package cxlsa_pkg;

  // --------------------------------------------------------------------------
  // Flit
  // --------------------------------------------------------------------------

  localparam int PAYLOAD_BITS = 512;
  localparam int CRC_BITS     = 16;
  localparam int FLIT_BITS    = PAYLOAD_BITS + CRC_BITS;
  localparam int SLOT_BITS    = 128;
  localparam int HDR_BITS     = 96;
  localparam int AUX_BITS     = 32;

  // --------------------------------------------------------------------------
  // Flit header fields in slot 0
  // --------------------------------------------------------------------------

  localparam int FH_CTL       = 0;
  localparam int FH_KIND      = 1;
  localparam int FH_VIRAL     = 4;
  localparam int FH_ACK_VALID = 5;
  localparam int FH_ACK_SEQ   = 6;
  localparam int FH_CRD0      = 14;
  localparam int FH_CRD1      = 18;
  localparam int FH_ESEQ      = 22;
  localparam int FH_RETRY     = 30;

  // Late fields are bits 21:4 of the flit header, viral first
  localparam int LATE_LSB  = FH_VIRAL;
  localparam int LATE_BITS = 18;

  // --------------------------------------------------------------------------
  // Control flit kinds
  // --------------------------------------------------------------------------

  localparam logic [2:0] KIND_IDLE      = 3'd0;
  localparam logic [2:0] KIND_LLCRD     = 3'd1;
  localparam logic [2:0] KIND_RETRY_REQ = 3'd2;
  localparam logic [2:0] KIND_RETRY_ACK = 3'd3;
  localparam logic [2:0] KIND_INIT      = 3'd4;

  // --------------------------------------------------------------------------
  // Message classes
  // --------------------------------------------------------------------------

  localparam logic [2:0] CLASS_REQ   = 3'd1;
  localparam logic [2:0] CLASS_RWD   = 3'd2;
  localparam logic [2:0] CLASS_NDR   = 3'd3;
  localparam logic [2:0] CLASS_DRS   = 3'd4;

  localparam int HDR_POISON = 3;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int CREDIT_WINDOW = 16;
  localparam int WDATA_LINES   = 64;
  localparam int RDATA_LINES   = 64;
  localparam int PREFETCH      = 4;

  // Most retryable flits that may be unacknowledged
  localparam logic [7:0] MAX_OUTSTANDING = 8'd255;

  // Received retryable flits left unacknowledged before an LLCRD goes anyway
  localparam int UNACKED_LIMIT = 32;

  // --------------------------------------------------------------------------
  // Transmit body sources
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BODY_CTL    = 2'd0,
    BODY_HDR    = 2'd1,
    BODY_LINE   = 2'd2,
    BODY_REPLAY = 2'd3
  } body_sel_t;

endpackage
