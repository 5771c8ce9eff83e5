// ============================================================================
// tb_scoreboard.sv  Expected message order at both ports
// ============================================================================
`timescale 1ns/1ps

package tb_score_pkg;
  import tb_flit_pkg::*;

  localparam int Q_REQ = 0;
  localparam int Q_RWD = 1;
  localparam int Q_S2M = 2;

  class scoreboard;

    // Expected messages per class, oldest first. A message marked lossable
    // was inside the block when a reset emptied it, so it may be missing,
    // but never out of order or duplicated.
    msg_t exp_req [$];
    msg_t exp_rwd [$];
    msg_t exp_s2m [$];
    int   link_epoch;
    bit   lossy;
    msg_t by_tag [int];

    int   sent      [3];
    int   delivered [3];
    int   lost      [3];
    int   dropped_stale;

    // Separate queues, because an array of queues kept only its last entry
    // in the simulator.
    function int qsize(input int q);
      case (q)
        Q_REQ:   return exp_req.size();
        Q_RWD:   return exp_rwd.size();
        default: return exp_s2m.size();
      endcase
    endfunction

    function msg_t qget(input int q, input int i);
      case (q)
        Q_REQ:   return exp_req[i];
        Q_RWD:   return exp_rwd[i];
        default: return exp_s2m[i];
      endcase
    endfunction

    function void qpush(input int q, input msg_t m);
      case (q)
        Q_REQ:   exp_req.push_back(m);
        Q_RWD:   exp_rwd.push_back(m);
        default: exp_s2m.push_back(m);
      endcase
    endfunction

    function msg_t qpop(input int q);
      case (q)
        Q_REQ:   return exp_req.pop_front();
        Q_RWD:   return exp_rwd.pop_front();
        default: return exp_s2m.pop_front();
      endcase
    endfunction

    function void qmark(input int q);
      case (q)
        Q_REQ:   foreach (exp_req[i]) exp_req[i].lossable = 1;
        Q_RWD:   foreach (exp_rwd[i]) exp_rwd[i].lossable = 1;
        default: foreach (exp_s2m[i]) exp_s2m[i].lossable = 1;
      endcase
    endfunction

    function new();
      link_epoch    = 0;
      lossy         = 0;
      dropped_stale = 0;
      for (int i = 0; i < 3; i++) begin
        sent[i]      = 0;
        delivered[i] = 0;
        lost[i]      = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // M2S: host to emulator
    // ------------------------------------------------------------------------
    function void host_sent(input msg_t m);
      int q;
      q = msg_class(m.hdr) == CLS_REQ ? Q_REQ : Q_RWD;
      m.lossable = lossy;
      qpush(q, m);
      by_tag[msg_tag(m.hdr)] = m;
      sent[q]++;
    endfunction

    function bit take(input int q, input logic [95:0] hdr, input logic [511:0] line,
                      input bit check_line, output msg_t m);
      while (qsize(q) > 0) begin
        if (qget(q, 0).hdr == hdr) begin
          m = qpop(q);
          if (check_line && m.line != line)
            bench_fail($sformatf("%s tag %04h: line data differs", q == Q_S2M ? "S2M" : "M2S",
                                 msg_tag(hdr)));
          delivered[q]++;
          return 1;
        end
        if (!qget(q, 0).lossable)
          return 0;
        void'(qpop(q));
        lost[q]++;
      end
      return 0;
    endfunction

    function msg_t emu_header(input logic [95:0] hdr, input bit poison_pin);
      msg_t m;
      int   cls;
      int   q;
      cls = msg_class(hdr);
      if (poison_pin !== hdr[3])
        bench_fail($sformatf("emu_m2s_hdr_poison %0b differs from header bit 3", poison_pin));
      if (cls != CLS_REQ && cls != CLS_RWD)
        bench_fail($sformatf("M2S header of class %0d at the emulator port", cls));
      q = cls == CLS_REQ ? Q_REQ : Q_RWD;
      if (!take(q, hdr, '0, 0, m)) begin
        if (qsize(q) == 0)
          bench_fail($sformatf("M2S %s tag %04h at the emulator was not expected (duplicate or invented)",
                               q == Q_REQ ? "Req" : "RwD", msg_tag(hdr)));
        else begin
          bench_fail($sformatf("M2S %s order: got tag %04h, expected tag %04h",
                               q == Q_REQ ? "Req" : "RwD", msg_tag(hdr), msg_tag(qget(q, 0).hdr)));
        end
      end
      return m;
    endfunction

    // ------------------------------------------------------------------------
    // S2M: emulator to host
    // ------------------------------------------------------------------------
    // The block folds line poison into the DRS header's poison bit.
    function void emu_gave(input msg_t m);
      if (m.epoch != link_epoch) begin
        dropped_stale++;
        return;
      end
      m.hdr[3] = m.hdr[3] | m.pin_poison;
      if (msg_class(m.hdr) == CLS_DRS)
        m.hdr[3] = m.hdr[3] | (|m.beat_poison);
      m.lossable = lossy;
      qpush(Q_S2M, m);
      sent[Q_S2M]++;
    endfunction

    function void host_got(input msg_t m);
      msg_t e;
      if (!take(Q_S2M, m.hdr, m.line, msg_class(m.hdr) == CLS_DRS, e)) begin
        if (qsize(Q_S2M) == 0)
          bench_fail($sformatf("S2M class %0d tag %04h at the host was not expected (late, duplicate or invented)",
                               msg_class(m.hdr), msg_tag(m.hdr)));
        else
          bench_fail($sformatf("S2M order: got class %0d tag %04h, expected class %0d tag %04h",
                               msg_class(m.hdr), msg_tag(m.hdr),
                               msg_class(qget(Q_S2M, 0).hdr), msg_tag(qget(Q_S2M, 0).hdr)));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    function void mark_lossable(input int q);
      qmark(q);
    endfunction

    // Everything the host sent may be lost, and nothing given before the
    // reset can reach the host after it.
    function void link_reset();
      link_epoch++;
      mark_lossable(Q_REQ);
      mark_lossable(Q_RWD);
      lost[Q_S2M] += exp_s2m.size();
      exp_s2m.delete();
    endfunction

    function void emu_reset();
      mark_lossable(Q_REQ);
      mark_lossable(Q_RWD);
      mark_lossable(Q_S2M);
    endfunction

    function int owed(input int q);
      int n;
      n = 0;
      for (int i = 0; i < qsize(q); i++)
        if (!qget(q, i).lossable)
          n++;
      return n;
    endfunction

    function int all_owed();
      return owed(Q_REQ) + owed(Q_RWD) + owed(Q_S2M);
    endfunction

    function string summary();
      return $sformatf("Req %0d/%0d RwD %0d/%0d S2M %0d/%0d delivered, lost in resets %0d/%0d/%0d, stale %0d",
                       delivered[Q_REQ], sent[Q_REQ], delivered[Q_RWD], sent[Q_RWD],
                       delivered[Q_S2M], sent[Q_S2M], lost[Q_REQ], lost[Q_RWD], lost[Q_S2M],
                       dropped_stale);
    endfunction

  endclass

endpackage
