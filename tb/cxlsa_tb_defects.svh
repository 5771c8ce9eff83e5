// ============================================================================
// cxlsa_tb_defects.svh  Runs aimed at reported RTL defects
// ============================================================================

  // ==========================================================================
  // idle_viral: IDLE flits standing in for a cancelled replay
  // ==========================================================================
  // The host asks for a retry from a header or a data flit, lnk_tx_ready is
  // held low while the RETRY_ACK and its replay enter the transmit pipeline,
  // and Recovery starts during the stall. The sweep of stall starts puts a
  // replayed data flit behind the cancelled RETRY_ACK in some attempts.
  int idle_attempts  = 0;
  int idle_cancelled = 0;

  task automatic idle_sweep(input int first_start, input int last_start, input int last_gap);
    int cats [2] = '{CAT_H, CAT_D};
    int n;

    foreach (cats[c])
      for (int gap = 2; gap <= last_gap; gap += 6)
        for (int start = first_start; start <= last_start; start++) begin
          queue_msgs(6, 0, 0);
          stall_delay    = start;
          stall_length   = gap + 6;
          recovery_delay = start + gap;
          corrupt_tx(cats[c], 1, "flit toward the host before the stall");
          n = 0;
          while (lnk_retrain !== 1'b1) begin
            wait_link(1);
            n++;
            if (n > 2000)
              bench_fail("idle_viral: Recovery did not start after the host's RETRY_REQ");
          end
          idle_attempts++;
          if (!recovery_answered)
            idle_cancelled++;
          recovery(0, 8);
          wait_drained(5000, "idle_viral attempt");
          wait_acked("idle_viral attempt");
        end
  endtask

  // Bit 4 of a line sits where a flit header has viral, so the lines carry
  // the opposite of viral_tx there in both halves.
  task automatic run_idle_viral();
    mon.viral_mustnot = 1;
    stall_passes_ack  = 1;
    queue_msgs(8, 0, 0);
    wait_drained(5000, "idle_viral warm-up");

    // viral_tx clear
    emu.line_ones = 512'h10;
    idle_sweep(2, 14, 8);
    $display("idle_viral: viral_tx clear, %0d attempts, RETRY_ACK still owed at the entry into Recovery in %0d, no IDLE was viral",
             idle_attempts, idle_cancelled);
    cfg_expect(REG_LINK_STATUS, 32'h0000_0018, 32'h0, "LINK_STATUS viral bits after the replays");

    // viral_tx set by force_viral
    emu.line_ones     = '0;
    emu.line_zeros    = 512'h10;
    mon.viral_mustnot = 0;
    cfg_write_reg(REG_LINK_CTRL, 32'h0001_0380);
    while ($realtime < last_ack_time + 9.0 * link_period())
      wait_link(1);
    mon.viral_must = 1;
    idle_attempts  = 0;
    idle_cancelled = 0;
    idle_sweep(5, 12, 2);
    $display("idle_viral: viral_tx set, %0d attempts, RETRY_ACK still owed at the entry into Recovery in %0d, every IDLE was viral",
             idle_attempts, idle_cancelled);
    if (idle_cancelled == 0)
      bench_fail("idle_viral: no attempt entered Recovery with the RETRY_ACK still owed");

    stall_passes_ack = 0;
    emu.line_zeros   = '0;
    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0380);
    finish_run(10000);
    mon.viral_must = 0;
    link_reset(50);
    mon.viral_mustnot = 1;
    queue_msgs(8, 0, 0);
    finish_run(10000);
  endtask

  // ==========================================================================
  // viral_after_emu_reset: emu_m2s_viral back after an emulator reset
  // ==========================================================================
  // The reset falls 0.05 ns before an eclk edge. The block clears
  // emu_m2s_viral at the first eclk edge of the reset, and the bench's own
  // check in reset would otherwise judge it a fraction of a cycle earlier.
  task automatic emu_reset_near_edge(input real hold_ns);
    int  n;
    real t0;

    @(posedge eclk);
    #(ECLK_NS - 0.05);
    rst_emu_n = 0;
    emu_resets++;
    sb.emu_reset();
    sb.lossy            = 1;
    mon.viral_mustnot   = 0;
    m2s_viral_must      = 0;
    emu.o_m2s_hdr_ready = 1;
    emu.o_m2s_dat_ready = 1;
    fork
      begin
        wait_link(13);
        mon.viral_must = 1;
      end
    join_none
    #(hold_ns);
    rst_emu_n = 1;
    emu.clear();

    // viral_rx still set, so emu_m2s_viral must come back
    n = 0;
    while (emu_m2s_viral !== 1'b1) begin
      @(posedge eclk);
      n++;
      if (n > 4)
        bench_fail($sformatf("viral_after_emu_reset: emu_m2s_viral still low 4 eclk cycles after a %0.0f ns emulator reset, with viral_rx set",
                             hold_ns));
    end
    m2s_viral_must = 1;
    $display("viral_after_emu_reset: emu_m2s_viral high %0d eclk cycles after a %0.0f ns emulator reset", n, hold_ns);

    t0 = $realtime;
    while (emu_s2m_hdr_ready !== 1'b1) begin
      #1;
      if ($realtime - t0 > 100.0)
        bench_fail("emu_s2m_hdr_ready did not rise within 100 ns of the end of the emulator reset");
    end
    wait_eclk(30);
    sb.lossy = 0;
  endtask

  // The host stops sending viral once viral_rx is set, so emu_m2s_viral can
  // come back after each reset only from the stored viral_rx.
  task automatic run_viral_after_emu_reset();
    real hold [3] = '{16.0, 60.0, 116.0};

    mon.viral_mustnot = 1;
    m2s_viral_mustnot = 1;
    emu.delay_max     = 6;
    start_traffic(8, 40);
    wait_link(300);

    // viral from the host
    m2s_viral_mustnot = 0;
    m2s_viral_watch   = 1;
    host.viral        = 1;
    wait_link(20);
    wait_eclk(6);
    if (host_viral_at < 0)
      bench_fail("viral_after_emu_reset: no viral flit reached the block");
    m2s_viral_must  = 1;
    m2s_viral_watch = 0;
    host.viral      = 0;
    cfg_expect(REG_LINK_STATUS, 32'h0000_0008, 32'h0000_0008, "LINK_STATUS viral_rx");

    foreach (hold[i]) begin
      emu_reset_near_edge(hold[i]);
      cfg_expect(REG_LINK_STATUS, 32'h0000_0019, 32'h0000_0019, "LINK_STATUS after the emulator reset");
      cfg_expect(REG_EMU_STATUS, 32'h0001_0000, 32'h0001_0000, "EMU_STATUS m2s_viral after the emulator reset");
      wait_link(300);
    end
    finish_run(20000);

    // a link reset clears both
    m2s_viral_must = 0;
    mon.viral_must = 0;
    link_reset(50);
    wait_eclk(8);
    m2s_viral_mustnot = 1;
    mon.viral_mustnot = 1;
    cfg_expect(REG_LINK_STATUS, 32'h0000_0018, 32'h0, "LINK_STATUS viral after the link reset");
    start_traffic(8, 40);
    wait_link(300);
    finish_run(20000);
  endtask

  // ==========================================================================
  // window_room: one retry entry always left for an LLCRD
  // ==========================================================================
  // The host goes quiet, so no acknowledgment reaches the block, and the
  // emulator answers under the run's control. DRS groups bring the block near
  // its limit, single NDR flits step it to the count wanted, and the last
  // answer must then wait for the host.
  function automatic longint block_unacked();
    return mon.new_retryable - acked_at_block;
  endfunction

  // Answers count requests of one class and waits until the host has them
  // all, or until the block has held them back for limit cycles
  task automatic window_answer(input int cls, input int count, input int limit, output bit delivered);
    int want;
    int n;
    want = sb.delivered[Q_S2M] + count;
    emu.answer_class  = cls;
    emu.answer_budget = count;
    n = 0;
    while (sb.delivered[Q_S2M] < want && n < limit) begin
      wait_link(1);
      n++;
    end
    delivered = sb.delivered[Q_S2M] >= want;
  endtask

  task automatic window_climb(input int cls, input int count, input longint target, input string what);
    bit delivered;
    while (block_unacked() < target) begin
      window_answer(cls, count, 2000, delivered);
      if (!delivered)
        bench_fail($sformatf("window_room: %s, responses held back at %0d unacknowledged flits, below %0d",
                             what, block_unacked(), target));
    end
  endtask

  task automatic window_fill(input int last_class, input longint last_at, input string what);
    bit delivered;

    wait_acked(what);
    wait_link(100);
    rx_quiet = 1;
    wait_link(20);

    // DRS groups, then single NDRs one flit at a time
    window_climb(CLS_REQ, 8, 224, what);
    window_climb(CLS_REQ, 1, 240, what);
    while (block_unacked() < last_at) begin
      longint count;
      count = block_unacked();
      window_climb(CLS_RWD, 1, count + 1, what);
      if (block_unacked() != count + 1)
        bench_fail($sformatf("window_room: a single NDR took the block from %0d to %0d unacknowledged flits",
                             count, block_unacked()));
    end

    // the group that would take the last entry
    window_answer(last_class, 1, 300, delivered);
    $display("window_room: %s, the block holds %0d flits unacknowledged and keeps the %s back",
             what, block_unacked(), last_class == CLS_REQ ? "DRS" : "NDR");
    if (block_unacked() != last_at)
      bench_fail($sformatf("window_room: %s, %0d flits unacknowledged, %0d expected", what, block_unacked(), last_at));
    rx_quiet = 0;
    wait_link(300);
    if (sb.owed(Q_S2M) != 0)
      bench_fail($sformatf("window_room: %s, the held response did not follow the host's acknowledgment", what));
  endtask

  task automatic run_window_room();
    int n;

    host.grant_target0 = 120;
    host.grant_target1 = 240;
    host.max_msgs      = 4;
    window_watch       = 1;
    emu.hold_answers   = 1;
    queue_msgs(300, 0, 0);
    queue_msgs(0, 30, 0);
    n = 0;
    while (emu.owed() < 330) begin
      wait_link(10);
      n++;
      if (n > 500)
        bench_fail($sformatf("window_room: the emulator holds %0d requests, 330 expected", emu.owed()));
    end
    emu.answer_budget = 0;
    emu.hold_answers  = 0;

    window_fill(CLS_REQ, 253, "H flit with one DRS at 253 outstanding");
    window_fill(CLS_RWD, 254, "H flit with one NDR at 254 outstanding");
    $display("window_room: %0d data groups ended at 253 or 254 flits, none left fewer than one entry free",
             window_groups_high);

    emu.answer_class  = 0;
    emu.answer_budget = -1;
    finish_run(20000);
  endtask

  // ==========================================================================
  // ctrl_short_reset: LINK_CTRL write raised around a short link reset
  // ==========================================================================
  // The write request rises at an rclk falling edge, offset ns after the
  // fall of rst_lnk_n (before it when negative), and sets force_viral and a
  // retry timeout that the reset value does not have.
  task automatic reset_with_ctrl_write(input real offset, input real hold_ns);
    string what;

    what = $sformatf("LINK_CTRL write raised %0.1f ns after the fall of a %0.1f ns link reset", offset, hold_ns);
    @(negedge rclk);
    fork
      begin
        #(RCLK_NS - offset);
        assert_link_reset();
        #0.001;
        lnk_resets++;
        sb.link_reset();
        #(hold_ns - 0.001);
        rst_lnk_n = 1;
      end
      cfg_write_reg(REG_LINK_CTRL, 32'h0001_0322);
    join
    wait_ll_up();
    wait_up(what);

    // viral_tx is sticky, so the register read also covers the flits before it
    cfg_expect(REG_LINK_CTRL, 32'h0001_00FF, 32'h0000_0080, what);
    cfg_expect(REG_LINK_STATUS, 32'h0000_0019, 32'h0000_0001, {"LINK_STATUS after the ", what});
    mon.viral_mustnot = 1;
    wait_link(200);
  endtask

  task automatic run_ctrl_short_reset();
    mon.viral_mustnot = 1;
    emu.delay_max     = 10;
    emu.random_order  = 1;
    start_traffic(8, 40);
    wait_link(300);

    // request during the reset, 8 to 21 ns long
    for (int i = 0; i < 12; i++)
      reset_with_ctrl_write(0.3 + 0.7 * i, 8.2 + 1.15 * i);

    // request just before the reset
    for (int i = 0; i < 4; i++)
      reset_with_ctrl_write(-0.5 - 1.4 * i, 9.0 + 4.0 * i);

    cfg_expect(REG_LINK_CTRL, 32'h0001_07FF, 32'h0000_0380, "LINK_CTRL reset value after the short link resets");
    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0322);
    cfg_expect(REG_LINK_CTRL, 32'h0001_07FF, 32'h0000_0322, "LINK_CTRL written with the link up");
    $display("ctrl_short_reset: 16 LINK_CTRL writes raised around link resets of 8 to 21 ns were lost, no viral flit followed");
    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0380);
    finish_run(20000);
  endtask

  // ==========================================================================
  // ctrl_write_in_reset: LINK_CTRL write raised inside a short link reset
  // ==========================================================================
  // The request rises 0.2 ns after the first rclk rising edge inside the
  // reset, or after the last one in a third of the resets, and 0.2 ns after
  // the fall where the reset holds no such edge. Many resets therefore end
  // before the rclk edge that first samples cfg_req.
  function automatic real raise_delay(input real phase, input real hold_ns, input bit last_edge);
    real delay;
    delay = 0.2;
    for (int k = 1; k * RCLK_NS - phase + 0.3 < hold_ns; k++)
      if (k == 1 || last_edge)
        delay = k * RCLK_NS - phase + 0.2;
    return delay;
  endfunction

  // Called at the fall of a reset that lasts hold_ns, edge_ns being an rclk
  // rising edge before the fall. The access is acknowledged, and early tells
  // whether the reset ended before the rclk edge that first sampled cfg_req.
  task automatic access_in_reset(input real edge_ns, input real hold_ns, input bit last_edge, input bit write,
                                 input logic [11:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output bit early);
    real phase;
    real delay;
    real rise_ns;
    real sample_ns;

    phase   = $realtime - edge_ns;
    phase   = phase - RCLK_NS * $floor(phase / RCLK_NS);
    delay   = raise_delay(phase, hold_ns, last_edge);
    rise_ns = $realtime + hold_ns;
    fork
      begin
        #(delay);
        cfg_handshake(write, addr, wdata, rdata);
      end
      begin
        #(delay);
        @(posedge rclk);
        sample_ns = $realtime;
      end
    join
    early = rise_ns < sample_ns;
  endtask

  task automatic run_ctrl_write_in_reset();
    int          resets;
    int          early_resets;
    int          failures;
    int          early_failures;
    int          viral_before;
    real         edge_ns;
    real         phase;
    real         hold_ns;
    bit          last_edge;
    bit          early;
    logic [31:0] unused;
    logic [31:0] ctrl;
    logic [31:0] status;
    string       what;

    // The emulator takes Req headers at about its DRS line rate, so the
    // answers owed across 49 resets do not pile up ahead of the final drain.
    mon.viral_mustnot = 1;
    emu.delay_max     = 10;
    emu.random_order  = 1;
    emu.hdr_ready_pct = 40;
    start_traffic(8, 40);
    wait_link(300);

    // The monitor drops viral_mustnot at every fall of lnk_ll_up, so the
    // sweep counts viral flits itself and goes on past a failed reset.
    for (int h = 0; h < 7; h++)
      for (int p = 0; p < 7; p++) begin
        hold_ns   = 8.0 + 2.0 * h;
        phase     = 0.37 + 1.45 * p;
        last_edge = (h + p) % 3 == 2;
        what      = $sformatf("%0.1f ns link reset falling %0.2f ns after an rclk edge", hold_ns, phase);

        @(posedge rclk);
        edge_ns = $realtime;
        #(phase);
        assert_link_reset();
        viral_before = mon.viral_flits;
        fork
          begin
            #0.001;
            lnk_resets++;
            sb.link_reset();
            #(hold_ns - 0.001);
            rst_lnk_n = 1;
          end
          access_in_reset(edge_ns, hold_ns, last_edge, 1, REG_LINK_CTRL, 32'h0001_0322, unused, early);
        join
        wait_ll_up();
        wait_up(what);

        cfg_read(REG_LINK_CTRL, ctrl);
        cfg_read(REG_LINK_STATUS, status);
        wait_link(20);
        resets++;
        if (early)
          early_resets++;
        if (ctrl !== 32'h0000_0380 || status[4] !== 1'b0 || mon.viral_flits != viral_before) begin
          failures++;
          if (early)
            early_failures++;
          $display("ctrl_write_in_reset: %s, reset %s the first sampling rclk edge: LINK_CTRL %08h, LINK_STATUS %08h, %0d viral flits",
                   what, early ? "ended before" : "still asserted at", ctrl, status, mon.viral_flits - viral_before);
        end
      end

    $display("ctrl_write_in_reset: %0d LINK_CTRL writes of 0x0001_0322 raised inside link resets of 8 to 20 ns, %0d resets ended before the first rclk edge sampling cfg_req, LINK_CTRL 0x0000_0380 and no viral afterwards in %0d",
             resets, early_resets, resets - failures);
    if (failures > 0)
      bench_fail($sformatf("ctrl_write_in_reset: a LINK_CTRL write raised during a link reset took effect after %0d of %0d resets (%0d of the %0d that ended before the first sampling rclk edge)",
                           failures, resets, early_failures, early_resets));

    // served again with the link up
    mon.viral_mustnot = 1;
    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0322);
    cfg_expect(REG_LINK_CTRL, 32'hFFFF_FFFF, 32'h0000_0322, "LINK_CTRL written with the link up");
    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0380);
    finish_run(20000);
  endtask

  // ==========================================================================
  // emu_read_in_reset: EMU_STATUS read raised inside an emulator reset
  // ==========================================================================
  // viral_rx is set first, so emu_m2s_viral comes back after each reset and
  // a read served late would see m2s_viral. The reset falls 0.05 ns before
  // an eclk edge, as the bench judges emu_m2s_viral in reset at the step
  // before that edge, so its phase against rclk takes five values only.
  task automatic run_emu_read_in_reset();
    int          resets;
    int          early_resets;
    int          failures;
    int          early_failures;
    real         edge_ns;
    real         hold_ns;
    real         rise_ns;
    bit          last_edge;
    bit          early;
    logic [31:0] value;
    string       what;

    mon.viral_mustnot = 1;
    m2s_viral_mustnot = 1;
    emu.delay_max     = 6;
    start_traffic(8, 40);
    wait_link(300);

    // viral from the host
    m2s_viral_mustnot = 0;
    m2s_viral_watch   = 1;
    host.viral        = 1;
    wait_link(20);
    wait_eclk(6);
    if (host_viral_at < 0)
      bench_fail("emu_read_in_reset: no viral flit reached the block");
    m2s_viral_must  = 1;
    m2s_viral_watch = 0;
    host.viral      = 0;
    cfg_expect(REG_EMU_STATUS, 32'h0001_0000, 32'h0001_0000, "EMU_STATUS m2s_viral before the emulator resets");

    for (int h = 0; h < 7; h++)
      for (int p = 0; p < 5; p++) begin
        hold_ns   = 16.0 + 2.0 * h;
        last_edge = (h + p) % 2 == 1;

        // The eclk edges sit 2 ns apart against rclk. Starting from the one
        // within 2 ns of an rclk edge gives the same five falls in every
        // simulator, whatever time the previous reset ended at.
        do begin
          @(posedge rclk);
          edge_ns = $realtime;
          @(posedge eclk);
        end while ($realtime - edge_ns >= 2.0);
        repeat (p)
          @(posedge eclk);
        #(ECLK_NS - 0.05);
        what = $sformatf("%0.1f ns emulator reset falling %0.2f ns after an rclk edge", hold_ns,
                         $realtime - edge_ns - RCLK_NS * $floor(($realtime - edge_ns) / RCLK_NS));

        rst_emu_n = 0;
        emu_resets++;
        sb.emu_reset();
        sb.lossy            = 1;
        mon.viral_mustnot   = 0;
        m2s_viral_must      = 0;
        emu.o_m2s_hdr_ready = 1;
        emu.o_m2s_dat_ready = 1;
        fork
          begin
            wait_link(13);
            mon.viral_must = 1;
          end
        join_none
        fork
          begin
            #(hold_ns);
            rst_emu_n = 1;
            emu.clear();
            rise_ns = $realtime;
            while (emu_m2s_viral !== 1'b1) begin
              @(posedge eclk);
              if ($realtime - rise_ns > 100.0)
                bench_fail($sformatf("emu_read_in_reset: emu_m2s_viral still low 100 ns after a %s, with viral_rx set", what));
            end
            m2s_viral_must = 1;
            while (emu_s2m_hdr_ready !== 1'b1) begin
              #1;
              if ($realtime - rise_ns > 100.0)
                bench_fail("emu_s2m_hdr_ready did not rise within 100 ns of the end of the emulator reset");
            end
          end
          access_in_reset(edge_ns, hold_ns, last_edge, 0, REG_EMU_STATUS, $urandom, value, early);
        join

        resets++;
        if (early)
          early_resets++;
        if (value !== 32'h0) begin
          failures++;
          if (early)
            early_failures++;
          $display("emu_read_in_reset: %s, reset %s the first sampling rclk edge: EMU_STATUS read %08h",
                   what, early ? "ended before" : "still asserted at", value);
        end

        // m2s_viral visible once the domain is out of reset
        cfg_expect(REG_EMU_STATUS, 32'h0001_0000, 32'h0001_0000, {"EMU_STATUS m2s_viral after the ", what});
        wait_eclk(30);
        sb.lossy = 0;
      end

    $display("emu_read_in_reset: %0d EMU_STATUS reads raised inside emulator resets of 16 to 28 ns with viral_rx set, %0d resets ended before the first rclk edge sampling cfg_req, 0 read in %0d",
             resets, early_resets, resets - failures);
    if (failures > 0)
      bench_fail($sformatf("emu_read_in_reset: an EMU_STATUS read raised during an emulator reset returned nonzero after %0d of %0d resets (%0d of the %0d that ended before the first sampling rclk edge)",
                           failures, resets, early_failures, early_resets));
    finish_run(20000);

    // a link reset clears viral both ways
    m2s_viral_must = 0;
    mon.viral_must = 0;
    link_reset(50);
    wait_eclk(8);
    m2s_viral_mustnot = 1;
    mon.viral_mustnot = 1;
    start_traffic(8, 40);
    wait_link(300);
    finish_run(20000);
  endtask
