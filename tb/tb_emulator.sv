// ============================================================================
// tb_emulator.sv  Emulator model for the valid/ready port
// ============================================================================
`timescale 1ns/1ps

package tb_emu_pkg;
  import tb_flit_pkg::*;
  import tb_score_pkg::*;

  class emulator;

    scoreboard sb;

    // ------------------------------------------------------------------------
    // Knobs
    // ------------------------------------------------------------------------
    int  hdr_ready_pct   = 100;
    int  dat_ready_pct   = 100;
    bit  stall           = 0;
    int  delay_min       = 0;
    int  delay_max       = 0;
    bit  random_order    = 0;
    int  s2m_gap_pct     = 0;
    bit  hold_hdr        = 0;
    bit  hold_dat        = 0;
    bit  hold_answers    = 0;
    int  poison_pct      = 0;
    int  beat_poison_pct = 0;
    int  junk_pct        = 0;
    bit  viral_out       = 0;
    int  m2s_dat_budget  = -1;
    int  s2m_dat_budget  = -1;
    int  answer_class    = 0;
    int  answer_budget   = -1;
    logic [511:0] line_ones  = '0;
    logic [511:0] line_zeros = '0;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    msg_t   pend [$];
    longint pend_due [$];
    msg_t   hdr_seq [$];
    msg_t   line_seq [$];
    int     s2m_beat = 0;
    msg_t   line_wait [$];
    int     line_epoch [$];
    int     m2s_beat = 0;
    longint cyc = 0;
    bit     enabled = 0;

    // driven outputs
    bit           o_m2s_hdr_ready = 0;
    bit           o_m2s_dat_ready = 0;
    bit           o_s2m_hdr_valid = 0;
    logic [95:0]  o_s2m_hdr_data = '0;
    bit           o_s2m_hdr_poison = 0;
    bit           o_s2m_dat_valid = 0;
    logic [127:0] o_s2m_dat_data = '0;
    bit           o_s2m_dat_poison = 0;

    // counters and throughput
    int     taken_req = 0, taken_rwd = 0, lines_taken = 0, given = 0;
    bit     measure = 0;
    int     last_class = 0;
    longint m2s_first = 0, m2s_last = 0, s2m_first = 0, s2m_last = 0;
    int     m2s_beats = 0, s2m_beats = 0;

    function new(scoreboard sb);
      this.sb = sb;
      enabled = 0;
      cyc     = 0;
      clear();
    endfunction

    // The device restarts with the block's emulator domain, so requests it
    // holds are lost with the queues.
    function void clear();
      pend.delete();
      pend_due.delete();
      hdr_seq.delete();
      line_seq.delete();
      line_wait.delete();
      line_epoch.delete();
      s2m_beat         = 0;
      m2s_beat         = 0;
      o_m2s_hdr_ready  = enabled && !stall;
      o_m2s_dat_ready  = enabled && !stall;
      o_s2m_hdr_valid  = 0;
      o_s2m_hdr_data   = '0;
      o_s2m_hdr_poison = 0;
      o_s2m_dat_valid  = 0;
      o_s2m_dat_data   = '0;
      o_s2m_dat_poison = 0;
    endfunction

    function int owed();
      int n;
      n = pend.size();
      foreach (hdr_seq[i])
        if (hdr_seq[i].id >= 0)
          n++;
      return n;
    endfunction

    function int stale_owed();
      int n;
      n = 0;
      foreach (pend[i])
        if (pend[i].epoch != sb.link_epoch)
          n++;
      foreach (hdr_seq[i])
        if (hdr_seq[i].id >= 0 && hdr_seq[i].epoch != sb.link_epoch)
          n++;
      return n;
    endfunction

    function bit current_epoch(input logic [95:0] hdr);
      int t;
      t = msg_tag(hdr);
      if (!sb.by_tag.exists(t))
        return 0;
      return sb.by_tag[t].epoch == sb.link_epoch;
    endfunction

    // Poison comes on the pin, in header bit 3 or both, and the block must
    // take either.
    function msg_t answer(input msg_t req);
      msg_t r;
      bit   p;
      int   how;
      p   = $urandom_range(0, 99) < poison_pct;
      how = $urandom_range(0, 2);
      r   = req;
      r.pin_poison = p && how != 0;
      p            = p && how != 1;
      if (msg_class(req.hdr) == CLS_REQ) begin
        r.hdr  = make_hdr(CLS_DRS, p, msg_tag(req.hdr));
        r.line = (random_line() | line_ones) & ~line_zeros;
        for (int b = 0; b < 4; b++)
          r.beat_poison[b] = $urandom_range(0, 99) < beat_poison_pct;
      end else begin
        r.hdr         = make_hdr(CLS_NDR, p, msg_tag(req.hdr));
        r.line        = '0;
        r.beat_poison = '0;
      end
      r.hdr[75:24] = req.hdr[75:24];
      r.lossable   = 0;
      return r;
    endfunction

    // ------------------------------------------------------------------------
    // One eclk cycle, evaluated just before the rising edge
    // ------------------------------------------------------------------------
    function void step(input bit m2s_hdr_valid, input logic [95:0] m2s_hdr_data,
                       input bit m2s_hdr_poison, input bit m2s_dat_valid,
                       input logic [127:0] m2s_dat_data, input bit m2s_dat_poison,
                       input bit s2m_hdr_ready, input bit s2m_dat_ready);
      cyc++;
      if (!enabled)
        return;

      // M2S header
      if (m2s_hdr_valid && current_epoch(m2s_hdr_data) && stale_owed() > 0)
        bench_fail($sformatf("M2S header tag %04h offered while %0d responses to requests taken before the link reset are owed",
                             msg_tag(m2s_hdr_data), stale_owed()));
      if (m2s_hdr_valid && o_m2s_hdr_ready) begin
        msg_t m;
        int   other;
        // while both classes wait, the block alternates between them
        other = msg_class(m2s_hdr_data) == CLS_REQ ? Q_RWD : Q_REQ;
        if (measure && msg_class(m2s_hdr_data) == last_class && sb.qsize(other) > 0 &&
            $realtime - sb.qget(other, 0).sent_ns > 100.0)
          bench_fail($sformatf("two %s headers in a row while the other class waits",
                               last_class == CLS_REQ ? "Req" : "RwD"));
        last_class = msg_class(m2s_hdr_data);
        m = sb.emu_header(m2s_hdr_data, m2s_hdr_poison);
        m.epoch = sb.by_tag[msg_tag(m2s_hdr_data)].epoch;
        pend.push_back(m);
        pend_due.push_back(cyc + longint'($urandom_range(delay_min, delay_max)));
        if (msg_class(m.hdr) == CLS_RWD) begin
          line_wait.push_back(m);
          line_epoch.push_back(m.epoch);
          taken_rwd++;
        end else
          taken_req++;
      end

      // M2S data
      if (m2s_dat_valid && line_wait.size() == 0)
        bench_fail("M2S data beat offered with no RwD header taken ahead of it");
      if (m2s_dat_valid && o_m2s_dat_ready && line_wait.size() > 0) begin
        logic [127:0] want;
        bit           want_poison;
        want        = line_wait[0].line[128*m2s_beat +: 128];
        want_poison = line_wait[0].hdr[3];
        if (!(m2s_dat_data == want && m2s_dat_poison == want_poison) &&
            !(line_epoch[0] != sb.link_epoch && m2s_dat_poison && m2s_dat_data == '0))
          bench_fail($sformatf("M2S RwD tag %04h beat %0d: data or poison %0b differs (poison expected %0b)",
                               msg_tag(line_wait[0].hdr), m2s_beat, m2s_dat_poison, want_poison));
        if (measure) begin
          if (m2s_beats == 0)
            m2s_first = cyc;
          m2s_last = cyc;
          m2s_beats++;
        end
        if (m2s_dat_budget > 0)
          m2s_dat_budget--;
        m2s_beat++;
        if (m2s_beat == 4) begin
          m2s_beat = 0;
          void'(line_wait.pop_front());
          void'(line_epoch.pop_front());
          lines_taken++;
        end
      end

      // S2M header
      if (o_s2m_hdr_valid && s2m_hdr_ready) begin
        msg_t m;
        m = hdr_seq.pop_front();
        if (m.id >= 0) begin
          sb.emu_gave(m);
          given++;
        end
      end

      // S2M data
      if (o_s2m_dat_valid && s2m_dat_ready) begin
        if (measure) begin
          if (s2m_beats == 0)
            s2m_first = cyc;
          s2m_last = cyc;
          s2m_beats++;
        end
        if (s2m_dat_budget > 0)
          s2m_dat_budget--;
        s2m_beat++;
        if (s2m_beat == 4) begin
          s2m_beat = 0;
          void'(line_seq.pop_front());
        end
      end

      // answer one request a cycle
      if (!hold_answers && answer_budget != 0 && pend.size() > 0) begin
        int pick;
        pick = -1;
        if (answer_class != 0) begin
          foreach (pend[i])
            if (pick < 0 && msg_class(pend[i].hdr) == answer_class && pend_due[i] <= cyc)
              pick = i;
        end else if (random_order) begin
          int ready_idx [$];
          foreach (pend[i])
            if (pend_due[i] <= cyc)
              ready_idx.push_back(i);
          if (ready_idx.size() > 0)
            pick = ready_idx[$urandom_range(0, ready_idx.size() - 1)];
        end else if (pend_due[0] <= cyc)
          pick = 0;
        if (pick >= 0) begin
          msg_t r;
          r = answer(pend[pick]);
          pend.delete(pick);
          pend_due.delete(pick);
          if (answer_budget > 0)
            answer_budget--;
          hdr_seq.push_back(r);
          if (msg_class(r.hdr) == CLS_DRS)
            line_seq.push_back(r);
        end
      end
      if (junk_pct > 0 && $urandom_range(0, 999) < junk_pct * 10) begin
        msg_t j;
        int   jc;
        jc = $urandom_range(0, 4);
        jc = jc < 2 ? jc + 1 : jc + 3;
        j.hdr         = make_hdr(jc, 0, 16'hFFFE);
        j.line        = '0;
        j.beat_poison = '0;
        j.pin_poison  = 0;
        j.id          = -2;
        j.epoch       = sb.link_epoch;
        j.lossable    = 0;
        hdr_seq.push_back(j);
      end

      drive_next(o_s2m_hdr_valid && s2m_hdr_ready, o_s2m_dat_valid && s2m_dat_ready);
    endfunction

    // Offers stay up until taken, as the port's handshake requires
    function void drive_next(input bit hdr_moved, input bit dat_moved);
      o_m2s_hdr_ready = !stall && $urandom_range(0, 99) < hdr_ready_pct;
      o_m2s_dat_ready = !stall && m2s_dat_budget != 0 && $urandom_range(0, 99) < dat_ready_pct;

      if (!o_s2m_hdr_valid || hdr_moved) begin
        o_s2m_hdr_valid = 0;
        if (hdr_seq.size() > 0 && !hold_hdr && !(s2m_gap_pct > 0 && $urandom_range(0, 99) < s2m_gap_pct)) begin
          o_s2m_hdr_valid  = 1;
          o_s2m_hdr_data   = hdr_seq[0].hdr;
          o_s2m_hdr_poison = hdr_seq[0].pin_poison;
        end
      end

      if (!o_s2m_dat_valid || dat_moved) begin
        o_s2m_dat_valid = 0;
        if (line_seq.size() > 0 && !hold_dat && s2m_dat_budget != 0 && !(s2m_gap_pct > 0 && $urandom_range(0, 99) < s2m_gap_pct)) begin
          o_s2m_dat_valid  = 1;
          o_s2m_dat_data   = line_seq[0].line[128*s2m_beat +: 128];
          o_s2m_dat_poison = line_seq[0].beat_poison[s2m_beat];
        end
      end
    endfunction

    function int m2s_rate();
      if (m2s_beats < 2)
        return 0;
      return int'((longint'(m2s_beats) * 1000) / (m2s_last - m2s_first + 1));
    endfunction

    function int s2m_rate();
      if (s2m_beats < 2)
        return 0;
      return int'((longint'(s2m_beats) * 1000) / (s2m_last - s2m_first + 1));
    endfunction

  endclass

endpackage
