// ============================================================================
// cxlsa_tb_runs.svh  Run sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic start_traffic(input int depth, input int rwd_pct);
    traffic_depth   = depth;
    traffic_rwd_pct = rwd_pct;
    traffic_on      = 1;
  endtask

  task automatic wait_until_armed_done(input string what);
    int n;
    n = 0;
    while (arm_rx_count > 0 || arm_tx_count > 0) begin
      @(posedge lclk32);
      n++;
      if (n > 20000)
        bench_fail($sformatf("%s: the chosen flit never passed the PCS", what));
    end
  endtask

  task automatic corrupt_rx(input int cat, input int count, input string what);
    arm_rx_cat   = cat;
    arm_rx_count = count;
    wait_until_armed_done(what);
  endtask

  task automatic corrupt_tx(input int cat, input int count, input string what);
    arm_tx_cat   = cat;
    arm_tx_count = count;
    wait_until_armed_done(what);
  endtask

  // Every message is delivered, every flit acknowledged and every credit
  // back with the host.
  task automatic finish_run(input real limit_ns);
    int n;
    traffic_on = 0;
    rx_err_pm  = 0;
    tx_err_pm  = 0;
    emu.stall        = 0;
    emu.hold_answers = 0;
    emu.hold_hdr     = 0;
    emu.hold_dat     = 0;
    wait_drained(limit_ns, "end of run");
    wait_acked("end of run");
    n = 0;
    while (host.crd_tx0 != host.window0 || host.crd_tx1 != host.window1) begin
      wait_link(1);
      n++;
      if (n > 2000)
        bench_fail($sformatf("credits not all returned at the end: Req %0d of 16, RwD %0d of 16",
                             host.crd_tx0, host.crd_tx1));
    end
    if (emu.owed() != 0)
      bench_fail($sformatf("emulator still owes %0d responses", emu.owed()));
  endtask

  function automatic void check_retry_gap(input int timeout, input string what);
    if (mon.req_gap_max == 0)
      bench_fail($sformatf("%s: no repeated RETRY_REQ was seen", what));
    if (mon.req_gap_min < timeout || mon.req_gap_max > timeout + 16)
      bench_fail($sformatf("%s: RETRY_REQ repeated after %0d to %0d cycles, timeout %0d",
                           what, mon.req_gap_min, mon.req_gap_max, timeout));
    $display("%s: RETRY_REQ repeated after %0d to %0d cycles, timeout %0d",
             what, mon.req_gap_min, mon.req_gap_max, timeout);
  endfunction

  function automatic void clear_retry_gap();
    mon.req_gap_min    = 1 << 30;
    mon.req_gap_max    = 0;
    mon.last_req_cycle = -1;
  endfunction

  function automatic real link_period();
    return pcs_rate16 ? 2.0 * period_ns : period_ns;
  endfunction

  // ==========================================================================
  // workload: sustained traffic and the throughput figures
  // ==========================================================================
  task automatic run_workload();
    int m2s_rate;
    int s2m_rate;
    int link_rate;
    int beat_rate;
    int n;

    // M2S burst with host credits for S2M withheld, so responses fill
    // Q_RSP and rdata_buf behind it
    host.grant_hold   = 1;
    host.max_msgs     = 4;
    host.spread_slots = 0;
    emu.measure       = 1;
    m2s_measure       = 1;
    m2s_counting      = 0;
    m2s_count         = 0;
    queue_msgs(64, 64, 0);
    n = 0;
    while (emu.given < 128 || emu.lines_taken < 64) begin
      #20;
      n++;
      if (n > 1000)
        bench_fail($sformatf("workload: only %0d answers given and %0d lines taken after 20 us",
                             emu.given, emu.lines_taken));
    end
    emu.measure = 0;
    if (sb.owed(Q_REQ) != 0 || sb.owed(Q_RWD) != 0)
      bench_fail("workload: M2S messages missing at the emulator after the burst");
    m2s_rate = m2s_count < 2 ? 0 : int'((longint'(m2s_count) * 1000) / (m2s_last - m2s_first + 1));
    $display("workload: host M2S burst %0d protocol flits in %0d cycles", m2s_count, m2s_last - m2s_first + 1);
    #400;

    // S2M burst once the host releases credits without limit
    mon.measure         = 1;
    mon.rate_count      = 0;
    host.grant_target0  = 200;
    host.grant_target1  = 200;
    host.grant_batch    = 1;
    host.grant_hold     = 0;
    n = 0;
    while (sb.owed(Q_S2M) != 0 || sb.delivered[Q_S2M] < 128) begin
      wait_link(10);
      n++;
      if (n > 1000)
        bench_fail($sformatf("workload: %0d of 128 responses reached the host", sb.delivered[Q_S2M]));
    end
    mon.measure = 0;
    s2m_rate = mon.rate();
    $display("workload: block S2M burst %0d protocol flits in %0d cycles", mon.rate_count,
             mon.rate_last - mon.rate_first + 1);
    $display("workload: emulator M2S %0d beats in %0d cycles, S2M %0d beats in %0d cycles",
             emu.m2s_beats, emu.m2s_last - emu.m2s_first + 1, emu.s2m_beats, emu.s2m_last - emu.s2m_first + 1);

    link_rate = m2s_rate < s2m_rate ? m2s_rate : s2m_rate;
    beat_rate = emu.m2s_rate() < emu.s2m_rate() ? emu.m2s_rate() : emu.s2m_rate();
    $display("FIGURE link_flits_per_kcycle %0d", link_rate);
    $display("FIGURE emu_beats_per_kcycle %0d", beat_rate);
    if (link_rate < 1000)
      bench_fail($sformatf("workload: %0d protocol flits per 1000 link cycles (M2S %0d, S2M %0d), one a cycle expected",
                           link_rate, m2s_rate, s2m_rate));
    if (beat_rate < 1000)
      bench_fail($sformatf("workload: %0d emulator beats per 1000 cycles (M2S %0d, S2M %0d), one a cycle expected",
                           beat_rate, emu.m2s_rate(), emu.s2m_rate()));

    // sustained mixed traffic, which also gives the activity for power
    host.grant_target0 = 64;
    host.grant_target1 = 64;
    host.grant_batch   = 8;
    host.spread_slots  = 1;
    emu.delay_max      = 8;
    emu.random_order   = 1;
    start_traffic(16, 40);
    wait_link(4000);
    finish_run(20000);
  endtask

  // ==========================================================================
  // retry_replay: CRC errors both ways, replay, errors inside replays
  // ==========================================================================
  task automatic run_retry_replay();
    emu.delay_max    = 6;
    emu.random_order = 1;
    start_traffic(12, 40);
    wait_link(300);

    corrupt_rx(CAT_H, 1, "header flit toward the block");
    wait_link(200);
    cfg_expect(REG_CRC_ERRORS, 32'h0000_FFFF, 32'(rx_corrupted), "CRC_ERRORS after one error");
    corrupt_rx(CAT_D, 1, "data flit toward the block");
    wait_link(200);
    cfg_expect(REG_CRC_ERRORS, 32'h0000_FFFF, 32'(rx_corrupted), "CRC_ERRORS after two errors");
    corrupt_tx(CAT_H, 1, "header flit toward the host");
    wait_link(200);
    corrupt_tx(CAT_D, 1, "data flit toward the host");
    wait_link(200);

    // second error inside a replay, with the host's flits still arriving
    corrupt_tx(CAT_H, 1, "header flit before a replay");
    corrupt_tx(CAT_REPLAY, 2, "flits inside the block's replay");
    wait_link(300);
    corrupt_rx(CAT_H, 1, "header flit before a host replay");
    corrupt_rx(CAT_REPLAY, 2, "flits inside the host's replay");
    wait_link(300);
    cfg_expect(REG_CRC_ERRORS, 32'h0000_FFFF, 32'(rx_corrupted), "CRC_ERRORS after errors inside a replay");

    // An error toward the block while the block prepares its own replay. The
    // block sends no data groups meanwhile, so the sweep of delays meets
    // every cycle of its replay start.
    emu.hold_answers = 1;
    wait_link(300);
    for (int i = 0; i < 30; i++) begin
      int reqs;
      reqs = host.retry_reqs_sent;
      corrupt_tx(CAT_ANY, 1, "flit toward the host");
      while (host.retry_reqs_sent == reqs)
        wait_link(1);
      wait_link(4 + i % 10);
      corrupt_rx(CAT_ANY, 1, "flit toward the block during the block's replay");
      wait_link(200);
    end
    emu.hold_answers = 0;

    rx_err_pm = 6;
    tx_err_pm = 6;
    wait_link(3000);
    rx_err_pm = 0;
    tx_err_pm = 0;
    finish_run(20000);

    if (mon.replayed == 0)
      bench_fail("retry_replay: the block never replayed");
    cfg_expect(REG_CRC_ERRORS, 32'h0000_FFFF, 32'(rx_corrupted), "CRC_ERRORS");
    cfg_expect(REG_RETRIES, 32'hFFFF_FFFF, {16'(mon.retry_acks), 16'(mon.retry_reqs)}, "RETRIES");
  endtask

  // ==========================================================================
  // retry_lost: lost RETRY_REQ and RETRY_ACK, retry timer, lnk_retrain_req
  // ==========================================================================
  task automatic run_retry_lost();
    int reqs_before;
    int n;

    cfg_expect(REG_LINK_CTRL, 32'h0001_07FF, 32'h0000_0380, "LINK_CTRL after reset");
    start_traffic(8, 40);
    wait_link(300);

    // the block's RETRY_REQ is lost
    clear_retry_gap();
    arm_tx_cat   = CAT_RETRY_REQ;
    arm_tx_count = 1;
    corrupt_rx(CAT_H, 1, "header flit toward the block");
    wait_until_armed_done("RETRY_REQ toward the host");
    wait_link(400);
    check_retry_gap(128, "lost RETRY_REQ");

    // the host's RETRY_ACK is lost
    clear_retry_gap();
    corrupt_rx(CAT_H, 1, "header flit toward the block");
    corrupt_rx(CAT_RETRY_ACK, 1, "RETRY_ACK toward the block");
    wait_link(400);
    check_retry_gap(128, "lost RETRY_ACK");

    // every answer lost up to the limit
    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0228);
    cfg_expect(REG_LINK_CTRL, 32'h0001_07FF, 32'h0000_0228, "LINK_CTRL written");
    wait_link(20);
    clear_retry_gap();
    reqs_before = mon.retry_reqs;
    arm_rx_cat   = CAT_H;
    arm_rx_count = 1;
    wait_until_armed_done("header flit toward the block");
    arm_rx_cat   = CAT_RETRY_ACK;
    arm_rx_count = 100;
    n = 0;
    while (lnk_retrain_req !== 1'b1) begin
      wait_link(1);
      n++;
      if (n > 1000)
        bench_fail("lnk_retrain_req did not rise after the retry limit");
    end
    arm_rx_count = 0;
    $display("retry_lost: lnk_retrain_req after %0d RETRY_REQ", mon.retry_reqs - reqs_before);
    if (mon.retry_reqs - reqs_before != 2)
      bench_fail($sformatf("lnk_retrain_req rose after %0d unanswered RETRY_REQ, limit 2",
                           mon.retry_reqs - reqs_before));
    check_retry_gap(40, "retry limit");
    cfg_expect(REG_LINK_STATUS, 32'h0000_0024, 32'h0000_0024, "LINK_STATUS retrain_req and retry_wait");
    reqs_before = mon.retry_reqs;
    wait_link(150);
    if (lnk_retrain_req !== 1'b1)
      bench_fail("lnk_retrain_req fell before lnk_retrain rose");
    if (mon.retry_reqs != reqs_before)
      bench_fail("RETRY_REQ sent while lnk_retrain_req waits for Recovery");
    retrain(0, 30);
    wait_link(300);

    // Recovery five timeouts long while the block waits for the answer to
    // its last allowed request. Both answers are lost, so a timer running in
    // Recovery would raise lnk_retrain_req there.
    reqs_before = mon.retry_reqs;
    corrupt_rx(CAT_H, 1, "header flit toward the block");
    corrupt_rx(CAT_RETRY_ACK, 2, "RETRY_ACK toward the block");
    if (mon.retry_reqs - reqs_before != 2)
      bench_fail($sformatf("retry_lost: %0d RETRY_REQ for a flit with a bad CRC and one lost answer, 2 expected",
                           mon.retry_reqs - reqs_before));
    wait_link(5);
    if (lnk_retrain_req === 1'b1)
      bench_fail("retry_lost: lnk_retrain_req rose 5 cycles after the answer to the last request was lost");
    reqs_before = mon.retry_reqs;
    retrain(0, 200);
    n = 0;
    while (n < 38) begin
      wait_link(1);
      n++;
      if (lnk_retrain_req === 1'b1)
        bench_fail("retry_lost: lnk_retrain_req high after a Recovery that began one timer run into the wait");
    end
    $display("retry_lost: %0d RETRY_REQ in Recovery and the first 38 cycles after it", mon.retry_reqs - reqs_before);
    if (mon.retry_reqs - reqs_before != 1)
      bench_fail($sformatf("retry_lost: %0d RETRY_REQ in the first 38 cycles after Recovery, only the exit's expected",
                           mon.retry_reqs - reqs_before));
    wait_link(300);
    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0480);
    finish_run(20000);
  endtask

  // ==========================================================================
  // ack_latency: acknowledgment latency in both rates
  // ==========================================================================
  task automatic run_ack_latency();
    host.max_msgs    = 1;
    emu.hold_answers = 1;
    for (int rate = 0; rate < 2; rate++) begin
      if (rate == 1)
        retrain(1, 20);
      wait_link(200);
      wait_acked("before measuring");
      latency_measure = 1;
      for (int i = 0; i < 24; i++) begin
        queue_msgs(i % 2 == 0 ? 1 : 0, i % 2 == 0 ? 0 : 1, 0);
        wait_link(40);
      end
      wait_acked("latency samples");
      latency_measure = 0;
      $display("ack_latency: %0d samples, largest %0d cycles at %s", latency_samples, latency_max,
               pcs_rate16 ? "16 GT/s" : "32 GT/s");
    end

    // a bad flit is answered by a RETRY_REQ within the same bound
    latency_retry = 1;
    for (int i = 0; i < 8; i++) begin
      arm_rx_cat   = CAT_H;
      arm_rx_count = 1;
      queue_msgs(1, 0, 0);
      wait_link(300);
      if (latency_bad_cyc >= 0)
        bench_fail("no RETRY_REQ for a flit with a bad CRC");
      if (i == 3)
        retrain(1, 20);
    end
    latency_retry = 0;
    $display("ack_latency: %0d samples with RETRY_REQ, largest %0d cycles, %0d cycles with the retry buffer full left out",
             latency_samples, latency_max, full_cycles);
    $display("FIGURE ack_latency_cycles %0d", latency_max);
    if (latency_samples < 40)
      bench_fail($sformatf("ack_latency: only %0d samples", latency_samples));
    if (latency_max > 9)
      bench_fail($sformatf("acknowledgment latency %0d link cycles, at most 9 allowed", latency_max));
    finish_run(20000);
  endtask

  // ==========================================================================
  // rate_change: ten switches under sustained traffic
  // ==========================================================================
  task automatic run_rate_change();
    int cancelled;
    emu.delay_max    = 8;
    emu.random_order = 1;
    start_traffic(12, 40);
    wait_link(300);
    for (int i = 0; i < 10; i++) begin
      wait_link($urandom_range(150, 400));
      retrain(1, $urandom_range(4, 20));
      $display("rate_change: switch %0d to %s at %0.1f ns", i + 1, pcs_rate16 ? "16 GT/s" : "32 GT/s", $realtime);
    end
    wait_link(300);

    // Recovery entered 0 to 15 cycles after the host's RETRY_REQ, once at
    // each rate. An answer owed at the entry must never follow the exit,
    // even one already offered at the pins.
    cancelled = 0;
    for (int step = 0; step < 32; step++) begin
      int n;
      recovery_delay = step % 16;
      corrupt_tx(CAT_H, 1, "header flit toward the host before Recovery");
      n = 0;
      while (lnk_retrain !== 1'b1) begin
        wait_link(1);
        n++;
        if (n > 2000)
          bench_fail("rate_change: the host sent no RETRY_REQ after a bad flit");
      end
      if (!recovery_answered)
        cancelled++;
      recovery(step % 16 == 15, $urandom_range(4, 20));
      wait_link($urandom_range(150, 300));
    end
    $display("rate_change: %0d of 32 RETRY_ACKs owed at the entry into Recovery, %0d sent before it, %0d offered at the pins and withdrawn",
             cancelled, 32 - cancelled, held_acks_withdrawn);
    if (cancelled == 0)
      bench_fail("rate_change: no RETRY_ACK was owed at the entry into Recovery");
    if (held_acks_withdrawn == 0)
      bench_fail("rate_change: no RETRY_ACK was offered at the pins at the entry into Recovery");
    finish_run(20000);
    cfg_expect(REG_LINK_STATUS, 32'h0000_0003, 32'h0000_0001, "LINK_STATUS after ten switches");
  endtask

  // ==========================================================================
  // emu_stall: the emulator holds ready low indefinitely
  // ==========================================================================
  task automatic run_emu_stall();
    longint t0;
    int     n;
    int     req_sent;
    int     rwd_sent;

    // the host spends every credit and waits for their return
    host.max_msgs     = 4;
    host.spread_slots = 0;
    emu.hold_answers  = 1;
    wait_link(100);
    if (host.crd_tx0 != 16 || host.crd_tx1 != 16)
      bench_fail($sformatf("initial credits Req %0d RwD %0d, 16 each expected", host.crd_tx0, host.crd_tx1));
    queue_msgs(16, 16, 0);
    while (host.txq0.size() + host.txq1.size() + host.data_q.size() > 0)
      wait_link(1);
    t0 = link_cycle;
    n  = 0;
    while (host.crd_tx0 != 16 || host.crd_tx1 != 16) begin
      wait_link(1);
      n++;
      if (n > 64)
        bench_fail($sformatf("credits not back 64 cycles after the host spent them (Req %0d RwD %0d)",
                             host.crd_tx0, host.crd_tx1));
    end
    $display("emu_stall: all credits back %0d cycles after the last protocol flit", link_cycle - t0);

    n = 0;
    while (emu.owed() != 32) begin
      wait_link(10);
      n++;
      if (n > 100)
        bench_fail($sformatf("emu_stall: the emulator holds %0d requests, 32 expected", emu.owed()));
    end
    cfg_expect(REG_EMU_STATUS, 32'h0000_FFFF, 32'd32, "EMU_STATUS responses owed");

    // indefinite stall with four-header flits
    rwd_watch = 1;
    emu.stall = 1;
    queue_msgs(300, 200, 0);
    emu.hold_answers = 0;
    wait_link(2000);
    req_sent = sb.sent[Q_REQ];
    rwd_sent = sb.sent[Q_RWD];
    wait_link(1000);
    if (sb.sent[Q_REQ] != req_sent || sb.sent[Q_RWD] != rwd_sent)
      bench_fail("M2S credits still returned 2000 cycles into the stall");
    if (host.txq0.size() == 0 || host.txq1.size() == 0)
      bench_fail("the stall did not fill the M2S queues");
    $display("emu_stall: %0d Req and %0d RwD accepted while the emulator stalls", req_sent - 16, rwd_sent - 16);

    // The block stops returning RwD credits only when the write-data lines in
    // use and owed reach 63 or 64. Lines already past the buffer, on their way
    // to the stalled emulator, come on top.
    $display("emu_stall: %0d RwD lines held at the end of the stall, host holds %0d RwD credits, at most %0d lines held or owed",
             sb.sent[Q_RWD] - emu.lines_taken, host.crd_tx1, rwd_committed_max);
    if (sb.sent[Q_RWD] - emu.lines_taken + host.crd_tx1 < 63)
      bench_fail($sformatf("emu_stall: only %0d RwD lines held or owed when credits stopped, 63 expected",
                           sb.sent[Q_RWD] - emu.lines_taken + host.crd_tx1));
    if (sb.owed(Q_S2M) != 0)
      bench_fail("responses did not reach the host during the stall");

    // the link stays alive: errors both ways are retried
    corrupt_rx(CAT_ANY, 1, "flit toward the block during the stall");
    wait_link(300);
    corrupt_tx(CAT_ANY, 1, "flit toward the host during the stall");
    wait_link(300);
    wait_acked("during the stall");
    if (sb.owed(Q_S2M) != 0)
      bench_fail("responses lost during the stall");
    if (emu.owed() != 0)
      bench_fail("the emulator still owes responses during the stall");
    cfg_expect(REG_EMU_STATUS, 32'h0000_FFFF, 32'h0, "EMU_STATUS with headers offered and not taken");

    emu.stall = 0;
    wait_drained(30000, "after the stall");

    // with no acknowledgment from the host the block stops at 255 flits
    emu.hold_answers   = 1;
    host.grant_target0 = 100;
    host.grant_target1 = 240;
    queue_msgs(220, 60, 0);
    while (emu.owed() < 280)
      wait_link(10);
    wait_link(100);
    host.hold_acks   = 1;
    most_unacked     = 0;
    emu.hold_answers = 0;
    wait_link(5000);
    $display("emu_stall: %0d flits unacknowledged at most while the host sends no acknowledgment", most_unacked);
    if (most_unacked < 250)
      bench_fail($sformatf("the block stopped at %0d unacknowledged flits, 255 expected", most_unacked));
    host.hold_acks = 0;
    finish_run(30000);
  endtask

  // ==========================================================================
  // reset_link: rst_lnk_n alone in mid-traffic
  // ==========================================================================
  task automatic reset_at_random_phase(input real hold_ns);
    #($urandom_range(0, 1999) / 1000.0 * period_ns);
    link_reset(hold_ns);
    mon.viral_mustnot = 1;
  endtask

  // The link step runs SKEW ahead of each rising edge of the selected clock
  task automatic reset_at_sampling_instant(input real hold_ns);
    int steps;
    if (lnk_rate16_sel === 1'b1)
      @(posedge lclk16);
    else
      @(posedge lclk32);
    #(link_period() - SKEW);
    steps = steps_at_reset_edge;
    link_reset(hold_ns);
    mon.viral_mustnot = 1;
    if (steps_at_reset_edge != steps + 1)
      bench_fail("reset_link: the reset edge missed the link sampling instant");
  endtask

  task automatic run_reset_link();
    logic [31:0] v;

    mon.viral_mustnot = 1;
    emu.delay_max     = 10;
    emu.random_order  = 1;
    start_traffic(12, 40);
    wait_link(500);

    // late answers to requests taken before the reset are dropped
    emu.delay_min = 150;
    emu.delay_max = 250;
    wait_eclk(40);
    reset_at_random_phase(60);
    emu.delay_min = 0;
    emu.delay_max = 10;
    wait_link(800);
    if (sb.dropped_stale == 0)
      bench_fail("reset_link: no answer was owed across the reset");

    // DRS headers given, their lines after the reset
    emu.hold_dat = 1;
    wait_eclk(60);
    reset_at_random_phase(40);
    emu.hold_dat = 0;
    wait_link(500);

    // DRS lines given, their headers after the reset
    emu.hold_hdr = 1;
    wait_eclk(60);
    reset_at_random_phase(40);
    emu.hold_hdr = 0;
    wait_link(500);

    // a DRS line half given at the reset
    emu.hold_dat = 1;
    wait_eclk(30);
    emu.s2m_dat_budget = (4 - emu.s2m_beat) % 4 + 2;
    emu.hold_dat       = 0;
    wait_eclk(20);
    reset_at_random_phase(40);
    emu.s2m_dat_budget = -1;
    wait_link(500);

    // RwD headers taken and their lines held in the block
    emu.dat_ready_pct = 0;
    wait_eclk(60);
    reset_at_random_phase(40);
    emu.dat_ready_pct = 100;
    wait_link(500);

    // registers of the link domain during its reset
    assert_link_reset();
    lnk_resets++;
    sb.link_reset();
    #20;
    cfg_expect(REG_LINK_STATUS, 32'hFFFF_FFFF, 32'h0, "LINK_STATUS during the link reset");
    cfg_write_reg(REG_LINK_CTRL, 32'h0001_0123);
    rst_lnk_n = 1;
    wait_up("link reset with register accesses");
    mon.viral_mustnot = 1;
    cfg_expect(REG_LINK_CTRL, 32'h0001_07FF, 32'h0000_0380, "LINK_CTRL written during the link reset");
    cfg_expect(REG_LINK_STATUS, 32'h0000_007F, 32'h0000_0001, "LINK_STATUS after the link reset");

    // resets at random phases of the running link clock, in both rates
    for (int i = 0; i < 6; i++) begin
      wait_link($urandom_range(100, 400));
      if (i == 3)
        retrain(1, 10);
      reset_at_random_phase($urandom_range(10, 40));
    end
    retrain(1, 10);

    // reset edges exactly on the link sampling instant, in both rates
    wait_link(300);
    reset_at_sampling_instant(20);
    wait_link(300);
    retrain(1, 10);
    wait_link(300);
    reset_at_sampling_instant(20);
    wait_link(300);
    retrain(1, 10);
    wait_link(500);
    finish_run(20000);
    $display("reset_link: %0d link resets", lnk_resets);
  endtask

  // ==========================================================================
  // reset_emu: rst_emu_n alone in mid-traffic
  // ==========================================================================
  task automatic emu_reset_pulse(input real hold_ns, input bit read_status);
    real t0;
    #($urandom_range(0, 3999) / 1000.0);
    rst_emu_n = 0;
    emu_resets++;
    sb.emu_reset();
    sb.lossy = 1;
    mon.viral_mustnot = 0;
    m2s_viral_must   = 0;
    emu.o_m2s_hdr_ready = 1;
    emu.o_m2s_dat_ready = 1;
    fork
      begin
        wait_link(13);
        mon.viral_must = 1;
      end
    join_none
    if (read_status)
      cfg_expect(REG_EMU_STATUS, 32'hFFFF_FFFF, 32'h0, "EMU_STATUS during the emulator reset");
    else
      #(hold_ns);
    rst_emu_n = 1;
    emu.clear();
    t0 = $realtime;
    while (emu_s2m_hdr_ready !== 1'b1) begin
      #1;
      if ($realtime - t0 > 100.0)
        bench_fail("emu_s2m_hdr_ready did not rise within 100 ns of the end of the emulator reset");
    end
    wait_eclk(30);
    sb.lossy = 0;
  endtask

  task automatic run_reset_emu();
    mon.viral_mustnot = 1;
    emu.delay_max     = 10;
    emu.random_order  = 1;
    start_traffic(12, 40);
    wait_link(500);

    // an M2S line half taken
    emu.m2s_dat_budget = (4 - emu.m2s_beat) % 4 + 2;
    wait_eclk(30);
    emu_reset_pulse(60, 1);
    emu.m2s_dat_budget = -1;
    wait_link(800);

    // a DRS line half given
    emu.hold_dat = 1;
    wait_eclk(30);
    emu.s2m_dat_budget = (4 - emu.s2m_beat) % 4 + 2;
    emu.hold_dat       = 0;
    wait_eclk(20);
    emu_reset_pulse(40, 0);
    emu.s2m_dat_budget = -1;
    wait_link(800);

    // plain mid-traffic reset
    emu_reset_pulse(100, 0);
    wait_link(800);
    finish_run(20000);
    cfg_expect(REG_LINK_STATUS, 32'h0000_0011, 32'h0000_0011, "LINK_STATUS ll_up and viral_tx");

    // only a link reset clears viral toward the host
    mon.viral_must = 0;
    link_reset(50);
    mon.viral_mustnot = 1;
    start_traffic(8, 40);
    wait_link(500);
    finish_run(20000);
  endtask

  // ==========================================================================
  // reset_cfg: rst_cfg_n alone during register traffic
  // ==========================================================================
  task automatic run_reset_cfg();
    logic [31:0] v;
    int          n;

    start_traffic(8, 40);
    cfg_expect(REG_ID, 32'hFFFF_FFFF, 32'hC51A_0001, "ID");
    cfg_write_reg(REG_ID, 32'h0);
    cfg_expect(REG_ID, 32'hFFFF_FFFF, 32'hC51A_0001, "ID after a write");
    cfg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after reset");
    cfg_write_reg(REG_SCRATCH, 32'hA5A5_5A5A);
    cfg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'hA5A5_5A5A, "SCRATCH");
    cfg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'hA5A5_5A5A, "SCRATCH read twice");
    cfg_write_reg(REG_SCRATCH, 32'h1234_5678);
    cfg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h1234_5678, "SCRATCH");
    cfg_write_reg(12'h100, 32'hFFFF_FFFF);
    cfg_expect(12'h100, 32'hFFFF_FFFF, 32'h0, "undefined address");
    cfg_expect(12'h026, 32'hFFFF_FFFF, 32'h0, "unaligned address");
    cfg_write_reg(REG_LINK_CTRL, 32'hFFFF_FFFF);
    cfg_expect(REG_LINK_CTRL, 32'hFFFF_FFFF, 32'h0001_03FF, "LINK_CTRL unlisted bits");
    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0480);
    mon.viral_must = 1;
    link_reset(20);
    mon.viral_must    = 0;
    mon.viral_mustnot = 1;
    cfg_expect(REG_LINK_STATUS, 32'h0000_007F, 32'h0000_0001, "LINK_STATUS");
    cfg_expect(REG_CRC_ERRORS, 32'hFFFF_FFFF, 32'h0, "CRC_ERRORS");
    cfg_expect(REG_LINK_CTRL, 32'h0001_07FF, 32'h0000_0380, "LINK_CTRL after reset");
    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0232);
    cfg_expect(REG_LINK_CTRL, 32'h0001_07FF, 32'h0000_0232, "LINK_CTRL written");

    // reset during an access, with the request up as it asserts
    @(negedge rclk);
    cfg_req   = 1;
    cfg_write = 0;
    cfg_addr  = REG_SCRATCH;
    #($urandom_range(0, 9999) / 1000.0);
    rst_cfg_n = 0;
    #0.001;
    if (cfg_ack !== 1'b0)
      bench_fail("cfg_ack did not fall at once with rst_cfg_n");
    #100;
    @(negedge rclk);
    cfg_req = 0;
    #50;

    // access in the first cycle after the reset ends
    @(negedge rclk);
    rst_cfg_n = 1;
    cfg_req   = 1;
    cfg_write = 0;
    cfg_addr  = REG_SCRATCH;
    n = 0;
    do begin
      @(negedge rclk);
      n++;
      if (n > 200)
        bench_fail("no cfg_ack for the access in the first cycle after rst_cfg_n");
    end while (cfg_ack !== 1'b1);
    v = cfg_rdata;
    cfg_req = 0;
    while (cfg_ack !== 1'b0)
      @(negedge rclk);
    if (v !== 32'h0)
      bench_fail($sformatf("SCRATCH reads %08h after rst_cfg_n", v));
    cfg_expect(REG_LINK_CTRL, 32'h0001_07FF, 32'h0000_0232, "LINK_CTRL kept across rst_cfg_n");

    // the link domain's copy still acts
    clear_retry_gap();
    corrupt_rx(CAT_H, 1, "header flit toward the block");
    corrupt_rx(CAT_RETRY_ACK, 1, "RETRY_ACK toward the block");
    wait_link(200);
    check_retry_gap(50, "timeout kept across rst_cfg_n");

    // a write in the first cycle after a second reset
    @(negedge rclk);
    rst_cfg_n = 0;
    #40;
    @(negedge rclk);
    rst_cfg_n = 1;
    cfg_req   = 1;
    cfg_write = 1;
    cfg_addr  = REG_SCRATCH;
    cfg_wdata = 32'hCAFE_0042;
    n = 0;
    do begin
      @(negedge rclk);
      n++;
      if (n > 200)
        bench_fail("no cfg_ack for the write in the first cycle after rst_cfg_n");
    end while (cfg_ack !== 1'b1);
    cfg_req = 0;
    while (cfg_ack !== 1'b0)
      @(negedge rclk);
    cfg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'hCAFE_0042, "SCRATCH written in the first cycle");

    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0480);
    finish_run(20000);
    cfg_expect(REG_EMU_STATUS, 32'h0001_FFFF, 32'h0, "EMU_STATUS when idle");
    cfg_expect(REG_CRC_ERRORS, 32'h0000_FFFF, 32'(rx_corrupted), "CRC_ERRORS");
  endtask

  // ==========================================================================
  // poison_viral: poison on every path, viral both ways
  // ==========================================================================
  task automatic run_poison_viral();
    traffic_poison_pct  = 30;
    emu.poison_pct      = 20;
    emu.beat_poison_pct = 10;
    emu.junk_pct        = 5;
    host.junk_pct       = 20;
    emu.delay_max       = 6;
    mon.viral_mustnot   = 1;
    m2s_viral_mustnot   = 1;
    start_traffic(12, 50);
    wait_link(2000);

    // viral IDLEs discarded while the block waits for a retry
    traffic_on = 0;
    wait_drained(20000, "before the discarded viral flits");
    wait_acked("before the discarded viral flits");
    wait_link(100);
    for (int i = 0; i < 4; i++) begin
      discard_viral_arm = 1;
      corrupt_rx(CAT_OTHER, 1, "IDLE flit toward the block");
      wait_link(200);
      if (host.viral_idle)
        bench_fail("poison_viral: the host never sent its RETRY_ACK after the viral IDLE flits");
    end
    wait_eclk(8);
    $display("poison_viral: %0d viral IDLE flits sent while the block waited for a retry", host.viral_idles_sent);
    if (host.viral_idles_sent == 0)
      bench_fail("poison_viral: no viral IDLE flit was sent while the block waited");
    cfg_expect(REG_LINK_STATUS, 32'h0000_0008, 32'h0, "LINK_STATUS viral_rx after discarded viral flits");
    host_viral_at = -1;
    start_traffic(12, 50);
    wait_link(300);

    // viral from the host
    m2s_viral_mustnot = 0;
    m2s_viral_watch   = 1;
    host.viral        = 1;
    wait_link(20);
    wait_eclk(6);
    if (host_viral_at < 0)
      bench_fail("poison_viral: no viral flit reached the block");
    m2s_viral_must = 1;
    cfg_expect(REG_LINK_STATUS, 32'h0000_0008, 32'h0000_0008, "LINK_STATUS viral_rx");
    cfg_expect(REG_EMU_STATUS, 32'h0001_0000, 32'h0001_0000, "EMU_STATUS emu_m2s_viral");

    // viral from the emulator, sticky until a link reset
    mon.viral_mustnot = 0;
    emu.viral_out     = 1;
    @(posedge eclk);
    @(posedge eclk);
    wait_eclk(2);
    wait_link(9);
    mon.viral_must = 1;
    wait_link(500);
    emu.viral_out = 0;
    wait_link(500);
    finish_run(20000);

    // a link reset clears both
    m2s_viral_must  = 0;
    m2s_viral_watch = 0;
    mon.viral_must  = 0;
    host.viral      = 0;
    link_reset(50);
    wait_eclk(8);
    m2s_viral_mustnot = 1;
    mon.viral_mustnot = 1;
    cfg_expect(REG_LINK_STATUS, 32'h0000_0018, 32'h0, "LINK_STATUS viral after the link reset");

    // force_viral
    start_traffic(8, 50);
    wait_link(300);
    mon.viral_mustnot = 0;
    cfg_write_reg(REG_LINK_CTRL, 32'h0001_0480);
    while ($realtime < last_ack_time + 9.0 * link_period())
      wait_link(1);
    mon.viral_must = 1;
    cfg_expect(REG_LINK_STATUS, 32'h0000_0010, 32'h0000_0010, "LINK_STATUS viral_tx");
    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0480);
    wait_link(300);
    finish_run(20000);
    mon.viral_must = 0;
    link_reset(50);
    mon.viral_mustnot = 1;
    start_traffic(8, 50);
    wait_link(300);
    finish_run(20000);
  endtask

  // ==========================================================================
  // random and random2: random traffic, stalls and errors
  // ==========================================================================
  task automatic run_random();
    for (int phase = 0; phase < 5; phase++) begin
      tx_ready_pct        = $urandom_range(60, 100);
      host.gap_pct        = $urandom_range(0, 10);
      host.max_msgs       = $urandom_range(1, 4);
      host.junk_pct       = $urandom_range(0, 10);
      host.grant_target0  = $urandom_range(4, 64);
      host.grant_target1  = $urandom_range(4, 64);
      emu.hdr_ready_pct   = $urandom_range(30, 100);
      emu.dat_ready_pct   = $urandom_range(30, 100);
      emu.delay_max       = $urandom_range(0, 30);
      emu.random_order    = $urandom_range(0, 1);
      emu.s2m_gap_pct     = $urandom_range(0, 30);
      emu.poison_pct      = $urandom_range(0, 10);
      emu.beat_poison_pct = $urandom_range(0, 5);
      emu.junk_pct        = $urandom_range(0, 3);
      traffic_poison_pct  = $urandom_range(0, 10);
      rx_err_pm           = $urandom_range(0, 4);
      tx_err_pm           = $urandom_range(0, 4);
      start_traffic($urandom_range(4, 24), $urandom_range(10, 80));
      wait_link(1200);
      if ($urandom_range(0, 1)) begin
        emu.stall = 1;
        wait_link($urandom_range(100, 600));
        emu.stall = 0;
      end
    end
    finish_run(30000);
  endtask
