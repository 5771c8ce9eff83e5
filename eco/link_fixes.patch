diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index 29395fe..b802196 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -15,7 +15,7 @@ module cfg_regs (
   input  logic        lclk,
   input  logic        lnk_rst,
   output logic [7:0]  lnk_retry_timeout,
-  output logic [2:0]  lnk_retry_limit,
+  output logic [1:0]  lnk_retry_limit,
   output logic        lnk_force_viral,
   input  logic [6:0]  lnk_status,
   input  logic [15:0] lnk_crc_errors,
@@ -44,7 +44,7 @@ module cfg_regs (
 
   localparam logic [31:0] ID_VALUE         = 32'hC51A_0001;
   localparam logic [7:0]  TIMEOUT_DEFAULT  = 8'd128;
-  localparam logic [2:0]  LIMIT_DEFAULT    = 3'd4;
+  localparam logic [1:0]  LIMIT_DEFAULT    = 2'd3;
 
   // Link register select carried across with the request
   localparam logic [1:0]  SEL_CTRL         = 2'd0;
@@ -284,19 +284,28 @@ module cfg_regs (
   // Link side
   // --------------------------------------------------------------------------
 
+  logic lnk_answer;
   logic lnk_op;
+  logic lnk_armed;
   logic lnk_ctrl_write;
   logic lnk_ctrl_gclk;
   logic lnk_rdata_gclk;
 
-  assign lnk_op         = lnk_xreq_lclk & ~lnk_xack;
+  // A request raised before a short link reset can still be up when the
+  // reset ends, since the port learns of the reset only through its
+  // synchronizer. The link side acts only on a request that it has seen
+  // rise after its reset, and answers the other one with zero, as in reset.
+  assign lnk_answer     = lnk_xreq_lclk & ~lnk_xack;
+  assign lnk_op         = lnk_answer & lnk_armed;
   assign lnk_ctrl_write = lnk_op & hold_write & (hold_sel == SEL_CTRL);
 
   always_ff @(posedge lclk) begin
     if (lnk_rst) begin
-      lnk_xack <= 1'b0;
+      lnk_xack  <= 1'b0;
+      lnk_armed <= 1'b0;
     end else begin
-      lnk_xack <= lnk_xreq_lclk;
+      lnk_xack  <= lnk_xreq_lclk;
+      lnk_armed <= lnk_armed | ~lnk_xreq_lclk;
     end
   end
 
@@ -314,25 +323,29 @@ module cfg_regs (
       lnk_force_viral   <= 1'b0;
     end else begin
       lnk_retry_timeout <= hold_wdata[7:0];
-      lnk_retry_limit   <= hold_wdata[10:8];
+      lnk_retry_limit   <= hold_wdata[10] ? 2'd3 : hold_wdata[9:8];
       lnk_force_viral   <= hold_wdata[11];
     end
   end
 
   clk_gate u_lnk_rdata_gate (
     .clk     (lclk),
-    .en      (lnk_op),
+    .en      (lnk_answer),
     .test_en (scan_en),
     .gclk    (lnk_rdata_gclk)
   );
 
   always_ff @(posedge lnk_rdata_gclk) begin
-    case (hold_sel)
-      SEL_CTRL:    lnk_rdata <= {15'd0, lnk_force_viral, 5'd0, lnk_retry_limit, lnk_retry_timeout};
-      SEL_STATUS:  lnk_rdata <= {25'd0, lnk_status};
-      SEL_CRC:     lnk_rdata <= {16'd0, lnk_crc_errors};
-      default:     lnk_rdata <= {lnk_replays, lnk_retry_reqs};
-    endcase
+    if (!lnk_armed) begin
+      lnk_rdata <= 32'd0;
+    end else begin
+      case (hold_sel)
+        SEL_CTRL:    lnk_rdata <= {15'd0, lnk_force_viral, 6'd0, lnk_retry_limit, lnk_retry_timeout};
+        SEL_STATUS:  lnk_rdata <= {25'd0, lnk_status};
+        SEL_CRC:     lnk_rdata <= {16'd0, lnk_crc_errors};
+        default:     lnk_rdata <= {lnk_replays, lnk_retry_reqs};
+      endcase
+    end
   end
 
   // --------------------------------------------------------------------------
diff --git a/rtl/cxlsa.sv b/rtl/cxlsa.sv
index 15d01bb..8644cdd 100644
--- a/rtl/cxlsa.sv
+++ b/rtl/cxlsa.sv
@@ -206,7 +206,7 @@ module cxlsa
   logic        take_hdr;
   logic        take_data;
   logic [7:0]  cfg_retry_timeout;
-  logic [2:0]  cfg_retry_limit;
+  logic [1:0]  cfg_retry_limit;
   logic        cfg_force_viral;
   logic        emu_viral;
   logic        tx_up;
@@ -218,6 +218,7 @@ module cxlsa
   logic [1:0]  retry_num;
   logic        ack_sent;
   logic        retry_req_sent;
+  logic        retry_req_taken;
   logic        peer_ack;
   logic [7:0]  peer_ack_seq;
   logic        peer_retry_req;
@@ -276,6 +277,7 @@ module cxlsa
     .retry_num         (retry_num),
     .ack_sent          (ack_sent),
     .retry_req_sent    (retry_req_sent),
+    .retry_req_taken   (retry_req_taken),
     .peer_ack          (peer_ack),
     .peer_ack_seq      (peer_ack_seq),
     .peer_retry_req    (peer_retry_req),
@@ -590,6 +592,7 @@ module cxlsa
   logic [7:0]               new_seq;
   logic                     new_start;
   logic                     retry_ack;
+  logic                     retry_req;
   logic                     ack_drop;
 
   tx_sched u_tx_sched (
@@ -645,6 +648,7 @@ module cxlsa
     .new_seq           (new_seq),
     .new_start         (new_start),
     .retry_ack         (retry_ack),
+    .retry_req         (retry_req),
     .replaying         (replaying),
     .replay_started    (replay_started)
   );
@@ -655,31 +659,34 @@ module cxlsa
   logic [PAYLOAD_BITS-1:0] wr_data;
 
   tx_pack u_tx_pack (
-    .clk         (lclk),
-    .rst         (lnk_rst),
-    .scan_en     (scan_en),
-    .ll_up       (lnk_ll_up),
-    .recovery    (recovery),
-    .adv         (adv),
-    .body_sel    (body_sel),
-    .refresh_ack (refresh_ack),
-    .slot_hdr    (tx_slot_hdr),
-    .ctl_word    (ctl_word),
-    .late        (late),
-    .new_flit    (new_flit),
-    .new_seq     (new_seq),
-    .new_start   (new_start),
-    .retry_ack   (retry_ack),
-    .ack_drop    (ack_drop),
-    .line        (pf_line),
-    .replay      (rb_data),
-    .wr_valid    (wr_valid),
-    .wr_seq      (wr_seq),
-    .wr_start    (wr_start),
-    .wr_data     (wr_data),
-    .tx_valid    (lnk_tx_valid),
-    .tx_flit     (lnk_tx_flit),
-    .tx_ready    (lnk_tx_ready)
+    .clk             (lclk),
+    .rst             (lnk_rst),
+    .scan_en         (scan_en),
+    .ll_up           (lnk_ll_up),
+    .recovery        (recovery),
+    .viral_tx        (viral_tx),
+    .adv             (adv),
+    .body_sel        (body_sel),
+    .refresh_ack     (refresh_ack),
+    .slot_hdr        (tx_slot_hdr),
+    .ctl_word        (ctl_word),
+    .late            (late),
+    .new_flit        (new_flit),
+    .new_seq         (new_seq),
+    .new_start       (new_start),
+    .retry_ack       (retry_ack),
+    .retry_req       (retry_req),
+    .ack_drop        (ack_drop),
+    .retry_req_taken (retry_req_taken),
+    .line            (pf_line),
+    .replay          (rb_data),
+    .wr_valid        (wr_valid),
+    .wr_seq          (wr_seq),
+    .wr_start        (wr_start),
+    .wr_data         (wr_data),
+    .tx_valid        (lnk_tx_valid),
+    .tx_flit         (lnk_tx_flit),
+    .tx_ready        (lnk_tx_ready)
   );
 
   retry_buf u_retry_buf (
diff --git a/rtl/emu_m2s.sv b/rtl/emu_m2s.sv
index bdee5fd..d954219 100644
--- a/rtl/emu_m2s.sv
+++ b/rtl/emu_m2s.sv
@@ -208,10 +208,7 @@ module emu_m2s (
   // Viral
   // --------------------------------------------------------------------------
 
-  // Viral from the host rises here on its edge, so that an emulator reset
-  // clears it until the next link reset
   logic viral_eclk;
-  logic viral_prev;
 
   sync_bit u_viral_sync (
     .clk (eclk),
@@ -221,15 +218,9 @@ module emu_m2s (
 
   always_ff @(posedge eclk) begin
     if (rst) begin
-      viral_prev <= 1'b1;
-      m2s_viral  <= 1'b0;
+      m2s_viral <= 1'b0;
     end else begin
-      viral_prev <= viral_eclk;
-      if (!viral_eclk) begin
-        m2s_viral <= 1'b0;
-      end else if (!viral_prev) begin
-        m2s_viral <= 1'b1;
-      end
+      m2s_viral <= viral_eclk;
     end
   end
 
diff --git a/rtl/ll_ctrl.sv b/rtl/ll_ctrl.sv
index 36f756f..1319a92 100644
--- a/rtl/ll_ctrl.sv
+++ b/rtl/ll_ctrl.sv
@@ -23,7 +23,7 @@ module ll_ctrl
 
   // Configuration and viral sources
   input  logic [7:0]  cfg_retry_timeout,
-  input  logic [2:0]  cfg_retry_limit,
+  input  logic [1:0]  cfg_retry_limit,
   input  logic        cfg_force_viral,
   input  logic        emu_viral,
   input  logic        emu_reset_seen,
@@ -38,6 +38,7 @@ module ll_ctrl
   output logic [1:0]  retry_num,
   input  logic        ack_sent,
   input  logic        retry_req_sent,
+  input  logic        retry_req_taken,
 
   // Peer acknowledgments and retry requests, one cycle after R1
   output logic        peer_ack,
@@ -106,12 +107,18 @@ module ll_ctrl
   assign carrier         = take_hdr | llcrd;
   assign retryable       = take_hdr | take_data | llcrd;
   // Only the answer to the latest request ends the wait. The answer to an
-  // earlier one, and the replay behind it, would be taken twice.
+  // earlier one, and the replay behind it, would be taken twice. No answer
+  // counts while a resend is pending or a request has not yet left the pins,
+  // because the peer will serve that request again.
   logic [2:0] retry_attempts;
+  logic [2:0] requests_in_flight;
+  logic [2:0] requests_next;
+  logic       requests_none;
   logic       answers_latest;
 
   assign answers_latest  = (r1_hdr[FH_ESEQ +: 8] == rx_eseq) & (r1_hdr[FH_RETRY +: 2] == retry_num - 2'd1);
-  assign retry_ack_match = ctl_taken & retry_wait & (kind == KIND_RETRY_ACK) & answers_latest & (retry_attempts != 3'd0);
+  assign retry_ack_match = ctl_taken & retry_wait & (kind == KIND_RETRY_ACK) & answers_latest & (retry_attempts != 3'd0)
+                         & ~retry_req_pending & requests_none;
 
   // --------------------------------------------------------------------------
   // Recovery edges
@@ -194,19 +201,23 @@ module ll_ctrl
   logic       timer_expired;
   logic [7:0] retry_timer;
 
-  // The timer stands still in Recovery and restarts at every request sent
+  // The timer restarts when a request is taken at the pins, and stands still
+  // while one waits to leave and in Recovery
   assign retry_enter   = (flit_bad & ~retry_wait) | retrain_fall;
-  assign timer_run     = retry_wait & ~retry_req_pending & ~retrain_req & ~retrain_q;
+  assign timer_run     = retry_wait & ~retry_req_pending & requests_none & ~retrain_req & ~retrain_q;
+  assign requests_next = requests_in_flight + {2'd0, retry_req_sent} - {2'd0, retry_req_taken};
   assign timer_expired = timer_run & (retry_timer == cfg_retry_timeout - 8'd1);
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      retry_wait        <= 1'b0;
-      retry_req_pending <= 1'b0;
-      retry_timer       <= 8'd0;
-      retry_attempts    <= 3'd0;
-      retry_num         <= 2'd0;
-      retrain_req       <= 1'b0;
+      retry_wait         <= 1'b0;
+      retry_req_pending  <= 1'b0;
+      retry_timer        <= 8'd0;
+      retry_attempts     <= 3'd0;
+      retry_num          <= 2'd0;
+      retrain_req        <= 1'b0;
+      requests_in_flight <= 3'd0;
+      requests_none      <= 1'b1;
     end else begin
       if (retry_enter) begin
         retry_wait <= 1'b1;
@@ -218,17 +229,23 @@ module ll_ctrl
         retry_req_pending <= 1'b1;
       end else if (retry_ack_match | retry_req_sent) begin
         retry_req_pending <= 1'b0;
-      end else if (timer_expired & (retry_attempts < cfg_retry_limit)) begin
+      end else if (timer_expired & (retry_attempts < {1'b0, cfg_retry_limit})) begin
         retry_req_pending <= 1'b1;
       end
 
       if (retry_req_sent) begin
+        retry_num <= retry_num + 2'd1;
+      end
+
+      if (retry_req_sent | retry_req_taken) begin
         retry_timer <= 8'd0;
-        retry_num   <= retry_num + 2'd1;
       end else if (timer_run) begin
         retry_timer <= retry_timer + 8'd1;
       end
 
+      requests_in_flight <= requests_next;
+      requests_none      <= (requests_next == 3'd0);
+
       if (retry_enter) begin
         retry_attempts <= 3'd0;
       end else if (retry_req_sent & (retry_attempts != 3'd7)) begin
@@ -237,7 +254,7 @@ module ll_ctrl
 
       if (retrain_rise) begin
         retrain_req <= 1'b0;
-      end else if (timer_expired & (retry_attempts >= cfg_retry_limit)) begin
+      end else if (timer_expired & (retry_attempts >= {1'b0, cfg_retry_limit})) begin
         retrain_req <= 1'b1;
       end
     end
diff --git a/rtl/tx_pack.sv b/rtl/tx_pack.sv
index 5c83186..0379d7d 100644
--- a/rtl/tx_pack.sv
+++ b/rtl/tx_pack.sv
@@ -10,6 +10,7 @@ module tx_pack
   input  logic                     scan_en,
   input  logic                     ll_up,
   input  logic                     recovery,
+  input  logic                     viral_tx,
 
   // Choice
   output logic                     adv,
@@ -22,7 +23,9 @@ module tx_pack
   input  logic [7:0]               new_seq,
   input  logic                     new_start,
   input  logic                     retry_ack,
+  input  logic                     retry_req,
   output logic                     ack_drop,
+  output logic                     retry_req_taken,
   input  logic [PAYLOAD_BITS-1:0]  line,
   input  logic [PAYLOAD_BITS-1:0]  replay,
 
@@ -160,35 +163,50 @@ module tx_pack
   // RETRY_ACK dropped at Recovery
   // --------------------------------------------------------------------------
 
-  // A RETRY_ACK still in T1, T2 or the skid register when Recovery is seen
-  // leaves as an IDLE, and so do the replayed flits behind it, because a
-  // replay without its RETRY_ACK would pass for new flits. The flit already
-  // offered at the pins stays as it is, because an offer not taken never
-  // changes.
+  // A RETRY_ACK not yet taken when Recovery is seen leaves as an IDLE, also
+  // one already offered at the pins, and so do the replayed flits behind it.
+  // A replay without its RETRY_ACK would pass for new flits, and an answer
+  // held across Recovery could match a later request of the same series.
+  // The PCS moves no flit in Recovery, so the offer can change. Should it take
+  // the RETRY_ACK as Recovery is seen, the IDLE still follows and the flits
+  // behind wait, because the peer discards everything until its exit request
+  // is answered.
   logic t1_ack;
   logic t1_replay;
   logic t1_drop;
+  logic t1_req;
   logic t2_ack;
   logic t2_replay;
   logic t2_drop;
+  logic t2_req;
   logic skid_ack;
+  logic skid_replay;
   logic skid_drop;
+  logic skid_req;
   logic skid_load;
+  logic t3_valid;
+  logic t3_free;
+  logic t3_ack;
+  logic t3_req;
   logic recovery_seen;
   logic drop_now;
+  logic t3_kill;
   logic skid_kill;
   logic t2_kill;
   logic t1_kill;
+  logic t3_ack_held;
   logic skid_ack_held;
   logic t2_ack_held;
   logic t1_ack_held;
 
-  // Oldest first: skid, T2, T1, then the flit chosen now
+  // Oldest first: pins, skid, T2, T1, then the flit chosen now
   assign drop_now      = recovery & ~recovery_seen;
-  assign skid_ack_held = skid_valid & skid_ack;
+  assign t3_ack_held   = t3_valid & t3_ack;
+  assign skid_ack_held = t3_ack_held | (skid_valid & skid_ack);
   assign t2_ack_held   = skid_ack_held | t2_ack;
   assign t1_ack_held   = t2_ack_held | t1_ack;
-  assign skid_kill     = drop_now & skid_ack_held;
+  assign t3_kill       = drop_now & t3_ack_held;
+  assign skid_kill     = drop_now & skid_valid & (skid_ack | (skid_replay & t3_ack_held));
   assign t2_kill       = drop_now & (t2_ack | (t2_replay & skid_ack_held));
   assign t1_kill       = drop_now & (t1_ack | (t1_replay & t2_ack_held));
   assign ack_drop      = drop_now & t1_ack_held;
@@ -199,11 +217,17 @@ module tx_pack
       t1_ack        <= 1'b0;
       t1_replay     <= 1'b0;
       t1_drop       <= 1'b0;
+      t1_req        <= 1'b0;
       t2_ack        <= 1'b0;
       t2_replay     <= 1'b0;
       t2_drop       <= 1'b0;
+      t2_req        <= 1'b0;
       skid_ack      <= 1'b0;
+      skid_replay   <= 1'b0;
       skid_drop     <= 1'b0;
+      skid_req      <= 1'b0;
+      t3_ack        <= 1'b0;
+      t3_req        <= 1'b0;
     end else begin
       recovery_seen <= recovery;
 
@@ -211,20 +235,31 @@ module tx_pack
         t1_ack    <= retry_ack;
         t1_replay <= (body_sel == BODY_REPLAY);
         t1_drop   <= ack_drop & (body_sel == BODY_REPLAY);
+        t1_req    <= retry_req;
         t2_ack    <= t1_ack;
         t2_replay <= t1_replay;
         t2_drop   <= t1_drop | t1_kill;
+        t2_req    <= t1_req;
       end else begin
         t1_drop <= t1_drop | t1_kill;
         t2_drop <= t2_drop | t2_kill;
       end
 
       if (skid_load) begin
-        skid_ack  <= t2_ack;
-        skid_drop <= t2_drop | t2_kill;
+        skid_ack    <= t2_ack;
+        skid_replay <= t2_replay;
+        skid_drop   <= t2_drop | t2_kill;
+        skid_req    <= t2_req;
       end else begin
         skid_drop <= skid_drop | skid_kill;
       end
+
+      if (t3_kill) begin
+        t3_ack <= 1'b0;
+      end else if (t3_move) begin
+        t3_ack <= skid_valid ? skid_ack : t2_ack;
+        t3_req <= skid_valid ? skid_req : t2_req;
+      end
     end
   end
 
@@ -232,25 +267,25 @@ module tx_pack
   // T3 at the pins and skid
   // --------------------------------------------------------------------------
 
-  logic                 t3_valid;
-  logic                 t3_free;
   logic [FLIT_BITS-1:0] skid_flit;
   logic [FLIT_BITS-1:0] t3_next;
   logic                 t3_drop;
+  logic                 t3_move;
   logic                 t3_clk;
   logic                 skid_clk;
 
   assign tx_valid  = t3_valid & ll_up;
   assign t3_free   = ~t3_valid | (tx_valid & tx_ready);
-  assign skid_load = ~skid_valid & ~t3_free & t2_valid;
+  assign t3_move   = t3_free & ~t3_kill;
+  assign skid_load = ~skid_valid & ~t3_move & t2_valid;
 
-  // IDLE in place of a dropped flit, with the viral bit it carried
+  // IDLE in place of a dropped flit
   logic [PAYLOAD_BITS-1:0] idle_body;
   logic [CRC_BITS-1:0]     idle_crc;
 
   assign t3_next   = skid_valid ? skid_flit : t2_flit;
   assign t3_drop   = skid_valid ? skid_drop : t2_drop;
-  assign idle_body = {{(PAYLOAD_BITS-FH_VIRAL-1){1'b0}}, t3_next[FH_VIRAL], KIND_IDLE, 1'b1};
+  assign idle_body = {{(PAYLOAD_BITS-FH_VIRAL-1){1'b0}}, viral_tx, KIND_IDLE, 1'b1};
 
   crc16 u_idle_crc (
     .data (idle_body),
@@ -259,7 +294,7 @@ module tx_pack
 
   clk_gate u_t3_gate (
     .clk     (clk),
-    .en      (t3_free),
+    .en      (t3_move | t3_kill),
     .test_en (scan_en),
     .gclk    (t3_clk)
   );
@@ -272,7 +307,7 @@ module tx_pack
   );
 
   always_ff @(posedge t3_clk) begin
-    tx_flit <= t3_drop ? {idle_crc, idle_body} : t3_next;
+    tx_flit <= (t3_drop | t3_kill) ? {idle_crc, idle_body} : t3_next;
   end
 
   always_ff @(posedge skid_clk) begin
@@ -284,17 +319,26 @@ module tx_pack
       t3_valid   <= 1'b0;
       skid_valid <= 1'b0;
     end else if (skid_valid) begin
-      if (t3_free) begin
+      if (t3_move) begin
         t3_valid   <= 1'b1;
         skid_valid <= 1'b0;
       end
-    end else if (t3_free) begin
+    end else if (t3_move) begin
       t3_valid <= t2_valid;
     end else begin
       skid_valid <= t2_valid;
     end
   end
 
+  // A RETRY_REQ taken at the pins, a cycle later, for the retry timer
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      retry_req_taken <= 1'b0;
+    end else begin
+      retry_req_taken <= tx_valid & tx_ready & t3_req;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Checks
   // --------------------------------------------------------------------------
diff --git a/rtl/tx_sched.sv b/rtl/tx_sched.sv
index e2ce699..b07e6ab 100644
--- a/rtl/tx_sched.sv
+++ b/rtl/tx_sched.sv
@@ -74,6 +74,7 @@ module tx_sched
   output logic [7:0]               new_seq,
   output logic                     new_start,
   output logic                     retry_ack,
+  output logic                     retry_req,
 
   // Status
   output logic                     replaying,
@@ -154,7 +155,7 @@ module tx_sched
       ndr_have[k]  = (ndr_credits >= 8'(k));
       drs_have[k]  = (drs_credits >= 8'(k));
       line_have[k] = (pf_count >= 3'(k));
-      room_have[k] = (outstanding <= MAX_OUTSTANDING - 8'd1 - 8'(k));
+      room_have[k] = (outstanding <= MAX_OUTSTANDING - 8'd2 - 8'(k));
     end
   end
 
@@ -371,6 +372,7 @@ module tx_sched
   assign new_seq   = next_seq;
   assign new_start = carrier;
   assign retry_ack = (pick == PICK_RETRY_ACK);
+  assign retry_req = (pick == PICK_RETRY_REQ);
 
   // --------------------------------------------------------------------------
   // Effects of the choice
@@ -427,8 +429,8 @@ module tx_sched
       end
 
       // A RETRY_ACK still owed in Recovery is dropped, because the peer asks
-      // again at the exit, and an old answer could match that request once
-      // the retry number has wrapped
+      // again at the exit, and an answer held across Recovery could match a
+      // later request of the same series
       if (retrain) begin
         replay_pending <= 1'b0;
       end else if (retry_in_window) begin
