// ============================================================================
// cxlsa_tb.sv  Self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module cxlsa_tb;
  import tb_flit_pkg::*;
  import tb_score_pkg::*;
  import tb_partner_pkg::*;
  import tb_monitor_pkg::*;
  import tb_emu_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  localparam real SKEW      = 0.05;
  localparam real ECLK_NS   = 4.0;
  localparam real RCLK_NS   = 10.0;
  localparam real SCLK_NS   = 10.0;

  real    period_ns = 1.0;
  bit     test_phase = 0;

  logic         lclk32 = 0;
  logic         lclk16 = 0;
  logic         eclk   = 0;
  logic         rclk   = 0;
  logic         sclk   = 0;
  logic         pcs_rate16 = 0;
  logic         rst_lnk_n  = 0;
  logic         rst_emu_n  = 0;
  logic         rst_cfg_n  = 0;

  logic         lnk_rx_valid = 0;
  logic [527:0] lnk_rx_flit  = '0;
  logic         lnk_tx_valid;
  logic [527:0] lnk_tx_flit;
  logic         lnk_tx_ready = 0;
  logic         lnk_retrain  = 0;
  logic         lnk_rate16_sel;
  logic         lnk_ll_up;
  logic         lnk_retrain_req;

  logic         emu_m2s_hdr_valid;
  logic         emu_m2s_hdr_ready = 0;
  logic [95:0]  emu_m2s_hdr_data;
  logic         emu_m2s_hdr_poison;
  logic         emu_m2s_dat_valid;
  logic         emu_m2s_dat_ready = 0;
  logic [127:0] emu_m2s_dat_data;
  logic         emu_m2s_dat_poison;
  logic         emu_s2m_hdr_valid  = 0;
  logic         emu_s2m_hdr_ready;
  logic [95:0]  emu_s2m_hdr_data   = '0;
  logic         emu_s2m_hdr_poison = 0;
  logic         emu_s2m_dat_valid  = 0;
  logic         emu_s2m_dat_ready;
  logic [127:0] emu_s2m_dat_data   = '0;
  logic         emu_s2m_dat_poison = 0;
  logic         emu_m2s_viral;
  logic         emu_s2m_viral = 0;

  logic         cfg_req   = 0;
  logic         cfg_write = 0;
  logic [11:0]  cfg_addr  = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         scan_en   = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  cxlsa dut (
    .lclk32             (lclk32),
    .lclk16             (lclk16),
    .pcs_rate16         (pcs_rate16),
    .eclk               (eclk),
    .rclk               (rclk),
    .sclk               (sclk),
    .rst_lnk_n          (rst_lnk_n),
    .rst_emu_n          (rst_emu_n),
    .rst_cfg_n          (rst_cfg_n),
    .lnk_rx_valid       (lnk_rx_valid),
    .lnk_rx_flit        (lnk_rx_flit),
    .lnk_tx_valid       (lnk_tx_valid),
    .lnk_tx_flit        (lnk_tx_flit),
    .lnk_tx_ready       (lnk_tx_ready),
    .lnk_retrain        (lnk_retrain),
    .lnk_rate16_sel     (lnk_rate16_sel),
    .lnk_ll_up          (lnk_ll_up),
    .lnk_retrain_req    (lnk_retrain_req),
    .emu_m2s_hdr_valid  (emu_m2s_hdr_valid),
    .emu_m2s_hdr_ready  (emu_m2s_hdr_ready),
    .emu_m2s_hdr_data   (emu_m2s_hdr_data),
    .emu_m2s_hdr_poison (emu_m2s_hdr_poison),
    .emu_m2s_dat_valid  (emu_m2s_dat_valid),
    .emu_m2s_dat_ready  (emu_m2s_dat_ready),
    .emu_m2s_dat_data   (emu_m2s_dat_data),
    .emu_m2s_dat_poison (emu_m2s_dat_poison),
    .emu_s2m_hdr_valid  (emu_s2m_hdr_valid),
    .emu_s2m_hdr_ready  (emu_s2m_hdr_ready),
    .emu_s2m_hdr_data   (emu_s2m_hdr_data),
    .emu_s2m_hdr_poison (emu_s2m_hdr_poison),
    .emu_s2m_dat_valid  (emu_s2m_dat_valid),
    .emu_s2m_dat_ready  (emu_s2m_dat_ready),
    .emu_s2m_dat_data   (emu_s2m_dat_data),
    .emu_s2m_dat_poison (emu_s2m_dat_poison),
    .emu_m2s_viral      (emu_m2s_viral),
    .emu_s2m_viral      (emu_s2m_viral),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // lclk16 rises with every second lclk32 edge, as both come from the PCS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #(period_ns / 2);
    forever begin
      lclk32 = 1;
      lclk16 = 1;
      #(period_ns / 2) lclk32 = 0;
      #(period_ns / 2) lclk32 = 1;
      lclk16 = 0;
      #(period_ns / 2) lclk32 = 0;
      #(period_ns / 2);
    end
  end

  initial begin
    #1.7;
    forever begin
      eclk = 1;
      #(ECLK_NS / 2) eclk = 0;
      #(ECLK_NS / 2);
    end
  end

  initial begin
    #3.3;
    forever begin
      rclk = 1;
      #(RCLK_NS / 2) rclk = 0;
      #(RCLK_NS / 2);
    end
  end

  // The test-mode phase drives sclk itself once it starts
  initial
    while (!test_phase)
      #(SCLK_NS / 2) sclk = ~sclk;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  scoreboard   sb;
  link_partner host;
  tx_monitor   mon;
  emulator     emu;

  string  test_name;
  string  then_name;
  string  run_names [$];
  int     run_number = 0;
  bit     run_finished = 0;
  bit     trace = 0;
  longint most_unacked = 0;
  int     seed = 0;
  bit     checks_on = 0;
  int     tag_next = 0;
  longint link_cycle = 0;
  longint eclk_cycle = 0;

  // PCS model
  bit     tx_ready_q = 0;
  bit     tx_held = 0;
  logic [527:0] tx_held_flit = '0;
  int     tx_ready_pct = 0;
  bit     retrain_q = 0;
  bit     ll_up_q = 0;
  int     arm_rx_cat = 0;
  int     arm_rx_count = 0;
  int     arm_tx_cat = 0;
  int     arm_tx_count = 0;
  int     rx_err_pm = 0;
  int     tx_err_pm = 0;
  int     rx_corrupted = 0;
  int     tx_corrupted = 0;

  // host M2S burst rate
  bit     m2s_measure = 0;
  bit     m2s_counting = 0;
  longint m2s_first = 0;
  longint m2s_last = 0;
  int     m2s_count = 0;

  // acknowledgment latency
  bit     latency_measure = 0;
  bit     latency_retry = 0;
  longint latency_bad_cyc = -1;
  real    host_viral_at = -1.0;
  int     latency_seq [$];
  longint latency_cyc [$];
  longint latency_full [$];
  longint latency_bad_full = 0;
  longint full_cycles = 0;
  longint acked_in_flight = 0;
  longint acked_at_block = 0;
  int     latency_max = 0;
  int     latency_samples = 0;

  // Recovery entered a set number of cycles after the host's RETRY_REQ
  int     recovery_delay = -1;
  int     recovery_count = -1;
  bit     recovery_start = 0;
  int     recovery_acks = -1;
  bit     recovery_answered = 0;
  int     retrain_cycles = 0;
  bit     retrain_req_q = 0;

  // lnk_tx_ready held low for a run of cycles, started a set number of
  // cycles after the host's RETRY_REQ
  int     stall_delay = -1;
  int     stall_length = 0;
  int     stall_wait = -1;
  int     stall_left = 0;
  bit     stall_passes_ack = 0;

  // the host sends nothing while quiet
  bit     rx_quiet = 0;

  // host RETRY_REQs the block may still answer, as {eseq, retry}
  logic [9:0] host_reqs [$];

  // RETRY_ACK left offered at the pins when lnk_retrain rose
  bit           held_ack = 0;
  logic [527:0] held_ack_flit = '0;
  int           held_acks_withdrawn = 0;

  // single flits held by the PCS
  int           tx_hold_kind = -1;
  int           tx_hold_cycles = 0;
  int           tx_stall_left = 0;
  bit           tx_stall_recovery = 0;
  int           tx_exit_stall = 0;
  bit           rx_hold_ack = 0;
  bit           rx_stall = 0;
  bit           rx_stall_on_error = 0;
  bit           rx_stash = 0;
  logic [527:0] rx_stash_flit = '0;

  // Recovery on request of either link layer
  bit           recovery_on_request = 0;
  bit           serve_host_recovery = 1;
  longint       retrain_req_rise = -1;

  // Block RETRY_REQs taken at the pins, as {eseq, retry} and the number of
  // the edge that took them. lnk_retrain_req is kept as the edge after
  // which it is first high, so the two subtract to whole cycles.
  logic [9:0]   block_reqs [$];
  longint       block_req_cycles [$];

  // retrain() asks the PCS model to start Recovery at its next step
  bit     retrain_ask = 0;

  // data groups held to leave one retry entry for an LLCRD
  bit     window_watch = 0;
  int     window_groups_high = 0;

  // RwD lines the host may have in the block, for the credit rule
  bit     rwd_watch = 0;
  int     rwd_committed_max = 0;

  // host IDLEs made viral from a flit with a bad CRC on
  bit     discard_viral_arm = 0;

  // reset bookkeeping
  int     lnk_resets = 0;
  real    rst_lnk_fell_ns = -1.0;
  int     steps_at_reset_edge = 0;
  int     emu_resets = 0;

  // background traffic
  bit     traffic_on = 0;
  int     traffic_depth = 0;
  int     traffic_rwd_pct = 0;
  int     traffic_poison_pct = 0;

  // ==========================================================================
  // Messages from the host
  // ==========================================================================
  function automatic msg_t new_msg(input int cls, input int poison_pct);
    msg_t m;
    bit   p;
    p = $urandom_range(0, 99) < poison_pct;
    m.hdr         = make_hdr(cls, p, tag_next);
    m.line        = cls == CLS_RWD ? random_line() : '0;
    m.beat_poison = cls == CLS_RWD ? {4{p}} : 4'b0;
    m.pin_poison  = 0;
    m.sent_ns     = 0.0;
    m.id          = tag_next;
    m.epoch       = 0;
    m.lossable    = 0;
    tag_next++;
    if (tag_next >= 16'hFFF0)
      bench_fail("tag space used up");
    return m;
  endfunction

  function automatic void queue_msgs(input int nreq, input int nrwd, input int poison_pct);
    while (nreq + nrwd > 0) begin
      if ($urandom_range(1, nreq + nrwd) <= nrwd) begin
        host.txq1.push_back(new_msg(CLS_RWD, poison_pct));
        nrwd--;
      end else begin
        host.txq0.push_back(new_msg(CLS_REQ, poison_pct));
        nreq--;
      end
    end
  endfunction

  // ==========================================================================
  // Link side: one step just before each rising edge of the selected clock
  // ==========================================================================
  logic         next_rx_valid = '0;
  logic [527:0] next_rx_flit = '0;
  logic         next_tx_ready = '0;

  // The bit index is drawn once, because a random index in a compound
  // assignment can be drawn twice.
  function automatic void flip_bit(inout logic [527:0] f);
    int b;
    b = $urandom_range(0, 527);
    f[b] = ~f[b];
  endfunction

  function automatic bit arm_hit(input int want, input int cat);
    return want == CAT_ANY || want == cat;
  endfunction

  function automatic void take_block_flit(input logic [527:0] f);
    flit_hdr_t h;
    bit        hit;
    mon.peer_next = host.next_seq;
    mon.observe(f, link_cycle - 1);
    h = get_fh(f);

    // RETRY_ACK offered at the entry into Recovery is withdrawn there
    if (held_ack) begin
      held_ack = 0;
      if (f === held_ack_flit)
        bench_fail($sformatf("RETRY_ACK eseq %0d retry %0d, offered at lnk_tx_flit when lnk_retrain rose, was sent after Recovery instead of being withdrawn",
                             h.eseq, h.retry));
      held_acks_withdrawn++;
    end

    if (mon.last_cat == CAT_RETRY_REQ) begin
      block_reqs.push_back({h.retry, h.eseq});
      block_req_cycles.push_back(link_cycle);
    end

    // a RETRY_ACK answers a request taken since the last entry into Recovery
    if (mon.last_cat == CAT_RETRY_ACK) begin
      int found;
      found = -1;
      foreach (host_reqs[i])
        if (found < 0 && host_reqs[i] == {h.retry, h.eseq})
          found = i;
      if (found < 0)
        bench_fail($sformatf("RETRY_ACK eseq %0d retry %0d from the block answers no RETRY_REQ the host sent since the last entry into Recovery",
                             h.eseq, h.retry));
      else
        host_reqs.delete(found);
    end
    if (mon.new_retryable - host.acked_abs > 255)
      bench_fail($sformatf("the block has %0d flits unacknowledged, at most 255 allowed",
                           mon.new_retryable - host.acked_abs));
    if (mon.new_retryable - host.acked_abs > most_unacked)
      most_unacked = mon.new_retryable - host.acked_abs;

    // The count uses the acknowledgments at the block's pins, which the block
    // has seen at most, so it never exceeds the block's own count.
    if (window_watch && mon.last_cat == CAT_H) begin
      longint held;
      held = mon.new_retryable - 1 - acked_at_block;
      if (held + 1 + mon.data_owed > 254)
        bench_fail($sformatf("the block started a data group of %0d flits with %0d flits unacknowledged, so no entry is left for an LLCRD",
                             1 + mon.data_owed, held));
      if (held + 1 + mon.data_owed >= 253)
        window_groups_high++;
    end
    if (trace)
      $display("%0.1f ns link %0d: block sends %s cat %0d ack %0b/%0d crd %0d/%0d viral %0b eseq %0d retry %0d slots %0d %0d %0d %0d",
               $realtime, link_cycle - 1, kind_name(f), mon.last_cat, h.ack_valid, h.ack_seq, h.crd0, h.crd1, h.viral,
               h.eseq, h.retry, f[34:32], f[162:160], f[290:288], f[418:416]);

    if (latency_measure && (!is_ctl(f) || ctl_kind(f) == KIND_LLCRD) && h.ack_valid && mon.last_cat != CAT_D &&
        mon.last_cat != CAT_REPLAY)
      while (latency_seq.size() > 0 && int'(8'(h.ack_seq - 8'(latency_seq[0]))) < 128) begin
        int l;
        l = int'((link_cycle - 1) - latency_cyc[0] - (full_cycles - latency_full[0]));
        if (l > latency_max)
          latency_max = l;
        latency_samples++;
        void'(latency_seq.pop_front());
        void'(latency_cyc.pop_front());
        void'(latency_full.pop_front());
      end

    if (latency_bad_cyc >= 0 && mon.last_cat == CAT_RETRY_REQ) begin
      int l;
      l = int'((link_cycle - 1) - latency_bad_cyc - (full_cycles - latency_bad_full));
      if (l > latency_max)
        latency_max = l;
      latency_samples++;
      latency_bad_cyc = -1;
    end

    hit = 0;
    if (arm_tx_count > 0 && arm_hit(arm_tx_cat, mon.last_cat)) begin
      hit = 1;
      arm_tx_count--;
    end else if (tx_err_pm > 0 && $urandom_range(0, 999) < tx_err_pm)
      hit = 1;
    if (hit) begin
      flip_bit(f);
      tx_corrupted++;
      if (trace)
        $display("%0.1f ns link %0d: PCS corrupts the block's flit", $realtime, link_cycle - 1);
    end
    host.rx_flit(f);
    if (trace && hit)
      $display("%0.1f ns: host after the corrupted flit: rx_wait %0b req_owed %0b timer %0d eseq %0d",
               $realtime, host.rx_wait, host.req_owed, host.req_timer, host.eseq);
    while (host.rxq.size() > 0)
      sb.host_got(host.rxq.pop_front());
  endfunction

  function automatic int host_cat(input logic [527:0] f, input logic [7:0] seq_before);
    if (host.last_replay)
      return CAT_REPLAY;
    if (host.next_seq != seq_before)
      return host.retry_data[seq_before] ? CAT_D : is_ctl(f) ? CAT_LLCRD : CAT_H;
    if (ctl_kind(f) == KIND_RETRY_REQ)
      return CAT_RETRY_REQ;
    if (ctl_kind(f) == KIND_RETRY_ACK)
      return CAT_RETRY_ACK;
    return CAT_OTHER;
  endfunction

  function automatic void link_step();
    logic [527:0] f;
    logic [7:0]   seq_before;
    bit           got;
    bit           moving;
    bit           ack_held;
    bit           hold_off;
    int           cat;

    link_cycle++;
    if ($realtime == rst_lnk_fell_ns)
      steps_at_reset_edge++;

    // Link domain in reset: nothing offered toward the PCS. A reset edge on
    // this very instant is judged at the next step, whichever of the two
    // processes the simulator runs first.
    if (checks_on && rst_lnk_n !== 1'b1 && rst_lnk_fell_ns < $realtime) begin
      if (lnk_ll_up !== 1'b0)
        bench_fail("lnk_ll_up is high while rst_lnk_n is asserted");
      if (lnk_tx_valid !== 1'b0)
        bench_fail("lnk_tx_valid is high while rst_lnk_n is asserted");
    end

    // the block offers a flit in every cycle while the link layer is up
    if (checks_on && ll_up_q && lnk_ll_up === 1'b1 && !lnk_retrain && !retrain_q && lnk_tx_valid !== 1'b1)
      bench_fail("lnk_tx_valid is low while lnk_ll_up is high");

    // An offer not taken stays unchanged. In Recovery an offered RETRY_ACK
    // may turn into an IDLE, as the block withdraws its owed answers there.
    if (checks_on && tx_held && lnk_ll_up === 1'b1 && (lnk_tx_valid !== 1'b1 || lnk_tx_flit !== tx_held_flit) &&
        !((lnk_retrain || retrain_q) && lnk_tx_valid === 1'b1 && is_ctl(tx_held_flit) && ctl_clean(tx_held_flit) &&
          ctl_kind(tx_held_flit) == KIND_RETRY_ACK && is_ctl(lnk_tx_flit) && ctl_clean(lnk_tx_flit) &&
          ctl_kind(lnk_tx_flit) == KIND_IDLE))
      bench_fail("lnk_tx_valid or lnk_tx_flit changed while the offered flit was not taken");

    // The PCS holds a chosen control flit from its first cycle at the pins.
    // lnk_tx_ready falls just ahead of the edge, as the flit is only seen then.
    if (tx_hold_kind >= 0 && tx_ready_q && lnk_tx_valid === 1'b1 && lnk_ll_up === 1'b1 && !mon.data_next() &&
        is_ctl(lnk_tx_flit) && ctl_clean(lnk_tx_flit) && ctl_kind(lnk_tx_flit) == tx_hold_kind) begin
      lnk_tx_ready = 0;
      tx_ready_q   = 0;
      tx_hold_kind = -1;
      if (tx_hold_cycles < 0)
        tx_stall_recovery = 1;
      else
        tx_stall_left = tx_hold_cycles - 1;
    end
    tx_held      = lnk_tx_valid === 1'b1 && !tx_ready_q && lnk_ll_up === 1'b1;
    tx_held_flit = lnk_tx_flit;

    // flit taken from the block in the cycle now ending
    if (tx_ready_q && lnk_tx_valid === 1'b1 && lnk_ll_up === 1'b1)
      take_block_flit(lnk_tx_flit);

    // link-layer restart follows lnk_ll_up
    if (lnk_ll_up !== 1'b1 && ll_up_q) begin
      if (checks_on && rst_lnk_n === 1'b1)
        bench_fail("lnk_ll_up fell without a link reset");
      host.link_reset();
      mon.reset();
      latency_seq.delete();
      latency_cyc.delete();
      latency_full.delete();
      host_reqs.delete();
      held_ack          = 0;
      rx_stash          = 0;
      rx_stall          = 0;
      tx_stall_left     = 0;
      tx_stall_recovery = 0;
      acked_in_flight   = 0;
      acked_at_block    = 0;
    end
    ll_up_q = lnk_ll_up === 1'b1;

    if (retrain_q && !lnk_retrain) begin
      host.retrain_exit();
      if (tx_stall_recovery) begin
        tx_stall_recovery = 0;
        tx_stall_left     = tx_exit_stall;
      end
    end
    if (!retrain_q && lnk_retrain) begin
      if (!(held_ack && tx_held && lnk_tx_flit === held_ack_flit))
        held_ack = 0;
      if (!held_ack && tx_held && !mon.data_next() && is_ctl(lnk_tx_flit) && ctl_clean(lnk_tx_flit) &&
          ctl_kind(lnk_tx_flit) == KIND_RETRY_ACK) begin
        flit_hdr_t h;
        int        found;
        h     = get_fh(lnk_tx_flit);
        found = -1;
        foreach (host_reqs[i])
          if (found < 0 && host_reqs[i] == {h.retry, h.eseq})
            found = i;
        if (found < 0)
          bench_fail($sformatf("RETRY_ACK eseq %0d retry %0d offered when lnk_retrain rose answers no RETRY_REQ the host sent since the last entry into Recovery",
                               h.eseq, h.retry));
        held_ack      = 1;
        held_ack_flit = lnk_tx_flit;
        if (trace)
          $display("%0.1f ns link %0d: RETRY_ACK eseq %0d retry %0d offered as Recovery starts", $realtime,
                   link_cycle, h.eseq, h.retry);
      end
      host.retrain_enter();
      host_reqs.delete();
      if (recovery_acks >= 0)
        recovery_answered = mon.retry_acks != recovery_acks;
      recovery_acks = -1;
    end
    retrain_q = lnk_retrain;

    // The retry timer stands still in Recovery, so lnk_retrain_req cannot
    // rise there. The first cycles after the rise are left for its pipeline.
    retrain_cycles = lnk_retrain ? retrain_cycles + 1 : 0;
    if (checks_on && lnk_retrain_req === 1'b1 && !retrain_req_q && retrain_cycles > 4)
      bench_fail($sformatf("lnk_retrain_req rose %0d cycles into Recovery, where the retry timer stands still",
                           retrain_cycles));
    if (lnk_retrain_req === 1'b1 && !retrain_req_q)
      retrain_req_rise = link_cycle - 1;
    retrain_req_q = lnk_retrain_req === 1'b1;

    if (!lnk_retrain)
      host.tick();

    // block's retry buffer full by the acknowledgments at its pins
    if (mon.new_retryable - acked_at_block >= 255)
      full_cycles++;
    acked_at_block = acked_in_flight;

    // RwD lines in the block or owed to the host's credits
    if (rwd_watch && checks_on && sb.sent[Q_RWD] - emu.lines_taken + host.crd_tx1 > rwd_committed_max)
      rwd_committed_max = sb.sent[Q_RWD] - emu.lines_taken + host.crd_tx1;

    // A stall can let a RETRY_ACK through and keep Recovery back until the
    // pins hold another flit, so that no RETRY_ACK is offered when
    // lnk_retrain rises.
    ack_held = stall_passes_ack && stall_left > 0 && tx_held && !mon.data_next() && is_ctl(lnk_tx_flit) &&
               ctl_kind(lnk_tx_flit) == KIND_RETRY_ACK;
    hold_off = stall_passes_ack && stall_left > 0 && (ack_held || !tx_held);

    // Recovery starts with the PCS idle in its first cycle
    recovery_start = retrain_ask;
    retrain_ask    = 0;
    if (recovery_count == 0 && !hold_off) begin
      recovery_start = 1;
      recovery_count = -1;
    end else if (recovery_count > 0)
      recovery_count--;
    if (recovery_on_request && lnk_retrain_req === 1'b1 && !lnk_retrain && !retrain_q)
      recovery_start = 1;

    // PCS decision for the next cycle
    moving = ll_up_q && !lnk_retrain && !recovery_start && lnk_rate16_sel === pcs_rate16;
    if (stall_wait == 0) begin
      stall_left = stall_length;
      stall_wait = -1;
    end else if (stall_wait > 0)
      stall_wait--;
    next_tx_ready = moving && $urandom_range(0, 99) < tx_ready_pct && (stall_left == 0 || ack_held);
    if (stall_left > 0)
      stall_left--;
    if (tx_stall_left > 0 || tx_stall_recovery)
      next_tx_ready = 0;
    if (tx_stall_left > 0)
      tx_stall_left--;
    next_rx_valid = 0;
    if (moving && !rx_quiet) begin
      seq_before = host.next_seq;
      got = 0;
      cat = CAT_OTHER;

      // A RETRY_ACK held in the PCS keeps the host's later flits behind it
      if (rx_stash && !rx_stall) begin
        f        = rx_stash_flit;
        rx_stash = 0;
        got      = 1;
        cat      = CAT_RETRY_ACK;
      end else if (!rx_stall) begin
        got = host.next_flit(f);
        while (host.sentq.size() > 0) begin
          msg_t m;
          m = host.sentq.pop_front();
          m.epoch   = sb.link_epoch;
          m.sent_ns = $realtime;
          sb.host_sent(m);
        end
        if (got)
          cat = host_cat(f, seq_before);
        if (got && rx_hold_ack && cat == CAT_RETRY_ACK) begin
          rx_stash      = 1;
          rx_stash_flit = f;
          rx_hold_ack   = 0;
          rx_stall      = 1;
          got           = 0;
        end
      end

      if (got) begin
        if (m2s_measure) begin
          if (cat == CAT_H || cat == CAT_D) begin
            if (!m2s_counting) begin
              m2s_counting = 1;
              m2s_first    = link_cycle;
            end
            m2s_last = link_cycle;
            m2s_count++;
          end else if (m2s_counting)
            m2s_measure = 0;
        end
        if (latency_measure && (cat == CAT_H || cat == CAT_D)) begin
          latency_seq.push_back(int'(seq_before));
          latency_cyc.push_back(link_cycle);
          latency_full.push_back(full_cycles);
        end
        if (cat == CAT_RETRY_REQ && recovery_delay >= 0) begin
          recovery_count = recovery_delay;
          recovery_delay = -1;
          recovery_acks  = mon.retry_acks;
        end
        if (cat == CAT_RETRY_REQ && stall_delay >= 0) begin
          stall_wait  = stall_delay;
          stall_delay = -1;
        end
        if (arm_rx_count > 0 && arm_hit(arm_rx_cat, cat)) begin
          flip_bit(f);
          arm_rx_count--;
          rx_corrupted++;
          if (latency_retry && (cat == CAT_H || cat == CAT_D)) begin
            latency_bad_cyc  = link_cycle;
            latency_bad_full = full_cycles;
          end
          if (discard_viral_arm) begin
            host.viral_idle   = 1;
            discard_viral_arm = 0;
          end
          if (rx_stall_on_error) begin
            rx_stall          = 1;
            rx_stall_on_error = 0;
          end
        end else if (rx_err_pm > 0 && $urandom_range(0, 999) < rx_err_pm) begin
          flip_bit(f);
          rx_corrupted++;
        end else if (host_viral_at < 0 && cat != CAT_D && cat != CAT_REPLAY && get_fh(f).viral)
          host_viral_at = $realtime;
        if (trace)
          $display("%0.1f ns link %0d: host sends %s%s cat %0d seq %0d retry %0d tags %04h %04h %04h %04h classes %0d %0d %0d %0d",
                   $realtime, link_cycle, crc_good(f) ? "" : "corrupted ", kind_name(f), cat, seq_before, f[31:30],
                   f[55:40], f[183:168], f[311:296], f[439:424], f[34:32], f[162:160], f[290:288], f[418:416]);
        if (crc_good(f) && cat == CAT_RETRY_REQ)
          host_reqs.push_back({get_fh(f).retry, get_fh(f).eseq});
        if (crc_good(f))
          acked_in_flight = host.acked_abs;
        next_rx_valid = 1;
        next_rx_flit  = f;
      end else if (m2s_measure && m2s_counting)
        m2s_measure = 0;
    end
  endfunction

  // Each run starts its own link, emulator and traffic processes, which end
  // when the next run starts. A process draws from a random stream of its
  // own in some simulators, and a new one gets it from the run's seed.
  task automatic link_side(input int run);
    longint k;
    #(period_ns / 2 - SKEW);
    k = 0;
    while (!test_phase && run == run_number) begin
      if (lnk_rate16_sel !== 1'b1 || k % 2 == 0) begin
        link_step();
        #(2 * SKEW);
        tx_ready_q   = next_tx_ready;
        lnk_tx_ready = next_tx_ready;
        lnk_rx_valid = next_rx_valid;
        lnk_rx_flit  = next_rx_flit;
        if (recovery_start)
          lnk_retrain = 1;
        #(period_ns - 2 * SKEW);
      end else
        #(period_ns);
      k++;
    end
  endtask

  // ==========================================================================
  // Emulator side: one step just before each rising edge of eclk
  // ==========================================================================
  int           lnk_flush_cycles = 0;
  int           quiet_cycles = 0;
  bit           m2s_hdr_held = 0;
  logic [95:0]  m2s_hdr_held_data = '0;
  bit           m2s_dat_held = 0;
  logic [127:0] m2s_dat_held_data = '0;
  logic         m2s_dat_held_poison = '0;
  bit  m2s_viral_must = 0;
  bit  m2s_viral_mustnot = 0;
  bit  m2s_viral_watch = 0;

  task automatic emulator_side(input int run);
    #(1.7 - 0.1);
    while (!test_phase && run == run_number) begin
      eclk_cycle++;
      if (rst_lnk_n !== 1'b1)
        lnk_flush_cycles++;
      else
        lnk_flush_cycles = 0;

      if (checks_on && lnk_flush_cycles > 3 &&
          (emu_m2s_hdr_valid !== 1'b0 || emu_m2s_dat_valid !== 1'b0 ||
           emu_s2m_hdr_ready !== 1'b0 || emu_s2m_dat_ready !== 1'b0))
        bench_fail("an emulator port handshake output is high three eclk cycles into a link reset");
      if (checks_on && host_viral_at >= 0 && m2s_viral_watch &&
          $realtime > host_viral_at + 3.0 * link_period() + 5.0 * ECLK_NS && emu_m2s_viral !== 1'b1)
        bench_fail("emu_m2s_viral is low 3 link cycles and 4 eclk cycles after a viral flit from the host");
      if (checks_on && m2s_viral_must && emu_m2s_viral !== 1'b1)
        bench_fail("emu_m2s_viral is low while viral from the host stands");
      if (checks_on && m2s_viral_mustnot && emu_m2s_viral !== 1'b0)
        bench_fail("emu_m2s_viral is high with no viral flit from the host since the last reset");

      // the block withdraws an offer only on a reset
      if (rst_emu_n !== 1'b1 || rst_lnk_n !== 1'b1)
        quiet_cycles = 0;
      else
        quiet_cycles++;
      if (checks_on && quiet_cycles > 30) begin
        if (m2s_hdr_held && (emu_m2s_hdr_valid !== 1'b1 || emu_m2s_hdr_data !== m2s_hdr_held_data))
          bench_fail("the block withdrew or changed an M2S header offer that was not taken");
        if (m2s_dat_held && (emu_m2s_dat_valid !== 1'b1 || emu_m2s_dat_data !== m2s_dat_held_data ||
                             emu_m2s_dat_poison !== m2s_dat_held_poison))
          bench_fail("the block withdrew or changed an M2S data offer that was not taken");
      end
      m2s_hdr_held        = emu_m2s_hdr_valid === 1'b1 && !emu.o_m2s_hdr_ready;
      m2s_hdr_held_data   = emu_m2s_hdr_data;
      m2s_dat_held        = emu_m2s_dat_valid === 1'b1 && !emu.o_m2s_dat_ready;
      m2s_dat_held_data   = emu_m2s_dat_data;
      m2s_dat_held_poison = emu_m2s_dat_poison;

      if (rst_emu_n !== 1'b1) begin
        if (checks_on && (emu_m2s_hdr_valid !== 1'b0 || emu_m2s_dat_valid !== 1'b0 ||
                          emu_s2m_hdr_ready !== 1'b0 || emu_s2m_dat_ready !== 1'b0))
          bench_fail("an emulator port handshake output is high while rst_emu_n is asserted");
        if (checks_on && emu_m2s_viral !== 1'b0)
          bench_fail("emu_m2s_viral is high while rst_emu_n is asserted");
      end else begin
        if (trace && emu_m2s_hdr_valid === 1'b1 && emu.o_m2s_hdr_ready)
          $display("%0.1f ns eclk %0d: emulator takes M2S class %0d tag %04h", $realtime, eclk_cycle,
                   emu_m2s_hdr_data[2:0], emu_m2s_hdr_data[23:8]);
        if (trace && emu_s2m_hdr_ready === 1'b1 && emu.o_s2m_hdr_valid)
          $display("%0.1f ns eclk %0d: block takes S2M class %0d tag %04h", $realtime, eclk_cycle,
                   emu.o_s2m_hdr_data[2:0], emu.o_s2m_hdr_data[23:8]);
        emu.step(emu_m2s_hdr_valid === 1'b1, emu_m2s_hdr_data, emu_m2s_hdr_poison === 1'b1,
                 emu_m2s_dat_valid === 1'b1, emu_m2s_dat_data, emu_m2s_dat_poison === 1'b1,
                 emu_s2m_hdr_ready === 1'b1, emu_s2m_dat_ready === 1'b1);
      end
      #0.2;
      emu_m2s_hdr_ready  = emu.o_m2s_hdr_ready;
      emu_m2s_dat_ready  = emu.o_m2s_dat_ready;
      emu_s2m_hdr_valid  = emu.o_s2m_hdr_valid;
      emu_s2m_hdr_data   = emu.o_s2m_hdr_data;
      emu_s2m_hdr_poison = emu.o_s2m_hdr_poison;
      emu_s2m_dat_valid  = emu.o_s2m_dat_valid;
      emu_s2m_dat_data   = emu.o_s2m_dat_data;
      emu_s2m_dat_poison = emu.o_s2m_dat_poison;
      emu_s2m_viral      = emu.viral_out;
      #(ECLK_NS - 0.2);
    end
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  real last_ack_time = 0.0;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_LINK_CTRL   = 12'h004;
  localparam logic [11:0] REG_LINK_STATUS = 12'h008;
  localparam logic [11:0] REG_CRC_ERRORS  = 12'h00C;
  localparam logic [11:0] REG_RETRIES     = 12'h010;
  localparam logic [11:0] REG_EMU_STATUS  = 12'h020;
  localparam logic [11:0] REG_SCRATCH     = 12'h024;

  initial begin
    bit ack_q;
    ack_q = 0;
    forever begin
      @(negedge rclk);
      if (checks_on && rst_cfg_n !== 1'b1 && cfg_ack !== 1'b0)
        bench_fail("cfg_ack is high while rst_cfg_n is asserted");
      if (checks_on && rst_cfg_n === 1'b1 && ack_q && cfg_req && cfg_ack !== 1'b1)
        bench_fail("cfg_ack fell while cfg_req was still high");
      if (checks_on && rst_cfg_n === 1'b1 && !cfg_req && !ack_q && cfg_ack === 1'b1)
        bench_fail("cfg_ack rose with no request");
      ack_q = cfg_ack === 1'b1;
    end
  end

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge rclk);
    cfg_handshake(write, addr, wdata, rdata);
  endtask

  // Raises the request at once, so the caller chooses its phase against rclk
  task automatic cfg_handshake(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata);
    int n;
    cfg_req   = 1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    n = 0;
    do begin
      @(negedge rclk);
      n++;
      if (n > 17)
        bench_fail($sformatf("no cfg_ack within 16 rclk cycles for the access to 0x%03h", addr));
    end while (cfg_ack !== 1'b1);
    last_ack_time = $realtime;
    rdata = cfg_rdata;
    repeat ($urandom_range(0, 2))
      @(negedge rclk);
    cfg_req = 0;
    n = 0;
    do begin
      @(negedge rclk);
      n++;
      if (n > 200)
        bench_fail($sformatf("cfg_ack stays high after the access to 0x%03h", addr));
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic cfg_write_reg(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1, addr, value, unused);
  endtask

  // A read drives random write data, which the block must ignore
  task automatic cfg_read(input logic [11:0] addr, output logic [31:0] value);
    cfg_access(0, addr, $urandom, value);
  endtask

  task automatic cfg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want,
                            input string what);
    logic [31:0] v;
    cfg_read(addr, v);
    if ((v & mask) !== (want & mask))
      bench_fail($sformatf("%s: register 0x%03h reads %08h, expected %08h under mask %08h",
                           what, addr, v, want, mask));
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_link(input int n);
    longint limit_cycle;
    limit_cycle = link_cycle + n;
    while (link_cycle < limit_cycle)
      @(posedge lclk32);
  endtask

  task automatic wait_eclk(input int n);
    repeat (n) @(posedge eclk);
  endtask

  task automatic wait_up(input string what);
    int n;
    n = 0;
    while (!(lnk_ll_up === 1'b1 && host.up)) begin
      @(posedge lclk32);
      n++;
      if (n > 5000)
        bench_fail($sformatf("%s: link not up within 5000 cycles (lnk_ll_up %b, host up %0b)",
                             what, lnk_ll_up, host.up));
    end
  endtask

  function automatic bit drained();
    return host.txq0.size() == 0 && host.txq1.size() == 0 && host.data_q.size() == 0 &&
           sb.all_owed() == 0 && emu.pend.size() == 0 && emu.hdr_seq.size() == 0 &&
           emu.line_seq.size() == 0 && emu.line_wait.size() == 0;
  endfunction

  task automatic wait_drained(input real limit_ns, input string what);
    real t0;
    t0 = $realtime;
    while (!drained()) begin
      #20;
      if ($realtime - t0 > limit_ns)
        bench_fail($sformatf("%s: traffic not drained after %0.0f ns (host queues %0d/%0d, owed Req %0d RwD %0d S2M %0d, emulator pending %0d/%0d/%0d)",
                             what, limit_ns, host.txq0.size(), host.txq1.size(), sb.owed(Q_REQ),
                             sb.owed(Q_RWD), sb.owed(Q_S2M), emu.pend.size(), emu.hdr_seq.size(),
                             emu.line_seq.size()));
    end
  endtask

  task automatic wait_acked(input string what);
    int n;
    n = 0;
    while (host.unacked_protocol() != 0) begin
      @(posedge lclk32);
      n++;
      if (n > 4000)
        bench_fail($sformatf("%s: %0d host header and data flits still unacknowledged", what,
                             host.unacked_protocol()));
    end
  endtask

  // keeps the host's queues topped up
  task automatic traffic_side(input int run);
    forever begin
      @(posedge eclk);
      if (run != run_number)
        break;
      if (traffic_on) begin
        while (host.txq0.size() + host.txq1.size() < traffic_depth) begin
          if ($urandom_range(0, 99) < traffic_rwd_pct)
            host.txq1.push_back(new_msg(CLS_RWD, traffic_poison_pct));
          else
            host.txq0.push_back(new_msg(CLS_REQ, traffic_poison_pct));
        end
      end
    end
  endtask

  // Rate change during Recovery: the PCS moves nothing while lnk_retrain is
  // high and resumes once the root mux shows the new rate.
  task automatic retrain(input bit switch_rate, input int hold_cycles);
    retrain_ask = 1;
    wait (lnk_retrain === 1'b1);
    recovery(switch_rate, hold_cycles);
  endtask

  // The PCS serves the host's own request for Recovery
  task automatic host_recovery_side(input int run);
    forever begin
      @(posedge lclk32);
      if (run != run_number || test_phase)
        break;
      if (serve_host_recovery && host.retrain_wanted && lnk_retrain !== 1'b1 && !retrain_ask) begin
        if (trace)
          $display("%0.1f ns link %0d: host asks for Recovery after %0d requests", $realtime, link_cycle,
                   host.series_reqs);
        retrain(0, 10);
      end
    end
  endtask

  // Rest of Recovery once lnk_retrain is high
  task automatic recovery(input bit switch_rate, input int hold_cycles);
    int n;
    wait_link(4);
    if (lnk_retrain_req === 1'b1) begin
      wait_link(2);
      if (lnk_retrain_req !== 1'b0)
        bench_fail("lnk_retrain_req still high after lnk_retrain rose");
    end
    if (switch_rate) begin
      #($urandom_range(0, 1000) / 1000.0);
      pcs_rate16 = ~pcs_rate16;
    end
    n = 0;
    while (lnk_rate16_sel !== pcs_rate16) begin
      #1;
      n++;
      if (n > 40)
        bench_fail($sformatf("lnk_rate16_sel did not follow pcs_rate16 = %0b within 40 ns", pcs_rate16));
    end
    wait_link(hold_cycles);
    if (lnk_ll_up !== 1'b1)
      bench_fail("lnk_ll_up fell during Recovery");
    lnk_retrain = 0;
  endtask

  // The time of the edge is kept with the edge itself, so that the link step
  // reads both together
  function automatic void assert_link_reset();
    rst_lnk_n       = 0;
    rst_lnk_fell_ns = $realtime;
  endfunction

  // Assert the link reset at the current time, so callers choose the phase.
  // A link step on the same instant still takes the cycle before the reset,
  // so the scoreboard learns of the reset 1 ps later.
  task automatic link_reset(input real hold_ns);
    assert_link_reset();
    #0.001;
    lnk_resets++;
    sb.link_reset();
    if (trace)
      $display("%0.3f ns: rst_lnk_n asserted, emulator owes %0d, %0d of them stale", $realtime, emu.owed(),
               emu.stale_owed());
    if (checks_on && lnk_ll_up !== 1'b0)
      bench_fail("lnk_ll_up did not fall at once with rst_lnk_n");
    #(hold_ns);
    rst_lnk_n = 1;
    wait_ll_up();
    wait_up("link reset");
  endtask

  task automatic wait_ll_up();
    real t0;
    t0 = $realtime;
    while (lnk_ll_up !== 1'b1) begin
      #1;
      if ($realtime - t0 > 100.0)
        bench_fail("lnk_ll_up did not rise within 100 ns of the end of the link reset");
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  `include "cxlsa_tb_runs.svh"
  `include "cxlsa_tb_defects.svh"
  `include "cxlsa_tb_retry.svh"
  `include "cxlsa_tb_test_mode.svh"

  // ==========================================================================
  // Start of each run
  // ==========================================================================
  // A run that follows another in the same simulation must start from the
  // values below, which are the declared ones. A new variable that a run
  // changes is added here too.
  function automatic void bench_defaults();
    // inputs of the block
    lnk_rx_valid       = 0;
    lnk_rx_flit        = '0;
    lnk_tx_ready       = 0;
    lnk_retrain        = 0;
    emu_m2s_hdr_ready  = 0;
    emu_m2s_dat_ready  = 0;
    emu_s2m_hdr_valid  = 0;
    emu_s2m_hdr_data   = '0;
    emu_s2m_hdr_poison = 0;
    emu_s2m_dat_valid  = 0;
    emu_s2m_dat_data   = '0;
    emu_s2m_dat_poison = 0;
    emu_s2m_viral      = 0;
    cfg_req            = 0;
    cfg_write          = 0;
    cfg_addr           = '0;
    cfg_wdata          = '0;
    scan_en            = 0;
    test_mode          = 0;
    scan_in            = '0;

    // counters
    most_unacked = 0;
    checks_on    = 0;
    tag_next     = 0;
    link_cycle   = 0;
    eclk_cycle   = 0;

    // PCS model
    tx_ready_q   = 0;
    tx_held      = 0;
    tx_held_flit = '0;
    tx_ready_pct = 0;
    retrain_q    = 0;
    ll_up_q      = 0;
    arm_rx_cat   = 0;
    arm_rx_count = 0;
    arm_tx_cat   = 0;
    arm_tx_count = 0;
    rx_err_pm    = 0;
    tx_err_pm    = 0;
    rx_corrupted = 0;
    tx_corrupted = 0;

    // host M2S burst rate
    m2s_measure  = 0;
    m2s_counting = 0;
    m2s_first    = 0;
    m2s_last     = 0;
    m2s_count    = 0;

    // acknowledgment latency
    latency_measure  = 0;
    latency_retry    = 0;
    latency_bad_cyc  = -1;
    host_viral_at    = -1.0;
    latency_seq.delete();
    latency_cyc.delete();
    latency_full.delete();
    latency_bad_full = 0;
    full_cycles      = 0;
    acked_in_flight  = 0;
    acked_at_block   = 0;
    latency_max      = 0;
    latency_samples  = 0;

    // Recovery and stalls
    recovery_delay    = -1;
    recovery_count    = -1;
    recovery_start    = 0;
    recovery_acks     = -1;
    recovery_answered = 0;
    retrain_cycles    = 0;
    retrain_req_q     = 0;
    stall_delay       = -1;
    stall_length      = 0;
    stall_wait        = -1;
    stall_left        = 0;
    stall_passes_ack  = 0;
    rx_quiet          = 0;
    retrain_ask       = 0;

    // retry requests and answers at the pins
    host_reqs.delete();
    block_reqs.delete();
    block_req_cycles.delete();
    held_ack            = 0;
    held_ack_flit       = '0;
    held_acks_withdrawn = 0;
    retrain_req_rise    = -1;
    recovery_on_request = 0;
    serve_host_recovery = 1;

    // single flits held by the PCS
    tx_hold_kind      = -1;
    tx_hold_cycles    = 0;
    tx_stall_left     = 0;
    tx_stall_recovery = 0;
    tx_exit_stall     = 0;
    rx_hold_ack       = 0;
    rx_stall          = 0;
    rx_stall_on_error = 0;
    rx_stash          = 0;
    rx_stash_flit     = '0;

    // window, credit and viral watches
    window_watch       = 0;
    window_groups_high = 0;
    rwd_watch          = 0;
    rwd_committed_max  = 0;
    discard_viral_arm  = 0;

    // reset bookkeeping
    lnk_resets          = 0;
    rst_lnk_fell_ns     = -1.0;
    steps_at_reset_edge = 0;
    emu_resets          = 0;

    // background traffic
    traffic_on         = 0;
    traffic_depth      = 0;
    traffic_rwd_pct    = 0;
    traffic_poison_pct = 0;

    // link side
    next_rx_valid = 0;
    next_rx_flit  = '0;
    next_tx_ready = 0;

    // emulator side
    lnk_flush_cycles    = 0;
    quiet_cycles        = 0;
    m2s_hdr_held        = 0;
    m2s_hdr_held_data   = '0;
    m2s_dat_held        = 0;
    m2s_dat_held_data   = '0;
    m2s_dat_held_poison = '0;
    m2s_viral_must      = 0;
    m2s_viral_mustnot   = 0;
    m2s_viral_watch     = 0;

    // register port
    last_ack_time = 0.0;

    // defect runs
    idle_attempts  = 0;
    idle_cancelled = 0;
  endfunction

  // Common multiple of every clock period, in ns, so that a run after
  // another finds the clocks in the same phase to one another as at time 0
  function automatic real restart_grid();
    for (int n = 1; n <= 100; n++)
      if (longint'(n * 20000.0) % longint'(2000.0 * period_ns) == 0)
        return n * 20.0;
    return 20.0;
  endfunction

  // lnk_rate16_sel comes from a flop on the link clock, which stops under
  // reset, so the link returns to 32 GT/s first and the next power-up steps
  // on every lclk32 edge, as from time 0. The next run's rate is set under
  // reset, so that the root multiplexer has its select before the release.
  task automatic restart_block(input string name);
    real    now;
    longint now_ps;
    longint grid_ps;
    int     n;

    checks_on  = 0;
    traffic_on = 0;
    cfg_req    = 0;
    pcs_rate16 = 0;
    n = 0;
    while (lnk_rate16_sel === 1'b1 && n < 100) begin
      #1;
      n++;
    end

    // every reset, with the clocks running
    assert_link_reset();
    rst_emu_n   = 0;
    rst_cfg_n   = 0;
    emu.enabled = 0;
    emu.clear();
    pcs_rate16  = name == "random2";
    #200;

    // $realtime goes through a real variable, because the simulator dropped
    // its fraction inside the integer cast
    now     = $realtime;
    now_ps  = longint'(now * 1000.0);
    grid_ps = longint'(restart_grid() * 1000.0);
    #((grid_ps - now_ps % grid_ps) / 1000.0);
  endtask

  // A watchdog left over from an earlier run finds another run number and
  // stays quiet.
  task automatic start_watchdog(input string name, input int number);
    fork
      begin
        #(name == "workload" ? 60000 : 40000);
        if (run_number == number && !run_finished)
          bench_fail($sformatf("watchdog: run %s did not finish", name));
      end
    join_none
  endtask

  // Power-up reset with every clock running. One run releases the link
  // first, and the link layer must then wait for the emulator domain.
  task automatic power_up(input string name);
    bench_defaults();
    void'($urandom(seed));

    for (int i = 0; i < 16; i++) begin
      logic [511:0] d;
      d = random_line();
      if (crc16(d) !== crc16_serial(d))
        bench_fail("CRC table differs from the serial CRC");
    end

    sb   = new();
    host = new("host", 0);
    mon  = new();
    emu  = new(sb);
    host.spread_slots = 1;
    tx_ready_pct      = 100;
    traffic_depth     = 12;
    traffic_rwd_pct   = 40;
    tag_next          = 1;
    pcs_rate16        = name == "random2";

    // the workload fills Q_RSP before the host grants any S2M credit
    if (name == "workload")
      host.grant_hold = 1;

    fork
      link_side(run_number);
      emulator_side(run_number);
      traffic_side(run_number);
      host_recovery_side(run_number);
    join_none
    start_watchdog(name, run_number);

    #40;
    rst_cfg_n = 1;
    if (name == "reset_emu") begin
      rst_lnk_n = 1;
      #200;
      if (lnk_ll_up !== 1'b0)
        bench_fail("lnk_ll_up rose while rst_emu_n was still asserted at power-up");
      rst_emu_n = 1;
    end else begin
      rst_emu_n = 1;
      #40;
      rst_lnk_n = 1;
    end
    emu.enabled = 1;
    emu.clear();
    wait_up("power-up");
    checks_on = 1;
  endtask

  // "+test=A,B" runs A and then B, each from a full restart of the block
  function automatic void split_runs(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        run_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    string list;

    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    if (then_name != "" && then_name != "test_mode")
      bench_fail($sformatf("unknown follow-on run %s", then_name));
    trace = $test$plusargs("trace");
    split_runs(list);

    foreach (run_names[i]) begin
      test_name = run_names[i];
      if (i > 0)
        restart_block(test_name);
      run_number   = i + 1;
      run_finished = 0;
      $display("run %0d of %0d: %s, starting at %0.1f ns", run_number, run_names.size(), test_name, $realtime);
      power_up(test_name);

      case (test_name)
        "workload":              run_workload();
        "retry_replay":          run_retry_replay();
        "retry_lost":            run_retry_lost();
        "ack_latency":           run_ack_latency();
        "rate_change":           run_rate_change();
        "emu_stall":             run_emu_stall();
        "reset_link":            run_reset_link();
        "reset_emu":             run_reset_emu();
        "reset_cfg":             run_reset_cfg();
        "poison_viral":          run_poison_viral();
        "random":                run_random();
        "random2":               run_random();
        "idle_viral":            run_idle_viral();
        "viral_after_emu_reset": run_viral_after_emu_reset();
        "window_room":           run_window_room();
        "ctrl_short_reset":      run_ctrl_short_reset();
        "retry_answer_race":     run_retry_answer_race();
        "retry_number_wrap":     run_retry_number_wrap();
        "retry_timer_send":      run_retry_timer_send();
        "ctrl_write_in_reset":   run_ctrl_write_in_reset();
        "emu_read_in_reset":     run_emu_read_in_reset();
        default:                 bench_fail($sformatf("unknown run %s", test_name));
      endcase
      run_finished = 1;

      $display("scoreboard: %s", sb.summary());
      $display("link: %0d cycles, block flits new %0d replayed %0d (%0d with a new acknowledgment), retry requests %0d, replays %0d, corrupted %0d toward the block and %0d toward the host",
               link_cycle, mon.new_flits, mon.replayed, mon.ack_refreshed, mon.retry_reqs, mon.retry_acks, rx_corrupted,
               tx_corrupted);
      $display("host: %0d bad flits, %0d RETRY_REQ and %0d RETRY_ACK sent, %0d requests outside the window ignored, %0d RETRY_ACK discarded, %0d RETRY_ACK withdrawn at the pins in Recovery",
               host.crc_errors, host.retry_reqs_sent, host.retry_acks_sent, host.stray_retry_reqs,
               host.acks_discarded, held_acks_withdrawn);
      $display("emulator: %0d Req and %0d RwD taken, %0d lines, %0d answers given, %0d link and %0d emulator resets",
               emu.taken_req, emu.taken_rwd, emu.lines_taken, emu.given, lnk_resets, emu_resets);
    end

    if (then_name == "test_mode")
      run_test_mode();

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
