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
  input  logic                     recovery,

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
  input  logic                     retry_ack,
  output logic                     ack_drop,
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
  // RETRY_ACK dropped at Recovery
  // --------------------------------------------------------------------------

  // A RETRY_ACK still in T1, T2 or the skid register when Recovery is seen
  // leaves as an IDLE, and so do the replayed flits behind it, because a
  // replay without its RETRY_ACK would pass for new flits. The flit already
  // offered at the pins stays as it is, because an offer not taken never
  // changes.
  logic t1_ack;
  logic t1_replay;
  logic t1_drop;
  logic t2_ack;
  logic t2_replay;
  logic t2_drop;
  logic skid_ack;
  logic skid_drop;
  logic skid_load;
  logic recovery_seen;
  logic drop_now;
  logic skid_kill;
  logic t2_kill;
  logic t1_kill;
  logic skid_ack_held;
  logic t2_ack_held;
  logic t1_ack_held;

  // Oldest first: skid, T2, T1, then the flit chosen now
  assign drop_now      = recovery & ~recovery_seen;
  assign skid_ack_held = skid_valid & skid_ack;
  assign t2_ack_held   = skid_ack_held | t2_ack;
  assign t1_ack_held   = t2_ack_held | t1_ack;
  assign skid_kill     = drop_now & skid_ack_held;
  assign t2_kill       = drop_now & (t2_ack | (t2_replay & skid_ack_held));
  assign t1_kill       = drop_now & (t1_ack | (t1_replay & t2_ack_held));
  assign ack_drop      = drop_now & t1_ack_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      recovery_seen <= 1'b0;
      t1_ack        <= 1'b0;
      t1_replay     <= 1'b0;
      t1_drop       <= 1'b0;
      t2_ack        <= 1'b0;
      t2_replay     <= 1'b0;
      t2_drop       <= 1'b0;
      skid_ack      <= 1'b0;
      skid_drop     <= 1'b0;
    end else begin
      recovery_seen <= recovery;

      if (adv) begin
        t1_ack    <= retry_ack;
        t1_replay <= (body_sel == BODY_REPLAY);
        t1_drop   <= ack_drop & (body_sel == BODY_REPLAY);
        t2_ack    <= t1_ack;
        t2_replay <= t1_replay;
        t2_drop   <= t1_drop | t1_kill;
      end else begin
        t1_drop <= t1_drop | t1_kill;
        t2_drop <= t2_drop | t2_kill;
      end

      if (skid_load) begin
        skid_ack  <= t2_ack;
        skid_drop <= t2_drop | t2_kill;
      end else begin
        skid_drop <= skid_drop | skid_kill;
      end
    end
  end

  // --------------------------------------------------------------------------
  // T3 at the pins and skid
  // --------------------------------------------------------------------------

  logic                 t3_valid;
  logic                 t3_free;
  logic [FLIT_BITS-1:0] skid_flit;
  logic [FLIT_BITS-1:0] t3_next;
  logic                 t3_drop;
  logic                 t3_clk;
  logic                 skid_clk;

  assign tx_valid  = t3_valid & ll_up;
  assign t3_free   = ~t3_valid | (tx_valid & tx_ready);
  assign skid_load = ~skid_valid & ~t3_free & t2_valid;

  // IDLE in place of a dropped flit, with the viral bit it carried
  logic [PAYLOAD_BITS-1:0] idle_body;
  logic [CRC_BITS-1:0]     idle_crc;

  assign t3_next   = skid_valid ? skid_flit : t2_flit;
  assign t3_drop   = skid_valid ? skid_drop : t2_drop;
  assign idle_body = {{(PAYLOAD_BITS-FH_VIRAL-1){1'b0}}, t3_next[FH_VIRAL], KIND_IDLE, 1'b1};

  crc16 u_idle_crc (
    .data (idle_body),
    .crc  (idle_crc)
  );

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
    tx_flit <= t3_drop ? {idle_crc, idle_body} : t3_next;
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
