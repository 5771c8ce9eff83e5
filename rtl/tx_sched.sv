// ============================================================================
// tx_sched.sv  Choice of the next transmitted flit
// ============================================================================

module tx_sched
  import cxlsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,
  input  logic                     adv,
  input  logic                     retrain,
  input  logic                     ack_drop,

  // Receiver state
  input  logic                     tx_up,
  input  logic                     ack_need,
  input  logic                     ack_valid,
  input  logic [7:0]               ack_seq,
  input  logic                     retry_req_pending,
  input  logic [7:0]               rx_eseq,
  input  logic [1:0]               retry_num,
  input  logic                     viral_tx,
  output logic                     ack_sent,
  output logic                     retry_req_sent,

  // Peer acknowledgments and retry requests
  input  logic                     peer_ack,
  input  logic [7:0]               peer_ack_seq,
  input  logic                     peer_retry_req,
  input  logic [7:0]               peer_retry_eseq,
  input  logic [1:0]               peer_retry_num,

  // Credits both ways
  input  logic [7:0]               ndr_credits,
  input  logic [7:0]               drs_credits,
  output logic [2:0]               ndr_spent,
  output logic [2:0]               drs_spent,
  input  logic [4:0]               req_owed,
  input  logic [4:0]               rwd_owed,
  output logic [3:0]               req_sent,
  output logic [3:0]               rwd_sent,

  // Q_RSP read side
  input  logic                     rsp_valid,
  output logic                     rsp_ready,
  // The upper word of a queue entry is padding
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]             rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Prefetch lines
  input  logic [2:0]               pf_count,
  input  logic [3:0]               pf_poisoned,
  output logic                     pf_pop,
  output logic [2:0]               pf_keep,

  // Retry buffer reads
  output logic                     rb_restart,
  output logic [7:0]               rb_first,
  output logic [7:0]               rb_end,
  output logic                     rb_take,
  input  logic                     rb_valid,
  input  logic                     rb_start,
  input  logic                     rb_last,

  // Choice toward the packer
  output body_sel_t                body_sel,
  output logic [3:0][HDR_BITS-1:0] slot_hdr,
  output logic [31:0]              ctl_word,
  output logic [LATE_BITS-1:0]     late,
  output logic                     refresh_ack,
  output logic                     new_flit,
  output logic [7:0]               new_seq,
  output logic                     new_start,
  output logic                     retry_ack,

  // Status
  output logic                     replaying,
  output logic                     replay_started
);

  // --------------------------------------------------------------------------
  // S2M header staging
  // --------------------------------------------------------------------------

  logic [3:0][HDR_BITS-1:0] stage_hdr;
  logic [1:0]               stage_head;
  logic [1:0]               stage_tail;
  logic [3:0]               stage_valid;
  logic [3:0]               stage_drs;
  logic                     stage_push;
  logic [2:0]               stage_taken;
  logic [2:0]               rsp_class;

  assign rsp_class  = rsp_data[2:0];
  assign rsp_ready  = ~stage_valid[3] & ~flush;
  assign stage_push = rsp_valid & rsp_ready & ((rsp_class == CLASS_NDR) | (rsp_class == CLASS_DRS));

  for (genvar s = 0; s < 4; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (stage_push & (stage_tail == 2'(s))) begin
        stage_hdr[s] <= rsp_data[HDR_BITS-1:0];
      end
    end
  end

  // Valid and DRS flags are kept in order from the head, so the choice
  // starts from flops rather than from the rotated headers.
  logic [3:0] kept_valid;
  logic [3:0] kept_drs;
  logic [3:0] push_slot;

  assign kept_valid = stage_valid >> stage_taken;
  assign kept_drs   = stage_drs >> stage_taken;
  assign push_slot  = stage_push ? (kept_valid + 4'd1) & ~kept_valid : 4'd0;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      stage_head  <= 2'd0;
      stage_tail  <= 2'd0;
      stage_valid <= 4'd0;
      stage_drs   <= 4'd0;
    end else begin
      stage_head  <= stage_head + stage_taken[1:0];
      stage_tail  <= stage_tail + {1'b0, stage_push};
      stage_valid <= kept_valid | push_slot;
      stage_drs   <= kept_drs | (push_slot & {4{rsp_class == CLASS_DRS}});
    end
  end

  // --------------------------------------------------------------------------
  // Messages ready for a header flit
  // --------------------------------------------------------------------------

  // Messages go in arrival order, each with its credit and, for a DRS, a
  // prefetched line for its data flit. The whole data group must also leave
  // one retry entry free.
  logic [7:0]               outstanding;
  logic [4:0]               ndr_have;
  logic [4:0]               drs_have;
  logic [4:0]               line_have;
  logic [4:0]               room_have;
  logic [3:0][HDR_BITS-1:0] msg;
  logic [3:0]               msg_ok;
  logic [3:0][2:0]          drs_upto;
  logic [2:0]               msg_count;
  logic [2:0]               msg_ndr;
  logic [2:0]               msg_drs;

  // Bit k: at least k available
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      ndr_have[k]  = (ndr_credits >= 8'(k));
      drs_have[k]  = (drs_credits >= 8'(k));
      line_have[k] = (pf_count >= 3'(k));
      room_have[k] = (outstanding <= MAX_OUTSTANDING - 8'd1 - 8'(k));
    end
  end

  always_comb begin
    logic [2:0] ndr_run;
    logic [2:0] drs_run;
    logic       ok_run;
    ndr_run   = 3'd0;
    drs_run   = 3'd0;
    ok_run    = 1'b1;
    msg_count = 3'd0;
    msg_ndr   = 3'd0;
    msg_drs   = 3'd0;
    for (int j = 0; j < 4; j++) begin
      msg[j] = stage_hdr[stage_head + 2'(j)];
      if (stage_drs[j]) begin
        drs_run = drs_run + 3'd1;
      end else begin
        ndr_run = ndr_run + 3'd1;
      end
      drs_upto[j] = drs_run;
      ok_run      = ok_run & stage_valid[j] & ndr_have[ndr_run] & drs_have[drs_run]
                  & line_have[drs_run] & room_have[drs_run];
      msg_ok[j]   = ok_run;
      if (ok_run) begin
        msg_count = 3'(j + 1);
        msg_ndr   = ndr_run;
        msg_drs   = drs_run;
      end
    end
  end

  // Slots carry the ready messages, and a DRS takes the poison of its line
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_hdr[j] = msg_ok[j] ? msg[j] : '0;
      if (stage_drs[j]) begin
        slot_hdr[j][HDR_POISON] = msg_ok[j] & (msg[j][HDR_POISON] | pf_poisoned[drs_upto[j][1:0] - 2'd1]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence numbers and the retry window
  // --------------------------------------------------------------------------

  logic [7:0] next_seq;
  logic [7:0] tail_seq;
  logic [7:0] ack_span;
  logic [7:0] retry_span;
  logic       ack_frees;
  logic       retry_in_window;
  logic [7:0] freed;

  assign ack_span        = peer_ack_seq + 8'd1 - tail_seq;
  assign retry_span      = peer_retry_eseq - tail_seq;
  assign ack_frees       = peer_ack & (ack_span != 8'd0) & (ack_span <= outstanding);
  assign retry_in_window = peer_retry_req & (retry_span <= outstanding);

  always_comb begin
    if (retry_in_window) begin
      freed = retry_span;
    end else if (ack_frees) begin
      freed = ack_span;
    end else begin
      freed = 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Replay state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    REPLAY_NONE  = 2'd0,
    REPLAY_FETCH = 2'd1,
    REPLAY_RUN   = 2'd2
  } replay_state_t;

  replay_state_t replay_state;
  logic          replay_pending;
  logic [7:0]    replay_from;
  logic [1:0]    replay_from_num;
  logic [7:0]    replay_echo;
  logic [1:0]    replay_echo_num;
  logic          replay_empty;
  logic          replay_first;
  logic [2:0]    group_left;
  logic          at_boundary;
  logic          start_replay;
  logic          cancel_replay;

  // Inside a replay a boundary is a replayed flit that starts a group, except
  // the first one. That flit must follow the RETRY_ACK directly, because a
  // replay can start inside a data group and the peer then takes the next
  // flit as data.
  assign at_boundary  = (group_left == 3'd0)
                      & ((replay_state != REPLAY_RUN) | (rb_valid & rb_start & ~replay_first));
  assign start_replay  = replay_pending & at_boundary & adv & ~retrain;
  assign cancel_replay = (retrain & (replay_state == REPLAY_FETCH)) | ack_drop;

  // A cancelled replay restarts the reads with nothing to read, so that no
  // read stays in flight when new flits are written
  assign rb_restart     = start_replay | cancel_replay;
  assign rb_first       = cancel_replay ? next_seq : replay_from;
  assign rb_end         = next_seq;
  assign replaying      = (replay_state != REPLAY_NONE);
  assign replay_started = start_replay;

  // --------------------------------------------------------------------------
  // Choice
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PICK_DATA,
    PICK_INIT,
    PICK_RETRY_REQ,
    PICK_RETRY_ACK,
    PICK_REPLAY,
    PICK_HDR,
    PICK_LLCRD,
    PICK_IDLE
  } pick_t;

  pick_t pick;
  logic  credits_owed;
  logic  replay_ready;

  assign credits_owed = (req_owed != 5'd0) | (rwd_owed != 5'd0);
  assign replay_ready = rb_valid | replay_empty;

  always_comb begin
    if (group_left != 3'd0) begin
      pick = PICK_DATA;
    end else if (~tx_up) begin
      pick = PICK_INIT;
    end else if (retry_req_pending & at_boundary) begin
      pick = PICK_RETRY_REQ;
    end else if (start_replay) begin
      pick = PICK_IDLE;
    end else if (replay_state == REPLAY_FETCH) begin
      pick = (replay_ready & ~retrain) ? PICK_RETRY_ACK : PICK_IDLE;
    end else if (replay_state == REPLAY_RUN) begin
      pick = rb_valid ? PICK_REPLAY : PICK_IDLE;
    end else if ((msg_count != 3'd0) & (outstanding < MAX_OUTSTANDING)) begin
      pick = PICK_HDR;
    end else if ((ack_need | credits_owed) & (outstanding != MAX_OUTSTANDING)) begin
      pick = PICK_LLCRD;
    end else begin
      pick = PICK_IDLE;
    end
  end

  logic       carrier;
  logic [3:0] req_grant;
  logic [3:0] rwd_grant;
  logic [2:0] kind;
  logic [7:0] eseq_field;
  logic [1:0] retry_field;

  assign carrier   = (pick == PICK_HDR) | (pick == PICK_LLCRD);
  assign req_grant = (req_owed > 5'd15) ? 4'd15 : req_owed[3:0];
  assign rwd_grant = (rwd_owed > 5'd15) ? 4'd15 : rwd_owed[3:0];

  always_comb begin
    kind        = KIND_IDLE;
    eseq_field  = 8'd0;
    retry_field = 2'd0;
    body_sel    = BODY_CTL;
    case (pick)
      PICK_DATA:      body_sel = BODY_LINE;
      PICK_REPLAY:    body_sel = BODY_REPLAY;
      PICK_HDR:       body_sel = BODY_HDR;
      PICK_INIT:      kind = KIND_INIT;
      PICK_LLCRD:     kind = KIND_LLCRD;
      PICK_RETRY_REQ: begin
        kind        = KIND_RETRY_REQ;
        eseq_field  = rx_eseq;
        retry_field = retry_num;
      end
      PICK_RETRY_ACK: begin
        kind        = KIND_RETRY_ACK;
        eseq_field  = replay_echo;
        retry_field = replay_echo_num;
      end
      default:        kind = KIND_IDLE;
    endcase
  end

  assign ctl_word = {retry_field, eseq_field, 18'd0, kind, 1'b1};

  // A replayed H or LLCRD carries the current acknowledgment, because an old
  // ack_seq can fall inside the peer's window again after its numbers wrap.
  // The packer clears the stored one.
  assign refresh_ack = (pick == PICK_REPLAY) & rb_start;

  // Late fields: viral in every header, acknowledgment and credits in carriers
  always_comb begin
    late = '0;
    if ((pick != PICK_DATA) & (pick != PICK_REPLAY)) begin
      late[0] = viral_tx;
    end
    if (carrier | refresh_ack) begin
      late[1]   = ack_valid;
      late[9:2] = ack_seq;
    end
    if (carrier) begin
      late[13:10] = req_grant;
      late[17:14] = rwd_grant;
    end
  end

  assign new_flit  = (pick == PICK_DATA) | carrier;
  assign new_seq   = next_seq;
  assign new_start = carrier;
  assign retry_ack = (pick == PICK_RETRY_ACK);

  // --------------------------------------------------------------------------
  // Effects of the choice
  // --------------------------------------------------------------------------

  logic take_hdr;
  logic take_data;

  assign take_hdr       = adv & (pick == PICK_HDR);
  assign take_data      = adv & (pick == PICK_DATA);
  assign stage_taken    = take_hdr ? msg_count : 3'd0;
  assign ndr_spent      = take_hdr ? msg_ndr : 3'd0;
  assign drs_spent      = take_hdr ? msg_drs : 3'd0;
  assign ack_sent       = adv & (carrier | refresh_ack);
  assign req_sent       = (adv & carrier) ? req_grant : 4'd0;
  assign rwd_sent       = (adv & carrier) ? rwd_grant : 4'd0;
  assign retry_req_sent = adv & (pick == PICK_RETRY_REQ);
  assign pf_pop         = take_data;
  assign pf_keep        = take_hdr ? msg_drs : group_left;
  assign rb_take        = adv & (pick == PICK_REPLAY);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq    <= 8'd0;
      tail_seq    <= 8'd0;
      outstanding <= 8'd0;
      group_left  <= 3'd0;
    end else begin
      next_seq    <= next_seq + {7'd0, adv & new_flit};
      outstanding <= outstanding + {7'd0, adv & new_flit} - freed;
      tail_seq    <= tail_seq + freed;
      if (take_hdr) begin
        group_left <= msg_drs;
      end else if (take_data) begin
        group_left <= group_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_state   <= REPLAY_NONE;
      replay_pending <= 1'b0;
      replay_from     <= 8'd0;
      replay_from_num <= 2'd0;
      replay_echo     <= 8'd0;
      replay_echo_num <= 2'd0;
      replay_empty    <= 1'b0;
      replay_first    <= 1'b0;
    end else begin
      if (retry_in_window) begin
        replay_from     <= peer_retry_eseq;
        replay_from_num <= peer_retry_num;
      end

      // A RETRY_ACK still owed in Recovery is dropped, because the peer asks
      // again at the exit, and an old answer could match that request once
      // the retry number has wrapped
      if (retrain) begin
        replay_pending <= 1'b0;
      end else if (retry_in_window) begin
        replay_pending <= 1'b1;
      end else if (start_replay) begin
        replay_pending <= 1'b0;
      end

      if (cancel_replay) begin
        replay_state <= REPLAY_NONE;
      end else if (start_replay) begin
        replay_state    <= REPLAY_FETCH;
        replay_echo     <= replay_from;
        replay_echo_num <= replay_from_num;
        replay_empty    <= (replay_from == next_seq);
      end else if (adv & (pick == PICK_RETRY_ACK)) begin
        replay_state <= replay_empty ? REPLAY_NONE : REPLAY_RUN;
      end else if (rb_take & rb_last) begin
        replay_state <= REPLAY_NONE;
      end

      if (cancel_replay) begin
        replay_first <= 1'b0;
      end else if (adv & (pick == PICK_RETRY_ACK)) begin
        replay_first <= ~replay_empty;
      end else if (rb_take) begin
        replay_first <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) ~((pick == PICK_DATA) & (pf_count == 3'd0)));
  assert property (@(posedge clk) disable iff (rst) ~(adv & new_flit & (outstanding == MAX_OUTSTANDING)));
  assert property (@(posedge clk) disable iff (rst) ~(adv & new_flit & (replay_state != REPLAY_NONE)));
  assert property (@(posedge clk) disable iff (rst) ~((replay_state == REPLAY_RUN) & ~rb_valid));
  assert property (@(posedge clk) disable iff (rst) ~(replay_first & (pick != PICK_REPLAY)));

endmodule
