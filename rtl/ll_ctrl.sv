// ============================================================================
// ll_ctrl.sv  Link-layer sequence, acknowledgment and retry state
// ============================================================================

module ll_ctrl
  import cxlsa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // R1 from the receive registers
  input  logic        r1_valid,
  input  logic        r1_crc_ok,
  input  logic        r1_clean,
  input  logic [31:0] r1_hdr,
  input  logic [2:0]  r1_rwd_count,
  input  logic        retrain_q,
  output logic        recovery,

  // Framing decisions for the slot unpacker
  output logic        take_hdr,
  output logic        take_data,

  // Configuration and viral sources
  input  logic [7:0]  cfg_retry_timeout,
  input  logic [2:0]  cfg_retry_limit,
  input  logic        cfg_force_viral,
  input  logic        emu_viral,
  input  logic        emu_reset_seen,

  // Receiver state for the transmitter
  output logic        tx_up,
  output logic        ack_need,
  output logic        ack_valid,
  output logic [7:0]  ack_seq,
  output logic        retry_req_pending,
  output logic [7:0]  rx_eseq,
  output logic [1:0]  retry_num,
  input  logic        ack_sent,
  input  logic        retry_req_sent,

  // Peer acknowledgments and retry requests, one cycle after R1
  output logic        peer_ack,
  output logic [7:0]  peer_ack_seq,
  output logic        peer_retry_req,
  output logic [7:0]  peer_retry_eseq,
  output logic [1:0]  peer_retry_num,

  // Host credits for NDR and DRS
  output logic [7:0]  ndr_credits,
  output logic [7:0]  drs_credits,
  input  logic [2:0]  ndr_spent,
  input  logic [2:0]  drs_spent,

  // Req and RwD credits owed to the host
  input  logic        req_moved,
  input  logic        rwd_moved,
  input  logic        line_landed,
  input  logic [6:0]  wdata_lines,
  output logic [4:0]  req_owed,
  output logic [4:0]  rwd_owed,
  input  logic [3:0]  req_sent,
  input  logic [3:0]  rwd_sent,

  // Status
  input  logic        replay_started,
  output logic        viral_rx,
  output logic        viral_tx,
  output logic        retrain_req,
  output logic        retry_wait,
  output logic [15:0] crc_errors,
  output logic [15:0] retry_reqs,
  output logic [15:0] replays
);

  // --------------------------------------------------------------------------
  // Flit classification at R1
  // --------------------------------------------------------------------------

  logic [2:0] data_owed;

  logic       flit_ok;
  logic       flit_bad;
  logic       framed;
  logic       ctl_taken;
  logic       ctl_accepted;
  logic       llcrd;
  logic       carrier;
  logic       retryable;
  logic       retry_ack_match;
  logic [2:0] kind;

  assign kind      = r1_hdr[FH_KIND +: 3];
  assign flit_ok   = r1_valid & r1_crc_ok;
  assign flit_bad  = r1_valid & ~r1_crc_ok;
  assign framed    = ~retry_wait;

  assign take_data = flit_ok & framed & (data_owed != 3'd0);
  assign take_hdr  = flit_ok & framed & (data_owed == 3'd0) & ~r1_hdr[FH_CTL];

  // Control flits are seen between data groups, and always while waiting
  assign ctl_taken = flit_ok & r1_hdr[FH_CTL] & r1_clean & (retry_wait | (data_owed == 3'd0));

  assign llcrd           = ctl_taken & framed & (kind == KIND_LLCRD);
  assign ctl_accepted    = ctl_taken & (framed | (kind == KIND_RETRY_REQ) | (kind == KIND_RETRY_ACK));
  assign carrier         = take_hdr | llcrd;
  assign retryable       = take_hdr | take_data | llcrd;
  // Only the answer to the latest request ends the wait. The answer to an
  // earlier one, and the replay behind it, would be taken twice.
  logic [2:0] retry_attempts;
  logic       answers_latest;

  assign answers_latest  = (r1_hdr[FH_ESEQ +: 8] == rx_eseq) & (r1_hdr[FH_RETRY +: 2] == retry_num - 2'd1);
  assign retry_ack_match = ctl_taken & retry_wait & (kind == KIND_RETRY_ACK) & answers_latest & (retry_attempts != 3'd0);

  // --------------------------------------------------------------------------
  // Recovery edges
  // --------------------------------------------------------------------------

  logic retrain_d;
  logic retrain_rise;
  logic retrain_fall;

  always_ff @(posedge clk) begin
    if (rst) begin
      retrain_d <= 1'b0;
    end else begin
      retrain_d <= retrain_q;
    end
  end

  assign retrain_rise = retrain_q & ~retrain_d;
  assign retrain_fall = ~retrain_q & retrain_d;

  // Held one cycle past retrain_q, so that it also covers a RETRY_REQ taken
  // at the pins in the cycle before lnk_retrain rose
  assign recovery = retrain_q | retrain_d;

  // --------------------------------------------------------------------------
  // Expected sequence and framing (R2 loop)
  // --------------------------------------------------------------------------

  logic       rx_any;
  logic [5:0] unacked;
  logic [5:0] unacked_next;

  // LLCRDs count toward a forced acknowledgment, so an exchange of them dies out
  assign unacked_next = (ack_sent ? 6'd0 : unacked) + {5'd0, retryable};

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_eseq   <= 8'd0;
      ack_seq   <= 8'hFF;
      rx_any    <= 1'b0;
      data_owed <= 3'd0;
      ack_need  <= 1'b0;
      unacked   <= 6'd0;
      tx_up     <= 1'b0;
    end else begin
      if (retryable) begin
        rx_eseq <= rx_eseq + 8'd1;
        ack_seq <= rx_eseq;
        rx_any  <= 1'b1;
      end

      if (take_hdr) begin
        data_owed <= r1_rwd_count;
      end else if (take_data) begin
        data_owed <= data_owed - 3'd1;
      end

      ack_need <= take_hdr | take_data | (ack_need & ~ack_sent) | (unacked_next >= 6'(UNACKED_LIMIT));

      if (unacked_next < 6'(UNACKED_LIMIT)) begin
        unacked <= unacked_next;
      end else begin
        unacked <= 6'(UNACKED_LIMIT);
      end

      if (flit_ok) begin
        tx_up <= 1'b1;
      end
    end
  end

  assign ack_valid = rx_any;

  // --------------------------------------------------------------------------
  // Retry wait, timer and attempts
  // --------------------------------------------------------------------------

  logic       retry_enter;
  logic       timer_run;
  logic       timer_expired;
  logic [7:0] retry_timer;

  // The timer stands still in Recovery and restarts at every request sent
  assign retry_enter   = (flit_bad & ~retry_wait) | retrain_fall;
  assign timer_run     = retry_wait & ~retry_req_pending & ~retrain_req & ~retrain_q;
  assign timer_expired = timer_run & (retry_timer == cfg_retry_timeout - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_wait        <= 1'b0;
      retry_req_pending <= 1'b0;
      retry_timer       <= 8'd0;
      retry_attempts    <= 3'd0;
      retry_num         <= 2'd0;
      retrain_req       <= 1'b0;
    end else begin
      if (retry_enter) begin
        retry_wait <= 1'b1;
      end else if (retry_ack_match) begin
        retry_wait <= 1'b0;
      end

      if (retry_enter) begin
        retry_req_pending <= 1'b1;
      end else if (retry_ack_match | retry_req_sent) begin
        retry_req_pending <= 1'b0;
      end else if (timer_expired & (retry_attempts < cfg_retry_limit)) begin
        retry_req_pending <= 1'b1;
      end

      if (retry_req_sent) begin
        retry_timer <= 8'd0;
        retry_num   <= retry_num + 2'd1;
      end else if (timer_run) begin
        retry_timer <= retry_timer + 8'd1;
      end

      if (retry_enter) begin
        retry_attempts <= 3'd0;
      end else if (retry_req_sent & (retry_attempts != 3'd7)) begin
        retry_attempts <= retry_attempts + 3'd1;
      end

      if (retrain_rise) begin
        retrain_req <= 1'b0;
      end else if (timer_expired & (retry_attempts >= cfg_retry_limit)) begin
        retrain_req <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Peer acknowledgments and retry requests
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_ack       <= 1'b0;
      peer_retry_req <= 1'b0;
    end else begin
      peer_ack       <= carrier & r1_hdr[FH_ACK_VALID];
      peer_retry_req <= ctl_taken & (kind == KIND_RETRY_REQ);
    end
  end

  always_ff @(posedge clk) begin
    peer_ack_seq    <= r1_hdr[FH_ACK_SEQ +: 8];
    peer_retry_eseq <= r1_hdr[FH_ESEQ +: 8];
    peer_retry_num  <= r1_hdr[FH_RETRY +: 2];
  end

  // --------------------------------------------------------------------------
  // Host credits
  // --------------------------------------------------------------------------

  logic [3:0] ndr_grant;
  logic [3:0] drs_grant;

  assign ndr_grant = carrier ? r1_hdr[FH_CRD0 +: 4] : 4'd0;
  assign drs_grant = carrier ? r1_hdr[FH_CRD1 +: 4] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ndr_credits <= 8'd0;
      drs_credits <= 8'd0;
    end else begin
      ndr_credits <= ndr_credits + {4'd0, ndr_grant} - {5'd0, ndr_spent};
      drs_credits <= drs_credits + {4'd0, drs_grant} - {5'd0, drs_spent};
    end
  end

  // --------------------------------------------------------------------------
  // Credits owed to the host
  // --------------------------------------------------------------------------

  // An RwD credit also reserves a wdata_buf line until its data lands, and
  // is released one a cycle so that four moves never see the same free line.
  logic [4:0] rwd_freed;
  logic [6:0] lines_reserved;
  logic [7:0] lines_committed;
  logic       rwd_release;

  assign lines_committed = {1'b0, wdata_lines} + {1'b0, lines_reserved};
  assign rwd_release     = (rwd_freed != 5'd0) & (lines_committed < 8'(WDATA_LINES));

  always_ff @(posedge clk) begin
    if (rst) begin
      req_owed       <= 5'(CREDIT_WINDOW);
      rwd_owed       <= 5'(CREDIT_WINDOW);
      rwd_freed      <= 5'd0;
      lines_reserved <= 7'(CREDIT_WINDOW);
    end else begin
      req_owed       <= req_owed + {4'd0, req_moved} - {1'b0, req_sent};
      rwd_owed       <= rwd_owed + {4'd0, rwd_release} - {1'b0, rwd_sent};
      rwd_freed      <= rwd_freed + {4'd0, rwd_moved} - {4'd0, rwd_release};
      lines_reserved <= lines_reserved + {6'd0, rwd_release} - {6'd0, line_landed};
    end
  end

  // --------------------------------------------------------------------------
  // Viral
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      viral_rx <= 1'b0;
      viral_tx <= 1'b0;
    end else begin
      if ((take_hdr | ctl_accepted) & r1_hdr[FH_VIRAL]) begin
        viral_rx <= 1'b1;
      end
      if (emu_viral | emu_reset_seen | cfg_force_viral) begin
        viral_tx <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error and retry counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_errors <= 16'd0;
      retry_reqs <= 16'd0;
      replays    <= 16'd0;
    end else begin
      if (flit_bad & (crc_errors != 16'hFFFF)) begin
        crc_errors <= crc_errors + 16'd1;
      end
      if (retry_req_sent & (retry_reqs != 16'hFFFF)) begin
        retry_reqs <= retry_reqs + 16'd1;
      end
      if (replay_started & (replays != 16'hFFFF)) begin
        replays <= replays + 16'd1;
      end
    end
  end

endmodule
