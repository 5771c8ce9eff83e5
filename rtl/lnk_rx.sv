// ============================================================================
// lnk_rx.sv  Receive registers and CRC check
// ============================================================================

module lnk_rx
  import cxlsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    ll_up,
  input  logic                    rx_valid,
  input  logic [FLIT_BITS-1:0]    rx_flit,
  input  logic                    retrain,

  output logic                    r1_valid,
  output logic                    r1_crc_ok,
  output logic                    r1_clean,
  output logic [2:0]              r1_rwd_count,
  output logic [PAYLOAD_BITS-1:0] r1_flit,
  output logic                    retrain_q
);

  // --------------------------------------------------------------------------
  // R0 at the pins
  // --------------------------------------------------------------------------

  logic                 r0_valid;
  logic [FLIT_BITS-1:0] r0_flit;
  logic                 r0_clk;

  clk_gate u_r0_gate (
    .clk     (clk),
    .en      (rx_valid),
    .test_en (scan_en),
    .gclk    (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_flit <= rx_flit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid  <= 1'b0;
      retrain_q <= 1'b0;
    end else begin
      r0_valid  <= rx_valid & ll_up & ~retrain;
      retrain_q <= retrain;
    end
  end

  // --------------------------------------------------------------------------
  // CRC and flit class
  // --------------------------------------------------------------------------

  logic [CRC_BITS-1:0] r0_crc;

  crc16 u_crc (
    .data (r0_flit[PAYLOAD_BITS-1:0]),
    .crc  (r0_crc)
  );

  logic       r0_crc_ok;
  logic       r0_clean;
  logic       kind_ok;
  logic       no_ack_fields;
  logic       no_retry_fields;
  logic [2:0] r0_rwd_count;

  assign r0_crc_ok = (r0_crc == r0_flit[FLIT_BITS-1:PAYLOAD_BITS]);

  // A control flit is zero outside the fields of its kind
  assign no_ack_fields   = ~|r0_flit[FH_CRD1+3:FH_ACK_VALID];
  assign no_retry_fields = ~|r0_flit[AUX_BITS-1:FH_ESEQ];

  always_comb begin
    case (r0_flit[FH_KIND +: 3])
      KIND_IDLE:      kind_ok = no_ack_fields & no_retry_fields;
      KIND_INIT:      kind_ok = no_ack_fields & no_retry_fields;
      KIND_LLCRD:     kind_ok = no_retry_fields;
      KIND_RETRY_REQ: kind_ok = no_ack_fields;
      KIND_RETRY_ACK: kind_ok = no_ack_fields;
      default:        kind_ok = 1'b0;
    endcase
  end

  assign r0_clean = ~|r0_flit[PAYLOAD_BITS-1:AUX_BITS] & kind_ok;

  always_comb begin
    r0_rwd_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (r0_flit[k*SLOT_BITS+AUX_BITS +: 3] == CLASS_RWD) begin
        r0_rwd_count = r0_rwd_count + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // R1
  // --------------------------------------------------------------------------

  logic r1_clk;

  clk_gate u_r1_gate (
    .clk     (clk),
    .en      (r0_valid),
    .test_en (scan_en),
    .gclk    (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_flit      <= r0_flit[PAYLOAD_BITS-1:0];
    r1_crc_ok    <= r0_crc_ok;
    r1_clean     <= r0_clean;
    r1_rwd_count <= r0_rwd_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

endmodule
