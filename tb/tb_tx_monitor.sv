// ============================================================================
// tb_tx_monitor.sv  Checker of the block's transmitted flit stream
// ============================================================================
`timescale 1ns/1ps

package tb_monitor_pkg;
  import tb_flit_pkg::*;

  localparam int CAT_H         = 0;
  localparam int CAT_D         = 1;
  localparam int CAT_LLCRD     = 2;
  localparam int CAT_RETRY_REQ = 3;
  localparam int CAT_RETRY_ACK = 4;
  localparam int CAT_OTHER     = 5;
  localparam int CAT_REPLAY    = 6;
  localparam int CAT_ANY       = 7;

  localparam int MODE_NEW    = 0;
  localparam int MODE_GAP    = 1;
  localparam int MODE_REPLAY = 2;

  // Sees every flit the PCS takes from the block before any corruption,
  // numbers the retryable ones itself and holds each replay to the flit
  // first sent, apart from the refreshed acknowledgment of H and LLCRD.
  class tx_monitor;

    localparam logic [527:0] ACK_FIELDS = 528'h3FE0;
    localparam logic [527:0] CRC_FIELD  = {16'hFFFF, 512'h0};

    logic [527:0] store [256];
    int           left [256];
    bit           dflag [256];
    logic [7:0]   next = '0;
    int           mode = 0;
    logic [7:0]   rp = '0;
    logic [7:0]   rend = '0;
    int           data_owed = 0;

    int           retry_reqs = 0;
    int           retry_acks = 0;
    int           new_flits = 0;
    longint       new_retryable = 0;
    int           replayed = 0;
    longint       last_req_cycle = 0;
    int           req_gap_min = 0;
    int           req_gap_max = 0;
    logic [7:0]   last_req_eseq = '0;

    // protocol flit rate window
    bit           measure = 0;
    longint       rate_first = 0;
    longint       rate_last = 0;
    int           rate_count = 0;

    // viral state expected of new flits, and the viral ones counted
    bit           viral_must = 0;
    bit           viral_mustnot = 0;
    int           viral_flits = 0;

    // category of the last flit, for the PCS model's corruption
    int           last_cat = 0;

    // acknowledgment last sent, and the host's next sequence number
    bit           ack_sent_valid = 0;
    logic [7:0]   ack_sent_seq = '0;
    logic [7:0]   peer_next = '0;
    int           ack_refreshed = 0;

    function new();
      reset();
    endfunction

    function void reset();
      next                 = 0;
      new_retryable        = 0;
      mode                 = MODE_NEW;
      data_owed            = 0;
      last_req_cycle       = -1;
      req_gap_min          = 1 << 30;
      req_gap_max          = 0;
      viral_must           = 0;
      viral_mustnot        = 0;
      ack_sent_valid       = 0;
      ack_sent_seq         = 0;
    endfunction

    // Every H and LLCRD, replayed ones included, carries the current
    // acknowledgment: never older than the last one sent and never beyond the
    // last flit the host has sent.
    function void check_ack(input logic [527:0] f, input bit replay);
      flit_hdr_t h;
      int        step;
      int        room;
      h = get_fh(f);
      if (ack_sent_valid) begin
        if (!h.ack_valid)
          bench_fail($sformatf("%s%s flit from the block without ack_valid after acknowledgments were sent",
                               replay ? "replayed " : "", kind_name(f)));
        step = int'(8'(h.ack_seq - ack_sent_seq));
        room = int'(8'(peer_next - 8'd1 - ack_sent_seq));
        if (step > room)
          bench_fail($sformatf("%s%s flit from the block acknowledges %0d after %0d was sent, the host's last flit is %0d",
                               replay ? "replayed " : "", kind_name(f), h.ack_seq, ack_sent_seq,
                               8'(peer_next - 8'd1)));
      end
      if (h.ack_valid) begin
        ack_sent_valid = 1;
        ack_sent_seq   = h.ack_seq;
      end
    endfunction

    function int drs_slots(input logic [527:0] f);
      int n;
      n = 0;
      for (int k = 0; k < 4; k++)
        if (f[128*k+32 +: 3] == 3'(CLS_DRS))
          n++;
      return n;
    endfunction

    function void count_rate(input longint cycle);
      if (!measure)
        return;
      if (rate_count == 0)
        rate_first = cycle;
      rate_last = cycle;
      rate_count++;
    endfunction

    function int rate();
      if (rate_count < 2)
        return 0;
      return int'((longint'(rate_count) * 1000) / (rate_last - rate_first + 1));
    endfunction

    function void retryable(input logic [527:0] f, input longint cycle, input bit is_data);
      if (mode == MODE_GAP)
        mode = MODE_REPLAY;
      if (mode == MODE_REPLAY) begin
        last_cat = CAT_REPLAY;
        if (dflag[rp] && f !== store[rp])
          bench_fail($sformatf("replayed D flit %0d differs from the flit first sent with that number", rp));
        if (!dflag[rp]) begin
          if ((f & ~(ACK_FIELDS | CRC_FIELD)) !== (store[rp] & ~(ACK_FIELDS | CRC_FIELD)))
            bench_fail($sformatf("replayed flit %0d differs outside ack_valid and ack_seq from the flit first sent (%s against %s)",
                                 rp, is_data ? "D" : kind_name(f), kind_name(store[rp])));
          if (f[13:5] !== store[rp][13:5])
            ack_refreshed++;
          check_ack(f, 1);
        end
        data_owed = left[rp];
        rp++;
        replayed++;
        if (rp == rend && data_owed == 0)
          mode = MODE_NEW;
        return;
      end
      if (!is_data && !is_ctl(f))
        data_owed = drs_slots(f);
      last_cat    = is_data ? CAT_D : is_ctl(f) ? CAT_LLCRD : CAT_H;
      if (!is_data)
        check_ack(f, 0);
      store[next] = f;
      left[next]  = data_owed;
      dflag[next] = is_data;
      next++;
      new_retryable++;
      if (is_data || !is_ctl(f)) begin
        new_flits++;
        count_rate(cycle);
      end
    endfunction

    // Replayed flits keep the viral bit they were first sent with, so only
    // new flits are held to the viral state.
    function void note_fields(input logic [527:0] f, input bit replay);
      flit_hdr_t h;
      h = get_fh(f);
      if (replay)
        return;
      if (h.viral)
        viral_flits++;
      if (viral_must && !h.viral)
        bench_fail($sformatf("%s flit from the block without viral while the block must be viral", kind_name(f)));
      if (viral_mustnot && h.viral)
        bench_fail($sformatf("%s flit from the block is viral with no cause since its link reset", kind_name(f)));
    endfunction

    // next flit taken is a data flit by framing
    function bit data_next();
      return data_owed > 0 || (mode == MODE_GAP && dflag[rp]);
    endfunction

    // ------------------------------------------------------------------------
    // One flit from the block
    // ------------------------------------------------------------------------
    function void observe(input logic [527:0] f, input longint cycle);
      flit_hdr_t h;
      h = get_fh(f);

      if (!crc_good(f))
        bench_fail("flit from the block has a bad CRC");

      if (data_owed > 0) begin
        data_owed--;
        retryable(f, cycle, 1);
        return;
      end

      // the first replayed flit follows RETRY_ACK directly
      if (mode == MODE_GAP) begin
        if (!dflag[rp] && is_ctl(f) && ctl_kind(f) != KIND_LLCRD)
          bench_fail($sformatf("%s flit between RETRY_ACK and the first replayed flit", kind_name(f)));
        note_fields(f, 1);
        retryable(f, cycle, dflag[rp]);
        return;
      end

      // a replay may start inside a data group
      if (mode == MODE_REPLAY && !(is_ctl(f) && ctl_clean(f) && ctl_kind(f) != KIND_LLCRD)) begin
        note_fields(f, 1);
        retryable(f, cycle, dflag[rp]);
        return;
      end

      if (is_ctl(f)) begin
        if (!ctl_clean(f))
          bench_fail($sformatf("%s control flit from the block has bits set outside the fields of its kind", kind_name(f)));
        note_fields(f, 0);
        last_cat = ctl_kind(f) == KIND_RETRY_REQ ? CAT_RETRY_REQ :
                   ctl_kind(f) == KIND_RETRY_ACK ? CAT_RETRY_ACK : CAT_OTHER;
        case (ctl_kind(f))
          KIND_LLCRD:
            retryable(f, cycle, 0);
          KIND_RETRY_REQ: begin
            if (last_req_cycle >= 0 && h.eseq == last_req_eseq) begin
              int gap;
              gap = int'(cycle - last_req_cycle);
              if (gap < req_gap_min) req_gap_min = gap;
              if (gap > req_gap_max) req_gap_max = gap;
            end
            last_req_cycle = cycle;
            last_req_eseq  = h.eseq;
            retry_reqs++;
          end
          KIND_RETRY_ACK: begin
            retry_acks++;
            rp   = h.eseq;
            rend = next;
            mode = rp == rend ? MODE_NEW : MODE_GAP;
          end
          KIND_INIT:
            if (mode == MODE_REPLAY)
              bench_fail("INIT flit from the block inside a replay");
          default: ;
        endcase
        return;
      end

      // header flit
      note_fields(f, 0);
      if (h.kind != 0 || h.eseq != 0 || h.retry != 0)
        bench_fail("header flit from the block has nonzero kind, eseq or retry bits");
      for (int k = 1; k < 4; k++)
        if (f[128*k +: 32] != '0)
          bench_fail($sformatf("header flit from the block has nonzero aux bits in slot %0d", k));
      for (int k = 0; k < 4; k++) begin
        int c;
        c = int'(f[128*k+32 +: 3]);
        if (c != CLS_EMPTY && c != CLS_NDR && c != CLS_DRS)
          bench_fail($sformatf("header flit from the block has class %0d in slot %0d", c, k));
      end
      retryable(f, cycle, 0);
    endfunction

  endclass

endpackage
