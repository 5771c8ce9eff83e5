// ============================================================================
// cxlsa_tb_test_mode.svh  Test-mode phase with sclk on every tree
// ============================================================================

  localparam real SAMPLE_NS = 1.0;
  localparam real DRIVE_NS  = 1.0;

  // sclk edges and input changes, the only instants at which an output may move
  bit     watch = 0;
  bit     sclk_run = 1;
  real    sclk_rise_ns = -1.0;
  real    drive_ns = -1.0;
  real    reset_ns = -1.0;
  longint sclk_cycles = 0;
  longint flits_taken = 0;

  // ==========================================================================
  // Output timing
  // ==========================================================================
  always @(lnk_tx_valid, lnk_tx_flit, lnk_ll_up, lnk_retrain_req, lnk_rate16_sel, emu_m2s_hdr_valid,
           emu_m2s_hdr_data, emu_m2s_hdr_poison, emu_m2s_dat_valid, emu_m2s_dat_data, emu_m2s_dat_poison,
           emu_s2m_hdr_ready, emu_s2m_dat_ready, emu_m2s_viral, cfg_ack, cfg_rdata)
    if (watch && $realtime != sclk_rise_ns && $realtime != drive_ns && $realtime != reset_ns)
      bench_fail($sformatf("an output moved %0.3f ns after the last rising sclk edge, with no input or reset edge there",
                           $realtime - sclk_rise_ns));

  // ==========================================================================
  // Tester: link and emulator sides, one step per sclk cycle
  // ==========================================================================
  function automatic void tester_link_step();
    logic [527:0] f;

    if (tx_ready_q && lnk_tx_valid === 1'b1 && lnk_ll_up === 1'b1) begin
      host.rx_flit(lnk_tx_flit);
      flits_taken++;
      while (host.rxq.size() > 0)
        sb.host_got(host.rxq.pop_front());
    end

    // the block offers a flit in every cycle while the link layer is up
    if (ll_up_q && lnk_ll_up === 1'b1 && lnk_tx_valid !== 1'b1)
      bench_fail("lnk_tx_valid is low while lnk_ll_up is high");

    if (lnk_ll_up !== 1'b1 && ll_up_q) begin
      if (rst_lnk_n === 1'b1)
        bench_fail("lnk_ll_up fell without a link reset");
      host.link_reset();
    end
    ll_up_q = lnk_ll_up === 1'b1;
    host.tick();

    next_tx_ready = ll_up_q;
    next_rx_valid = 0;
    if (ll_up_q && host.next_flit(f)) begin
      next_rx_valid = 1;
      next_rx_flit  = f;
    end
    while (host.sentq.size() > 0) begin
      msg_t m;
      m = host.sentq.pop_front();
      m.epoch   = sb.link_epoch;
      m.sent_ns = $realtime;
      sb.host_sent(m);
    end
  endfunction

  function automatic void tester_emu_step();
    if (rst_emu_n === 1'b1)
      emu.step(emu_m2s_hdr_valid === 1'b1, emu_m2s_hdr_data, emu_m2s_hdr_poison === 1'b1,
               emu_m2s_dat_valid === 1'b1, emu_m2s_dat_data, emu_m2s_dat_poison === 1'b1,
               emu_s2m_hdr_ready === 1'b1, emu_s2m_dat_ready === 1'b1);
  endfunction

  function automatic void tester_drive();
    drive_ns           = $realtime;
    tx_ready_q         = next_tx_ready;
    lnk_tx_ready       = next_tx_ready;
    lnk_rx_valid       = next_rx_valid;
    lnk_rx_flit        = next_rx_flit;
    emu_m2s_hdr_ready  = emu.o_m2s_hdr_ready;
    emu_m2s_dat_ready  = emu.o_m2s_dat_ready;
    emu_s2m_hdr_valid  = emu.o_s2m_hdr_valid;
    emu_s2m_hdr_data   = emu.o_s2m_hdr_data;
    emu_s2m_hdr_poison = emu.o_s2m_hdr_poison;
    emu_s2m_dat_valid  = emu.o_s2m_dat_valid;
    emu_s2m_dat_data   = emu.o_s2m_dat_data;
    emu_s2m_dat_poison = emu.o_s2m_dat_poison;
  endfunction

  // The tester makes sclk itself, so it knows each edge ahead. Outputs are
  // read SAMPLE_NS before the rising edge and inputs change DRIVE_NS after it.
  // A stopped sclk stays low.
  task automatic tester_clock();
    #(SCLK_NS / 2 - SAMPLE_NS);
    forever begin
      if (sclk_run) begin
        tester_link_step();
        tester_emu_step();
        #(SAMPLE_NS);
        sclk         = 1;
        sclk_rise_ns = $realtime;
        sclk_cycles++;
        #(DRIVE_NS);
        tester_drive();
        #(SCLK_NS / 2 - DRIVE_NS);
        sclk = 0;
        #(SCLK_NS / 2 - SAMPLE_NS);
      end else
        #(SCLK_NS);
    end
  endtask

  // ==========================================================================
  // Tester: register port, driven like the other inputs
  // ==========================================================================
  task automatic after_edge();
    @(posedge sclk);
    #(DRIVE_NS);
  endtask

  task automatic tester_cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                   output logic [31:0] rdata);
    int n;
    after_edge();
    cfg_req   = 1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    n = 0;
    do begin
      after_edge();
      n++;
      if (n > 16)
        bench_fail($sformatf("no cfg_ack within 16 sclk cycles for the access to 0x%03h", addr));
    end while (cfg_ack !== 1'b1);
    rdata   = cfg_rdata;
    cfg_req = 0;
    n = 0;
    do begin
      after_edge();
      n++;
      if (n > 16)
        bench_fail($sformatf("cfg_ack stays high after the access to 0x%03h", addr));
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic tester_cfg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want,
                                   input string what);
    logic [31:0] v;
    tester_cfg_access(0, addr, '0, v);
    if ((v & mask) !== (want & mask))
      bench_fail($sformatf("%s: register 0x%03h reads %08h, expected %08h under mask %08h",
                           what, addr, v, want, mask));
  endtask

  // ==========================================================================
  // Tester: waits, sclk control and reset pulses
  // ==========================================================================
  task automatic wait_sclk(input int n);
    repeat (n) @(posedge sclk);
  endtask

  task automatic tester_wait_drained(input string what);
    int n;
    n = 0;
    while (!drained() || host.unacked_protocol() != 0 || host.crd_tx0 != host.window0 ||
           host.crd_tx1 != host.window1) begin
      wait_sclk(1);
      n++;
      if (n > 2000)
        bench_fail($sformatf("%s: traffic not drained after 2000 sclk cycles (host queues %0d/%0d, owed Req %0d RwD %0d S2M %0d)",
                             what, host.txq0.size(), host.txq1.size(), sb.owed(Q_REQ), sb.owed(Q_RWD),
                             sb.owed(Q_S2M)));
    end
  endtask

  task automatic tester_wait_up(input string what);
    int n;
    n = 0;
    while (!(lnk_ll_up === 1'b1 && host.up)) begin
      wait_sclk(1);
      n++;
      if (n > 100)
        bench_fail($sformatf("%s: link not up within 100 sclk cycles (lnk_ll_up %b, host up %0b)",
                             what, lnk_ll_up, host.up));
    end
  endtask

  task automatic stop_sclk();
    sclk_run = 0;
    wait (sclk === 1'b0);
    #(SCLK_NS);
  endtask

  task automatic start_sclk();
    sclk_run = 1;
    wait_sclk(1);
  endtask

  // A pulse on one reset port with sclk stopped. The port reaches its domain
  // around the synchronizer, so the outputs that the reset forces low follow
  // the port both ways, and with no sclk edge the domain keeps its state.
  task automatic reset_pulse(ref logic rst_n, input string port);
    logic [7:0] standing;
    logic [7:0] now;
    standing = outputs_forced();
    if (standing == '0)
      bench_fail($sformatf("%s pulse: no output to watch is high", port));
    rst_n    = 0;
    reset_ns = $realtime;
    #1;
    now = outputs_forced();
    if ((now & outputs_of(port)) != '0)
      bench_fail($sformatf("outputs %08b still high 1 ns after %s fell in test mode", now & outputs_of(port), port));
    if ((now & ~outputs_of(port)) != (standing & ~outputs_of(port)))
      bench_fail($sformatf("%s moved outputs of another domain (%08b to %08b)", port, standing, now));
    #20;
    rst_n    = 1;
    reset_ns = $realtime;
    #1;
    now = outputs_forced();
    if (now != standing)
      bench_fail($sformatf("outputs %08b 1 ns after %s rose with sclk stopped, %08b before the pulse", now, port,
                           standing));
    $display("test_mode: %s pulse with sclk stopped, outputs %08b before and after it", port, standing);
  endtask

  function automatic logic [7:0] outputs_forced();
    return {lnk_ll_up === 1'b1, lnk_tx_valid === 1'b1, emu_m2s_hdr_valid === 1'b1, emu_m2s_dat_valid === 1'b1,
            emu_s2m_hdr_ready === 1'b1, emu_s2m_dat_ready === 1'b1, cfg_ack === 1'b1, 1'b0};
  endfunction

  function automatic logic [7:0] outputs_of(input string port);
    case (port)
      "rst_lnk_n": return 8'b1100_0000;
      "rst_emu_n": return 8'b0011_1100;
      default:     return 8'b0000_0010;
    endcase
  endfunction

  // ==========================================================================
  // Test-mode phase, after a functional run has drained
  // ==========================================================================
  task automatic run_test_mode();
    logic [527:0] held_flit;
    logic [95:0]  held_hdr;
    logic [31:0]  v;
    int           n;

    // Functional processes stop
    test_phase = 1;
    checks_on  = 0;
    traffic_on = 0;
    #20;

    // Every reset held with the functional clocks running, inputs idle
    rst_lnk_n          = 0;
    rst_emu_n          = 0;
    rst_cfg_n          = 0;
    sclk               = 0;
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
    tx_ready_q         = 0;
    ll_up_q            = 0;
    next_tx_ready      = 0;
    next_rx_valid      = 0;
    next_rx_flit       = '0;
    #50;

    // test_mode rises only while every domain is held in reset, because it
    // is static in operation and the tree clocks may glitch as it changes
    test_mode = 1;
    sb        = new();
    host      = new("host", 0);
    emu       = new(sb);
    host.spread_slots = 1;
    tag_next  = 1;
    fork
      tester_clock();
    join_none
    fork
      begin
        #60000;
        bench_fail("watchdog: the test-mode phase did not finish");
      end
    join_none

    // Resets released on sclk, the synchronizers bypassed
    #50;
    watch = 1;
    wait_sclk(8);
    #(DRIVE_NS);
    rst_cfg_n = 1;
    rst_emu_n = 1;
    rst_lnk_n = 1;
    reset_ns  = $realtime;
    n = 0;
    while (lnk_ll_up !== 1'b1) begin
      wait_sclk(1);
      n++;
      if (n > 100)
        bench_fail("lnk_ll_up did not rise within 100 sclk cycles of the resets in test mode");
    end
    $display("test_mode: lnk_ll_up %0d sclk cycles after the resets", n);
    emu.enabled = 1;
    emu.clear();
    tester_wait_up("test-mode power-up");

    // Register port on sclk
    tester_cfg_expect(REG_ID, 32'hFFFF_FFFF, 32'hC51A_0001, "ID in test mode");
    tester_cfg_access(1, REG_SCRATCH, 32'h5A5A_0F0F, v);
    tester_cfg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h5A5A_0F0F, "SCRATCH in test mode");
    tester_cfg_expect(REG_LINK_STATUS, 32'h0000_007F, 32'h0000_0001, "LINK_STATUS in test mode");

    // Traffic both ways at one flit per sclk cycle
    emu.delay_max    = 4;
    emu.random_order = 1;
    queue_msgs(24, 16, 0);
    tester_wait_drained("traffic in test mode");

    // sclk stopped in mid-traffic with every functional clock running. No
    // domain may move, and the messages must still arrive whole.
    emu.hdr_ready_pct = 50;
    queue_msgs(24, 16, 0);
    n = 0;
    while (emu.taken_req + emu.taken_rwd < 8) begin
      wait_sclk(1);
      n++;
      if (n > 500)
        bench_fail("no M2S header reached the emulator in test mode");
    end
    stop_sclk();
    held_flit = lnk_tx_flit;
    held_hdr  = emu_m2s_hdr_data;
    #400;
    if (lnk_tx_flit !== held_flit || emu_m2s_hdr_data !== held_hdr)
      bench_fail("an output moved while sclk was stopped");
    start_sclk();
    emu.hdr_ready_pct = 100;
    tester_wait_drained("traffic across a stopped sclk");

    // The register port waits for sclk, not rclk
    stop_sclk();
    cfg_req   = 1;
    cfg_write = 0;
    cfg_addr  = REG_ID;
    #(30 * RCLK_NS);
    if (cfg_ack !== 1'b0)
      bench_fail("cfg_ack rose on rclk while sclk was stopped");
    start_sclk();
    n = 0;
    while (cfg_ack !== 1'b1) begin
      after_edge();
      n++;
      if (n > 16)
        bench_fail("no cfg_ack within 16 sclk cycles once sclk ran again");
    end
    if (cfg_rdata !== 32'hC51A_0001)
      bench_fail($sformatf("ID reads %08h after sclk ran again", cfg_rdata));

    // Reset pulses with sclk stopped, the request still held up
    stop_sclk();
    reset_pulse(rst_lnk_n, "rst_lnk_n");
    reset_pulse(rst_emu_n, "rst_emu_n");
    reset_pulse(rst_cfg_n, "rst_cfg_n");
    start_sclk();
    after_edge();
    cfg_req = 0;
    while (cfg_ack !== 1'b0)
      after_edge();
    queue_msgs(8, 8, 0);
    tester_wait_drained("traffic after the reset pulses");
    if (host.resets != 0)
      bench_fail("the host link layer restarted after reset pulses with sclk stopped");

    // A link reset over running sclk edges restarts the link layer
    after_edge();
    rst_lnk_n = 0;
    reset_ns  = $realtime;
    sb.link_reset();
    wait_sclk(6);
    if (lnk_ll_up !== 1'b0 || lnk_tx_valid !== 1'b0)
      bench_fail("lnk_ll_up or lnk_tx_valid high during a link reset in test mode");
    after_edge();
    rst_lnk_n = 1;
    reset_ns  = $realtime;
    tester_wait_up("link reset in test mode");
    if (host.resets != 1)
      bench_fail($sformatf("the host saw %0d link restarts, one expected", host.resets));
    tester_cfg_expect(REG_LINK_STATUS, 32'h0000_007F, 32'h0000_0001, "LINK_STATUS after the link reset");
    queue_msgs(8, 8, 0);
    tester_wait_drained("traffic after the link reset");

    $display("test_mode scoreboard: %s", sb.summary());
    $display("test_mode: %0d sclk cycles, %0d flits from the block, %0d Req and %0d RwD taken by the emulator, %0d answers",
             sclk_cycles, flits_taken, emu.taken_req, emu.taken_rwd, emu.given);
  endtask
