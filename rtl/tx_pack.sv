// ============================================================================
// tx_pack.sv  Flit packing, CRC and transmit registers
// ============================================================================

module tx_pack
  import cxlsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     ll_up,

  // Choice
  output logic                     adv,
  input  body_sel_t                body_sel,
  input  logic                     refresh_ack,
  input  logic [3:0][HDR_BITS-1:0] slot_hdr,
  input  logic [31:0]              ctl_word,
  input  logic [LATE_BITS-1:0]     late,
  input  logic                     new_flit,
  input  logic [7:0]               new_seq,
  input  logic                     new_start,
  input  logic [PAYLOAD_BITS-1:0]  line,
  input  logic [PAYLOAD_BITS-1:0]  replay,

  // Retry buffer write
  output logic                     wr_valid,
  output logic [7:0]               wr_seq,
  output logic                     wr_start,
  output logic [PAYLOAD_BITS-1:0]  wr_data,

  // Pins
  output logic                     tx_valid,
  output logic [FLIT_BITS-1:0]     tx_flit,
  input  logic                     tx_ready
);

  // --------------------------------------------------------------------------
  // T1 body
  // --------------------------------------------------------------------------

  logic [PAYLOAD_BITS-1:0] header_body;
  logic [PAYLOAD_BITS-1:0] ctl_body;
  logic [PAYLOAD_BITS-1:0] replay_body;
  logic [PAYLOAD_BITS-1:0] body;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign header_body[k*SLOT_BITS +: SLOT_BITS] = {slot_hdr[k], 32'd0};
  end

  assign ctl_body = {{(PAYLOAD_BITS-32){1'b0}}, ctl_word};

  // The late fields bring the current acknowledgment
  always_comb begin
    replay_body = replay;
    if (refresh_ack) begin
      replay_body[FH_ACK_SEQ+7:FH_ACK_VALID] = '0;
    end
  end

  always_comb begin
    case (body_sel)
      BODY_HDR:    body = header_body;
      BODY_LINE:   body = line;
      BODY_REPLAY: body = replay_body;
      default:     body = ctl_body;
    endcase
  end

  // --------------------------------------------------------------------------
  // T1
  // --------------------------------------------------------------------------

  // The stall comes from the skid register alone, never from the pin, so the
  // choice logic sees a registered advance.
  logic                    skid_valid;
  logic                    t1_valid;
  logic [PAYLOAD_BITS-1:0] t1_body;
  logic [LATE_BITS-1:0]    t1_late;
  logic                    t1_clk;

  assign adv = ~skid_valid;

  clk_gate u_t1_gate (
    .clk     (clk),
    .en      (adv),
    .test_en (scan_en),
    .gclk    (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_body  <= body;
    t1_late  <= late;
    wr_seq   <= new_seq;
    wr_start <= new_start;
  end

  // The retry buffer takes each new flit once, on the cycle after T1 loads
  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      t1_valid <= t1_valid | adv;
      wr_valid <= adv & new_flit;
    end
  end

  logic [PAYLOAD_BITS-1:0] t1_flit;

  assign t1_flit = t1_body | {{(PAYLOAD_BITS-LATE_LSB-LATE_BITS){1'b0}}, t1_late, {LATE_LSB{1'b0}}};
  assign wr_data = t1_flit;

  // --------------------------------------------------------------------------
  // T2 with the late fields folded into the CRC
  // --------------------------------------------------------------------------

  logic [CRC_BITS-1:0]  body_crc;
  logic [CRC_BITS-1:0]  late_crc;
  logic [FLIT_BITS-1:0] t2_flit;
  logic                 t2_valid;
  logic                 t2_clk;

  crc16 u_body_crc (
    .data (t1_body),
    .crc  (body_crc)
  );

  // The CRC is linear, so the late fields add their own small tree
  crc16 #(
    .SEED (16'h0000)
  ) u_late_crc (
    .data ({{(PAYLOAD_BITS-LATE_LSB-LATE_BITS){1'b0}}, t1_late, {LATE_LSB{1'b0}}}),
    .crc  (late_crc)
  );

  clk_gate u_t2_gate (
    .clk     (clk),
    .en      (adv),
    .test_en (scan_en),
    .gclk    (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_flit <= {body_crc ^ late_crc, t1_flit};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else if (adv) begin
      t2_valid <= t1_valid;
    end
  end

  // --------------------------------------------------------------------------
  // T3 at the pins and skid
  // --------------------------------------------------------------------------

  logic                 t3_valid;
  logic                 t3_free;
  logic [FLIT_BITS-1:0] skid_flit;
  logic                 skid_load;
  logic                 t3_clk;
  logic                 skid_clk;

  assign tx_valid  = t3_valid & ll_up;
  assign t3_free   = ~t3_valid | (tx_valid & tx_ready);
  assign skid_load = ~skid_valid & ~t3_free & t2_valid;

  clk_gate u_t3_gate (
    .clk     (clk),
    .en      (t3_free),
    .test_en (scan_en),
    .gclk    (t3_clk)
  );

  clk_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge t3_clk) begin
    tx_flit <= skid_valid ? skid_flit : t2_flit;
  end

  always_ff @(posedge skid_clk) begin
    skid_flit <= t2_flit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t3_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (t3_free) begin
        t3_valid   <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (t3_free) begin
      t3_valid <= t2_valid;
    end else begin
      skid_valid <= t2_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A flit in T2 is never overwritten while both later registers hold one
  assert property (@(posedge clk) disable iff (rst) ~(skid_valid & ~t3_valid));

endmodule
