// ============================================================================
// tb_link_partner.sv  Link-layer partner model for the host side
// ============================================================================
`timescale 1ns/1ps

package tb_partner_pkg;
  import tb_flit_pkg::*;

  // The same class plays the host (sends Req and RwD, grants NDR and DRS
  // credits) or, in the model's own loopback check, the device.
  class link_partner;

    string name;
    bit    device = 0;

    // ------------------------------------------------------------------------
    // Knobs
    // ------------------------------------------------------------------------
    int    max_msgs       = 4;
    bit    spread_slots   = 0;
    int    gap_pct        = 0;
    int    junk_pct       = 0;
    bit    hold_new       = 0;
    bit    hold_acks      = 0;
    bit    viral          = 0;
    bit    viral_idle     = 0;
    int    grant_target0  = 64;
    int    grant_target1  = 64;
    int    grant_batch    = 8;
    bit    grant_hold     = 0;
    int    retry_timeout  = 300;
    int    retry_limit    = 3;
    int    window0        = 16;
    int    window1        = 16;
    int    replay_idles   = 0;

    // ------------------------------------------------------------------------
    // Transmit state
    // ------------------------------------------------------------------------
    bit           up = 0;
    logic [527:0] retry_flits [256];
    int           retry_left [256];
    bit           retry_data [256];
    logic [7:0]   next_seq = '0;
    logic [7:0]   oldest = '0;
    int           outstanding = 0;
    logic [527:0] data_q [$];
    bit           ack_owed = 0;
    logic [7:0]   ack_eseq = '0;
    bit           replaying = 0;
    logic [7:0]   replay_ptr = '0;
    int           replay_left = 0;
    int           replay_group_left = 0;
    int           idles_left = 0;
    bit           last_replay = 0;

    // ------------------------------------------------------------------------
    // Receive state
    // ------------------------------------------------------------------------
    logic [7:0]   eseq = '0;
    bit           rx_any = 0;
    bit           ack_pending = 0;
    bit           rx_wait = 0;
    bit           resumed = 0;
    logic [1:0]   req_num = '0;
    bit           req_numbered = 0;
    logic [1:0]   ack_num = '0;
    bit           replay_first = 0;
    int           unacked_rx = 0;
    longint       accepted = 0;
    longint       acked_abs = 0;
    int           stray_retry_reqs = 0;
    int           acks_discarded = 0;
    bit           req_owed = 0;
    int           req_timer = 0;
    int           series_reqs = 0;
    bit           retrain_wanted = 0;
    msg_t         group [$];
    int           data_owed = 0;
    int           data_index = 0;
    bit           peer_viral = 0;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------
    int           crd_tx0 = 0, crd_tx1 = 0;
    int           grant_pend0 = 0, grant_pend1 = 0;
    int           granted0 = 0, granted1 = 0;

    // ------------------------------------------------------------------------
    // Message queues and counters
    // ------------------------------------------------------------------------
    msg_t         txq0 [$];
    msg_t         txq1 [$];
    msg_t         rxq  [$];
    msg_t         sentq [$];
    int           crc_errors = 0;
    int           retry_reqs_sent = 0;
    int           retry_acks_sent = 0;
    int           retry_reqs_seen = 0;
    int           resets = 0;
    int           viral_idles_sent = 0;

    function new(string name, bit device);
      this.name   = name;
      this.device = device;
      link_reset();
      resets = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Link reset
    // ------------------------------------------------------------------------
    function void link_reset();
      up                = 0;
      next_seq          = 0;
      oldest            = 0;
      outstanding       = 0;
      data_q.delete();
      ack_owed          = 0;
      replaying         = 0;
      replay_left       = 0;
      replay_group_left = 0;
      idles_left        = 0;
      eseq              = 0;
      rx_any            = 0;
      ack_pending       = 0;
      rx_wait           = 0;
      resumed           = 0;
      req_num           = 0;
      req_numbered      = 0;
      replay_first      = 0;
      unacked_rx        = 0;
      accepted          = 0;
      acked_abs         = 0;
      req_owed          = 0;
      req_timer         = 0;
      series_reqs       = 0;
      retrain_wanted    = 0;
      group.delete();
      data_owed         = 0;
      data_index        = 0;
      peer_viral        = 0;
      crd_tx0           = 0;
      crd_tx1           = 0;
      granted0          = 0;
      granted1          = 0;
      grant_pend0       = device ? window0 : 0;
      grant_pend1       = device ? window1 : 0;
      resets++;
    endfunction

    // Both sides request a retry from their expected sequence on exit from
    // Recovery, so a flit lost there is replayed. The retry number moves on
    // here rather than when the request goes out, because a RETRY_ACK offered
    // before Recovery can arrive first, behind a data group of ours, and must
    // not end the wait.
    function void retrain_exit();
      rx_wait        = 1;
      req_owed       = 1;
      series_reqs    = 0;
      retrain_wanted = 0;
      if (!req_numbered) begin
        req_num++;
        req_numbered = 1;
      end
    endfunction

    // A RETRY_ACK owed at the entry into Recovery is dropped, because the
    // block asks again at the exit.
    function void retrain_enter();
      ack_owed   = 0;
      idles_left = 0;
    endfunction

    // At most retry_limit requests of one series (once for 0 or 1) go out
    // before Recovery is asked for. With 3 and the request at the exit, the
    // four retry numbers of a series differ, so an answer that survives
    // Recovery in the PCS cannot end the wait for the exit's request.
    function void tick();
      if (rx_wait && !req_owed && req_timer > 0) begin
        req_timer--;
        if (req_timer == 0) begin
          if (series_reqs >= (retry_limit > 1 ? retry_limit : 1))
            retrain_wanted = 1;
          else
            req_owed = 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    function bit data_class(input int cls, input bit toward_device);
      return toward_device ? cls == CLS_RWD : cls == CLS_DRS;
    endfunction

    function void take_ack(input flit_hdr_t h);
      int span;
      if (!h.ack_valid)
        return;
      span = int'(8'(h.ack_seq - oldest));
      if (span < outstanding) begin
        oldest      = h.ack_seq + 8'd1;
        outstanding = int'(8'(next_seq - oldest));
      end
    endfunction

    function void take_credits(input flit_hdr_t h);
      crd_tx0 += int'(h.crd0);
      crd_tx1 += int'(h.crd1);
      if (!device && (crd_tx0 > window0 || crd_tx1 > window1))
        bench_fail($sformatf("%s: credit overflow, Req %0d of %0d, RwD %0d of %0d",
                             name, crd_tx0, window0, crd_tx1, window1));
    endfunction

    function void deliver_group();
      foreach (group[i])
        rxq.push_back(group[i]);
      group.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Receive one flit from the peer
    // ------------------------------------------------------------------------
    function void rx_flit(input logic [527:0] f);
      flit_hdr_t h;
      h = get_fh(f);

      if (!crc_good(f)) begin
        crc_errors++;
        if (!rx_wait) begin
          rx_wait      = 1;
          req_owed     = 1;
          series_reqs  = 0;
        end
        return;
      end
      up = 1;

      // The peer fills the gap before a replay with idles even when the
      // replay resumes inside a data group, so clean control flits there are
      // not taken as data.
      if (!rx_wait && resumed && data_owed > 0 && is_ctl(f) && ctl_clean(f) && ctl_kind(f) != KIND_LLCRD &&
          ctl_kind(f) != KIND_INIT) begin
        if (ctl_kind(f) == KIND_RETRY_REQ)
          take_retry_req(h.eseq, h.retry);
        return;
      end

      // data flit by framing
      if (!rx_wait && data_owed > 0) begin
        resumed = 0;
        group[data_index].line = f[511:0];
        data_index++;
        while (data_index < group.size() && !has_line(group[data_index].hdr))
          data_index++;
        data_owed--;
        eseq++;
        accepted++;
        unacked_rx++;
        rx_any      = 1;
        ack_pending = 1;
        if (data_owed == 0)
          deliver_group();
        return;
      end

      if (is_ctl(f) && ctl_clean(f)) begin
        if (h.viral)
          peer_viral = 1;
        if (ctl_kind(f) == KIND_RETRY_REQ) begin
          take_retry_req(h.eseq, h.retry);
          return;
        end
        if (ctl_kind(f) == KIND_RETRY_ACK) begin
          if (rx_wait && h.eseq == eseq && h.retry == req_num && !req_numbered) begin
            rx_wait        = 0;
            req_owed       = 0;
            resumed        = 1;
            series_reqs    = 0;
            retrain_wanted = 0;
          end else
            acks_discarded++;
          return;
        end
      end

      if (rx_wait)
        return;

      if (is_ctl(f)) begin
        if (!ctl_clean(f))
          return;
        if (ctl_kind(f) == KIND_LLCRD) begin
          resumed = 0;
          eseq++;
          accepted++;
          unacked_rx++;
          rx_any = 1;
          take_ack(h);
          take_credits(h);
        end
        return;
      end

      // header flit
      resumed = 0;
      if (h.viral)
        peer_viral = 1;
      eseq++;
      accepted++;
      unacked_rx++;
      rx_any      = 1;
      ack_pending = 1;
      take_ack(h);
      take_credits(h);
      group.delete();
      data_owed  = 0;
      for (int k = 0; k < 4; k++) begin
        msg_t m;
        int   cls;
        m.hdr         = f[128*k+32 +: 96];
        m.line        = '0;
        m.beat_poison = '0;
        m.id          = -1;
        m.epoch       = 0;
        m.lossable    = 0;
        cls           = msg_class(m.hdr);
        if (cls == CLS_EMPTY)
          continue;
        if (!device) begin
          if (cls != CLS_NDR && cls != CLS_DRS)
            bench_fail($sformatf("%s: slot %0d of a received header flit has class %0d", name, k, cls));
          if (cls == CLS_NDR) begin
            if (granted0 <= 0)
              bench_fail($sformatf("%s: NDR received without an NDR credit", name));
            granted0--;
          end else begin
            if (granted1 <= 0)
              bench_fail($sformatf("%s: DRS received without a DRS credit", name));
            granted1--;
          end
        end else begin
          if (cls != CLS_REQ && cls != CLS_RWD)
            continue;
          if (cls == CLS_REQ)
            grant_pend0++;
          else
            grant_pend1++;
        end
        if (data_class(cls, device))
          data_owed++;
        group.push_back(m);
      end
      data_index = 0;
      while (data_index < group.size() && !has_line(group[data_index].hdr))
        data_index++;
      if (data_owed == 0)
        deliver_group();
    endfunction

    function void take_retry_req(input logic [7:0] e, input logic [1:0] num);
      int span;
      retry_reqs_seen++;
      span = int'(8'(e - oldest));
      if (span > outstanding) begin
        stray_retry_reqs++;
        return;
      end
      ack_num     = num;
      idles_left  = replay_idles;
      oldest      = e;
      outstanding = int'(8'(next_seq - oldest));
      ack_owed    = 1;
      ack_eseq    = e;
    endfunction

    // ------------------------------------------------------------------------
    // Transmit: one flit for a cycle in which the PCS moves flits
    // ------------------------------------------------------------------------
    function logic [527:0] stamp_header(input logic [511:0] p, input bit ctl, input int kind);
      flit_hdr_t h;
      int        c0, c1;
      h = '0;
      h.ctl       = ctl;
      h.kind      = ctl ? 3'(kind) : 3'd0;
      h.viral     = viral;
      h.ack_valid = rx_any;
      h.ack_seq   = rx_any ? eseq - 8'd1 : 8'd0;
      if (!device) begin
        if (!grant_hold) begin
          grant_pend0 = grant_target0 - granted0;
          grant_pend1 = grant_target1 - granted1;
          if (grant_pend0 < 0) grant_pend0 = 0;
          if (grant_pend1 < 0) grant_pend1 = 0;
        end else begin
          grant_pend0 = 0;
          grant_pend1 = 0;
        end
      end
      c0 = grant_pend0 > 15 ? 15 : grant_pend0;
      c1 = grant_pend1 > 15 ? 15 : grant_pend1;
      h.crd0 = 4'(c0);
      h.crd1 = 4'(c1);
      grant_pend0 -= c0;
      grant_pend1 -= c1;
      granted0    += c0;
      granted1    += c1;
      ack_pending  = 0;
      unacked_rx   = 0;
      acked_abs    = accepted;
      p[31:0] = h;
      return seal(p);
    endfunction

    // retry_left holds the data flits that still follow an entry in its group, so
    // a replay that starts inside a group keeps the group together.
    function int unacked_protocol();
      int n;
      n = 0;
      for (int i = 0; i < outstanding; i++) begin
        logic [7:0] s;
        s = oldest + 8'(i);
        if (retry_data[s] || !is_ctl(retry_flits[s]))
          n++;
      end
      return n;
    endfunction

    // A replayed H or LLCRD carries the current acknowledgment and a new CRC,
    // and keeps its credits, messages and viral bit.
    function logic [527:0] replay_flit(input logic [7:0] seq);
      logic [527:0] f;
      flit_hdr_t    h;
      f = retry_flits[seq];
      if (retry_data[seq])
        return f;
      h           = get_fh(f);
      h.ack_valid = rx_any;
      h.ack_seq   = rx_any ? eseq - 8'd1 : 8'd0;
      ack_pending = 0;
      unacked_rx  = 0;
      acked_abs   = accepted;
      f[31:0]     = h;
      return seal(f[511:0]);
    endfunction

    function void send_retryable(input logic [527:0] f, input int left, input bit is_data);
      retry_flits[next_seq]  = f;
      retry_left[next_seq] = left;
      retry_data[next_seq] = is_data;
      next_seq++;
      outstanding++;
    endfunction

    function bit grants_wanted();
      int p0, p1;
      if (device)
        return grant_pend0 > 0 || grant_pend1 > 0;
      if (grant_hold)
        return 0;
      p0 = grant_target0 - granted0;
      p1 = grant_target1 - granted1;
      return p0 >= grant_batch || p1 >= grant_batch ||
             (p0 > 0 && granted0 < grant_batch) || (p1 > 0 && granted1 < grant_batch);
    endfunction

    function int pick_class();
      bit ok0, ok1;
      ok0 = txq0.size() > 0 && crd_tx0 > 0;
      ok1 = txq1.size() > 0 && crd_tx1 > 0;
      if (ok0 && ok1)
        return $urandom_range(0, 1);
      if (ok0)
        return 0;
      if (ok1)
        return 1;
      return -1;
    endfunction

    function bit build_header(output logic [527:0] f);
      logic [511:0] p;
      msg_t         slot_msg [4];
      bit           used [4];
      int           nmsg, want, ndata, pos;
      int           order [4];
      p    = '0;
      nmsg = 0;
      for (int k = 0; k < 4; k++)
        used[k] = 0;
      want = $urandom_range(1, max_msgs);
      while (nmsg < want) begin
        int   c;
        msg_t m;
        c = pick_class();
        if (c < 0)
          break;
        ndata = 0;
        for (int k = 0; k < nmsg; k++)
          if (has_line(slot_msg[k].hdr))
            ndata++;
        if (outstanding + 1 + ndata + (c == 1 ? 1 : 0) > 255)
          break;
        if (c == 0) begin
          m = txq0.pop_front();
          crd_tx0--;
        end else begin
          m = txq1.pop_front();
          crd_tx1--;
        end
        slot_msg[nmsg] = m;
        nmsg++;
      end
      if (nmsg == 0)
        return 0;

      // slot positions, in message order
      for (int k = 0; k < 4; k++)
        order[k] = k;
      if (spread_slots && nmsg < 4) begin
        int chosen [$];
        for (int k = 0; k < 4; k++)
          chosen.push_back(k);
        chosen.shuffle();
        chosen = chosen[0:nmsg-1];
        chosen.sort();
        foreach (chosen[i])
          order[i] = chosen[i];
      end
      for (int i = 0; i < nmsg; i++) begin
        pos = order[i];
        used[pos] = 1;
        p[128*pos+32 +: 96] = slot_msg[i].hdr;
        sentq.push_back(slot_msg[i]);
      end
      if (!device && junk_pct > 0)
        for (int k = 0; k < 4; k++)
          if (!used[k] && $urandom_range(0, 99) < junk_pct) begin
            int jc;
            jc = $urandom_range(3, 7);
            p[128*k+32 +: 96] = make_hdr(jc, 0, 16'hFFFF);
          end

      ndata = 0;
      for (int i = 0; i < nmsg; i++)
        if (has_line(slot_msg[i].hdr)) begin
          data_q.push_back(seal(slot_msg[i].line));
          ndata++;
        end
      f = stamp_header(p, 0, 0);
      send_retryable(f, ndata, 0);
      return 1;
    endfunction

    // IDLE flits made viral on their own until the next RETRY_ACK, which a
    // receiver waiting for a retry must discard without taking the viral bit.
    function logic [527:0] idle_flit();
      if (viral_idle)
        viral_idles_sent++;
      return ctl_flit(KIND_IDLE, viral || viral_idle, 0, 0, 0, 0, 0, 0);
    endfunction

    function bit next_flit(output logic [527:0] f);
      f           = '0;
      last_replay = 0;

      // data flits of the current group go back to back
      if (data_q.size() > 0) begin
        if (gap_pct > 0 && $urandom_range(0, 99) < gap_pct)
          return 0;
        f = data_q.pop_front();
        send_retryable(f, data_q.size(), 1);
        return 1;
      end
      if (replay_group_left > 0) begin
        f = replay_flit(replay_ptr);
        last_replay = 1;
        replay_ptr++;
        replay_left--;
        replay_group_left--;
        if (replay_left == 0)
          replaying = 0;
        return 1;
      end

      if (gap_pct > 0 && $urandom_range(0, 99) < gap_pct)
        return 0;

      if (replay_first && replay_left > 0) begin
        replay_first = 0;
        f = replay_flit(replay_ptr);
        last_replay = 1;
        replay_group_left = retry_left[replay_ptr];
        replay_ptr++;
        replay_left--;
        if (replay_left == 0)
          replaying = 0;
        return 1;
      end
      if (ack_owed && idles_left > 0) begin
        idles_left--;
        f = idle_flit();
        return 1;
      end
      if (ack_owed) begin
        ack_owed    = 0;
        viral_idle  = 0;
        f           = ctl_flit(KIND_RETRY_ACK, viral, 0, 0, 0, 0, ack_eseq, ack_num);
        replay_ptr  = ack_eseq;
        replay_left = int'(8'(next_seq - ack_eseq));
        replaying   = replay_left > 0;
        replay_first = replaying;
        // a replay from inside a data group finishes that group first
        if (replaying && retry_data[replay_ptr]) begin
          replay_group_left = retry_left[replay_ptr] + 1;
          replay_first      = 0;
        end
        retry_acks_sent++;
        return 1;
      end
      if (req_owed) begin
        req_owed  = 0;
        req_timer = retry_timeout;
        series_reqs++;
        retry_reqs_sent++;
        if (!req_numbered)
          req_num++;
        req_numbered = 0;
        acked_abs = accepted;
        f = ctl_flit(KIND_RETRY_REQ, viral, 0, 0, 0, 0, eseq, req_num);
        return 1;
      end
      if (replaying) begin
        f = replay_flit(replay_ptr);
        last_replay = 1;
        replay_group_left = retry_left[replay_ptr];
        replay_ptr++;
        replay_left--;
        if (replay_left == 0)
          replaying = 0;
        return 1;
      end
      if (!up) begin
        f = ctl_flit(KIND_INIT, viral, 0, 0, 0, 0, 0, 0);
        return 1;
      end
      if (!hold_new && !hold_acks && outstanding < 254 && build_header(f))
        return 1;
      if (!hold_acks && outstanding < 255 && (ack_pending || unacked_rx >= 32 || grants_wanted())) begin
        logic [511:0] p;
        p = '0;
        f = stamp_header(p, 1, KIND_LLCRD);
        send_retryable(f, 0, 0);
        return 1;
      end
      f = idle_flit();
      return 1;
    endfunction

  endclass

endpackage
