// ============================================================================
// q_flush.sv  Flush handshake for the queues between link and eclk
// ============================================================================

module q_flush (
  input  logic lclk,
  input  logic lnk_rst,
  input  logic eclk,
  input  logic emu_rst,
  output logic lnk_flush,
  output logic emu_flush,
  output logic lnk_emu_reset_seen
);

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  // The link reset also crosses as a level of its own, because the link
  // clock stops during a link reset and no link flop records it until the
  // clock returns.
  logic lnk_hold;
  logic lnk_req;
  logic emu_want;
  logic emu_seen;
  logic emu_ack;

  logic emu_rst_lclk;
  logic emu_want_lclk;
  logic emu_seen_lclk;
  logic emu_ack_lclk;
  logic lnk_rst_eclk;
  logic lnk_hold_eclk;
  logic lnk_req_eclk;

  sync_bit u_emu_rst_sync (
    .clk (lclk),
    .d   (emu_rst),
    .q   (emu_rst_lclk)
  );

  sync_bit u_emu_want_sync (
    .clk (lclk),
    .d   (emu_want),
    .q   (emu_want_lclk)
  );

  sync_bit u_emu_seen_sync (
    .clk (lclk),
    .d   (emu_seen),
    .q   (emu_seen_lclk)
  );

  sync_bit u_emu_ack_sync (
    .clk (lclk),
    .d   (emu_ack),
    .q   (emu_ack_lclk)
  );

  sync_bit u_lnk_rst_sync (
    .clk (eclk),
    .d   (lnk_rst),
    .q   (lnk_rst_eclk)
  );

  sync_bit u_lnk_hold_sync (
    .clk (eclk),
    .d   (lnk_hold),
    .q   (lnk_hold_eclk)
  );

  sync_bit u_lnk_req_sync (
    .clk (eclk),
    .d   (lnk_req),
    .q   (lnk_req_eclk)
  );

  // --------------------------------------------------------------------------
  // Link side
  // --------------------------------------------------------------------------

  // A link reset clears the link pointers at once. The request is then held
  // low until the eclk side has seen it low, and raised again, so that the
  // acknowledgment always comes from a count started after the last clear.
  // The state is kept in the crossing flops themselves: hold and request
  // (flushing), hold alone (restarting), done (waiting for the eclk side to
  // let go).
  logic lnk_done;
  logic emu_hold;
  logic emu_rst_prev;

  assign emu_hold  = emu_rst_lclk | emu_want_lclk;
  assign lnk_flush = lnk_rst | lnk_hold | emu_hold;

  always_ff @(posedge lclk) begin
    if (lnk_rst) begin
      lnk_hold <= 1'b1;
      lnk_req  <= 1'b0;
      lnk_done <= 1'b0;
    end else if (lnk_req) begin
      if (emu_ack_lclk && !emu_hold) begin
        lnk_hold <= 1'b0;
        lnk_req  <= 1'b0;
        lnk_done <= 1'b1;
      end
    end else if (lnk_hold || lnk_done) begin
      if (!emu_seen_lclk && !emu_ack_lclk) begin
        lnk_req  <= lnk_hold;
        lnk_done <= 1'b0;
      end
    end else if (emu_hold) begin
      lnk_hold <= 1'b1;
      lnk_req  <= 1'b1;
    end
  end

  // Only an emulator reset that starts while the link is up counts, so that
  // the resets of power-up raise no viral
  always_ff @(posedge lclk) begin
    if (lnk_rst) begin
      emu_rst_prev       <= 1'b1;
      lnk_emu_reset_seen <= 1'b0;
    end else begin
      emu_rst_prev <= emu_rst_lclk;
      if (emu_rst_lclk && !emu_rst_prev) begin
        lnk_emu_reset_seen <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Eclk side
  // --------------------------------------------------------------------------

  // The acknowledgment waits three cycles of request, so that pointers
  // cleared on either side have passed their synchronizers first.
  logic [1:0] settle;
  logic       settled;

  assign settled   = settle == 2'd3;
  assign emu_flush = emu_rst | emu_want | emu_ack | lnk_rst_eclk | lnk_hold_eclk | lnk_req_eclk;

  always_ff @(posedge eclk) begin
    emu_seen <= lnk_req_eclk;
  end

  always_ff @(posedge eclk) begin
    if (emu_rst || !lnk_req_eclk) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  always_ff @(posedge eclk) begin
    if (emu_rst) begin
      emu_want <= 1'b1;
      emu_ack  <= 1'b0;
    end else if (!lnk_req_eclk) begin
      emu_ack <= 1'b0;
    end else if (settled) begin
      emu_ack  <= 1'b1;
      emu_want <= 1'b0;
    end
  end

endmodule
