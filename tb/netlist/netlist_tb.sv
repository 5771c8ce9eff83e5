// ============================================================================
// netlist_tb.sv  Rate changes on the routed netlist with delays
// ============================================================================
`timescale 1ns/1ps

module netlist_tb;
  import tb_flit_pkg::*;
  import tb_score_pkg::*;
  import tb_partner_pkg::*;
  import tb_monitor_pkg::*;
  import tb_emu_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  localparam real START_NS       = 2.0;
  localparam real PERIOD_NS      = 1.0;
  localparam real OFFSET16_NS    = 0.25;
  localparam real ECLK_NS        = 4.0;
  localparam real RCLK_NS        = 10.0;
  localparam real SKEW_NS        = 0.05;
  localparam real EMU_SKEW_NS    = 0.1;
  localparam int  SWITCHES       = 10;
  localparam int  RESET_SWITCH   = 6;
  localparam real RESET_HOLD_NS  = 30.0;
  localparam real WATCHDOG_NS    = 100000.0;

  logic         lclk32 = 0;
  logic         lclk16 = 0;
  logic         eclk   = 0;
  logic         rclk   = 0;
  logic         sclk   = 0;
  logic         pcs_rate16 = 0;
  logic         rst_lnk_n;
  logic         rst_emu_n;
  logic         rst_cfg_n;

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

  // lclk16 rises a quarter period after lclk32, so that every edge at the
  // root belongs to exactly one source edge
  initial begin
    #(START_NS + PERIOD_NS / 2);
    forever begin
      lclk32 = 1;
      #(PERIOD_NS / 2) lclk32 = 0;
      #(PERIOD_NS / 2);
    end
  end

  initial begin
    #(START_NS + PERIOD_NS / 2 + OFFSET16_NS);
    forever begin
      lclk16 = 1;
      #(PERIOD_NS) lclk16 = 0;
      #(PERIOD_NS);
    end
  end

  initial begin
    #(START_NS + 1.7);
    forever begin
      eclk = 1;
      #(ECLK_NS / 2) eclk = 0;
      #(ECLK_NS / 2);
    end
  end

  initial begin
    #(START_NS + 3.3);
    forever begin
      rclk = 1;
      #(RCLK_NS / 2) rclk = 0;
      #(RCLK_NS / 2);
    end
  end

  // ==========================================================================
  // Clock pins at power-up
  // ==========================================================================
  // The nets on the clock pins are held at 0 until the clocks start, and must
  // read 0 once released. Left alone they stay X for the insertion delay of
  // the tree, and the kit's flop tables turn a register X on any data change
  // under an X clock, which undid half the random start at the slow corner.
  `include "clock_nets.svh"

  initial begin
    int unsettled;
    clock_nets_hold();
    #(START_NS);
    clock_nets_release();
    #0;
    unsettled = clock_nets_unsettled();
    $display("clock pin nets held at 0 until %0.3f ns: %0d, %0d of them not at 0 when released",
             START_NS, CLOCK_NETS, unsettled);
    if (unsettled != 0)
      bench_fail($sformatf("%0d clock pin nets not at 0 when released", unsettled));
  end

  // ==========================================================================
  // Watched clock points
  // ==========================================================================
  clock_watch #(.NAME("root"), .WINDOW_NS(0.2)) watch_root (
    .clk      (dut.\u_clk_root/u_test_mux .Y),
    .source_a (lclk32),
    .source_b (lclk16)
  );

  clock_watch #(.NAME("tx_flit[0]"), .WINDOW_NS(0.9)) watch_tx (
    .clk      (dut.\u_tx_pack/tx_flit[0]$_DFF_P_ .CLK),
    .source_a (dut.\u_clk_root/u_test_mux .Y),
    .source_b (1'b0)
  );

  clock_watch #(.NAME("r0_flit[0]"), .WINDOW_NS(0.9)) watch_rx (
    .clk      (dut.\u_lnk_rx/r0_flit[0]$_DFF_P_ .CLK),
    .source_a (dut.\u_clk_root/u_test_mux .Y),
    .source_b (1'b0)
  );

  clock_watch #(.NAME("r0_valid"), .WINDOW_NS(0.9)) watch_link (
    .clk      (dut.\u_lnk_rx/r0_valid$_SDFF_PP0_ .CLK),
    .source_a (dut.\u_clk_root/u_test_mux .Y),
    .source_b (1'b0)
  );

  // Fault injection for the check's own test: the root output is turned
  // over for 100 ps at the given time
  initial begin
    real glitch_ns;
    if ($value$plusargs("glitch_ns=%f", glitch_ns)) begin
      #(glitch_ns);
      if (dut.\u_clk_root/u_test_mux .Y === 1'b1)
        force dut.\u_clk_root/u_test_mux .Y = 1'b0;
      else
        force dut.\u_clk_root/u_test_mux .Y = 1'b1;
      #0.1;
      release dut.\u_clk_root/u_test_mux .Y;
      $display("glitch of 0.100 ns forced on the root output at %0.3f ns", glitch_ns);
    end
  end

  // ==========================================================================
  // Clock arrival at the port registers
  // ==========================================================================
  // Port timing is set against the clock at the registers, as the
  // constraints do, so the PCS and emulator models act that long after
  // the edge at the clock pin.
  real lclk32_rise_ns = 0.0;
  real lclk16_rise_ns = 0.0;
  real eclk_rise_ns   = 0.0;
  real link_arrival_ns = -1.0;
  real emu_arrival_ns  = -1.0;

  always @(posedge lclk32) lclk32_rise_ns = $realtime;
  always @(posedge lclk16) lclk16_rise_ns = $realtime;
  always @(posedge eclk)   eclk_rise_ns   = $realtime;

  // lnk_rate16_sel is undefined until the link is up, and may still hold its
  // start value at the first edges, so the clock is the one pcs_rate16 selects
  task automatic measure_link_arrival();
    real sum;
    sum = 0.0;
    repeat (8) begin
      @(posedge dut.\u_lnk_rx/r0_valid$_SDFF_PP0_ .CLK);
      sum += $realtime - (pcs_rate16 ? lclk16_rise_ns : lclk32_rise_ns);
    end
    link_arrival_ns = sum / 8;
    if (link_arrival_ns < SKEW_NS || link_arrival_ns > PERIOD_NS / 2 - 2 * SKEW_NS)
      bench_fail($sformatf("link clock arrives %0.3f ns after lclk32, outside the model's range", link_arrival_ns));
  endtask

  task automatic measure_emu_arrival();
    real sum;
    sum = 0.0;
    repeat (8) begin
      @(posedge dut.\u_emu_rst_sync/sync$_DFF_PN0_ .CLK);
      sum += $realtime - eclk_rise_ns;
    end
    emu_arrival_ns = sum / 8;
    if (emu_arrival_ns < EMU_SKEW_NS || emu_arrival_ns > ECLK_NS / 2 - 2 * EMU_SKEW_NS)
      bench_fail($sformatf("eclk arrives %0.3f ns after its port, outside the model's range", emu_arrival_ns));
  endtask

  // ==========================================================================
  // Bench state
  // ==========================================================================
  scoreboard   sb;
  link_partner host;
  tx_monitor   mon;
  emulator     emu;

  int     seed = 1;
  bit     checks_on = 0;
  int     tag_next = 1;
  longint link_cycle = 0;

  bit     tx_ready_q = 0;
  bit     retrain_q = 0;
  bit     ll_up_q = 0;
  bit     retrain_ask = 0;
  bit     retrain_drop = 0;
  bit     recovery_start = 0;

  longint flits_to_block = 0;
  longint flits_to_host = 0;
  longint new_to_block = 0;
  int     lnk_resets = 0;
  real    select_ns_max = 0.0;
  real    up_ns_max = 0.0;
  real    reset_at_ns = 0.0;
  real    down_ns = 0.0;

  bit     traffic_on = 0;
  int     traffic_depth = 12;
  int     traffic_rwd_pct = 40;

  event   link_stepped;

  // ==========================================================================
  // Messages from the host
  // ==========================================================================
  function automatic msg_t new_msg(input int cls);
    msg_t m;
    m.hdr         = make_hdr(cls, 0, tag_next);
    m.line        = cls == CLS_RWD ? random_line() : '0;
    m.beat_poison = 4'b0;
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

  initial forever begin
    @(posedge eclk);
    if (traffic_on && host != null)
      while (host.txq0.size() + host.txq1.size() < traffic_depth) begin
        if ($urandom_range(0, 99) < traffic_rwd_pct)
          host.txq1.push_back(new_msg(CLS_RWD));
        else
          host.txq0.push_back(new_msg(CLS_REQ));
      end
  end

  // ==========================================================================
  // PCS model: one step just before each edge at the port registers
  // ==========================================================================
  logic         next_rx_valid = 0;
  logic [527:0] next_rx_flit  = '0;
  logic         next_tx_ready = 0;

  function automatic void take_block_flit(input logic [527:0] f);
    mon.peer_next = host.next_seq;
    mon.observe(f, link_cycle - 1);
    host.rx_flit(f);
    flits_to_host++;
    while (host.rxq.size() > 0)
      sb.host_got(host.rxq.pop_front());
  endfunction

  function automatic void link_step();
    logic [527:0] f;
    logic [7:0]   seq_before;
    bit           moving;

    link_cycle++;

    // The port falls through gates alone, so it gets 1 ns to do so
    if (checks_on && rst_lnk_n !== 1'b1 && $realtime - reset_at_ns > 1.0 && lnk_tx_valid !== 1'b0)
      bench_fail("lnk_tx_valid is high 1 ns after rst_lnk_n was asserted");

    if (tx_ready_q && lnk_tx_valid === 1'b1 && lnk_ll_up === 1'b1)
      take_block_flit(lnk_tx_flit);

    // link-layer restart follows lnk_ll_up
    if (lnk_ll_up !== 1'b1 && ll_up_q) begin
      if (checks_on && rst_lnk_n === 1'b1)
        bench_fail("lnk_ll_up fell without a link reset");
      host.link_reset();
      mon.reset();
    end
    ll_up_q = lnk_ll_up === 1'b1;

    if (retrain_q && !lnk_retrain)
      host.retrain_exit();
    if (!retrain_q && lnk_retrain)
      host.retrain_enter();
    retrain_q = lnk_retrain;
    if (!lnk_retrain)
      host.tick();

    // Recovery starts with the PCS idle in its first cycle
    recovery_start = retrain_ask;
    retrain_ask    = 0;

    moving = ll_up_q && !lnk_retrain && !recovery_start && lnk_rate16_sel === pcs_rate16;
    next_tx_ready = moving;
    next_rx_valid = 0;
    if (moving) begin
      seq_before = host.next_seq;
      if (host.next_flit(f)) begin
        next_rx_valid = 1;
        next_rx_flit  = f;
        flits_to_block++;
        if (host.next_seq != seq_before)
          new_to_block++;
      end
      while (host.sentq.size() > 0) begin
        msg_t m;
        m = host.sentq.pop_front();
        m.epoch   = sb.link_epoch;
        m.sent_ns = $realtime;
        sb.host_sent(m);
      end
    end
  endfunction

  initial begin
    wait (link_arrival_ns > 0.0);
    forever begin
      if (lnk_rate16_sel === 1'b1)
        @(posedge lclk16);
      else
        @(posedge lclk32);
      #(link_arrival_ns - SKEW_NS);
      link_step();
      #(2 * SKEW_NS);
      tx_ready_q   = next_tx_ready;
      lnk_tx_ready = next_tx_ready;
      lnk_rx_valid = next_rx_valid;
      lnk_rx_flit  = next_rx_flit;
      if (recovery_start)
        lnk_retrain = 1;
      if (retrain_drop) begin
        lnk_retrain  = 0;
        retrain_drop = 0;
      end
      -> link_stepped;
    end
  end

  // ==========================================================================
  // Emulator model: one step just before each eclk edge at the registers
  // ==========================================================================
  initial begin
    wait (emu_arrival_ns > 0.0);
    forever begin
      @(posedge eclk);
      #(emu_arrival_ns - EMU_SKEW_NS);
      if (rst_emu_n === 1'b1)
        emu.step(emu_m2s_hdr_valid === 1'b1, emu_m2s_hdr_data, emu_m2s_hdr_poison === 1'b1,
                 emu_m2s_dat_valid === 1'b1, emu_m2s_dat_data, emu_m2s_dat_poison === 1'b1,
                 emu_s2m_hdr_ready === 1'b1, emu_s2m_dat_ready === 1'b1);
      #(2 * EMU_SKEW_NS);
      emu_m2s_hdr_ready  = emu.o_m2s_hdr_ready;
      emu_m2s_dat_ready  = emu.o_m2s_dat_ready;
      emu_s2m_hdr_valid  = emu.o_s2m_hdr_valid;
      emu_s2m_hdr_data   = emu.o_s2m_hdr_data;
      emu_s2m_hdr_poison = emu.o_s2m_hdr_poison;
      emu_s2m_dat_valid  = emu.o_s2m_dat_valid;
      emu_s2m_dat_data   = emu.o_s2m_dat_data;
      emu_s2m_dat_poison = emu.o_s2m_dat_poison;
      emu_s2m_viral      = emu.viral_out;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_LINK_STATUS = 12'h008;

  task automatic cfg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want,
                            input string what);
    int n;
    @(negedge rclk);
    cfg_req   = 1;
    cfg_write = 0;
    cfg_addr  = addr;
    n = 0;
    do begin
      @(negedge rclk);
      n++;
      if (n > 17)
        bench_fail($sformatf("%s: no cfg_ack within 16 rclk cycles", what));
    end while (cfg_ack !== 1'b1);
    if ((cfg_rdata & mask) !== (want & mask))
      bench_fail($sformatf("%s: register 0x%03h reads %08h, expected %08h under mask %08h",
                           what, addr, cfg_rdata, want, mask));
    cfg_req = 0;
    n = 0;
    do begin
      @(negedge rclk);
      n++;
      if (n > 200)
        bench_fail($sformatf("%s: cfg_ack stays high", what));
    end while (cfg_ack !== 1'b0);
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic wait_link(input int n);
    repeat (n) @(link_stepped);
  endtask

  task automatic wait_up(input string what);
    int n;
    n = 0;
    while (!(lnk_ll_up === 1'b1 && host.up)) begin
      wait_link(1);
      n++;
      if (n > 5000)
        bench_fail($sformatf("%s: link not up within 5000 cycles (lnk_ll_up %b, host up %0b)",
                             what, lnk_ll_up, host.up));
    end
  endtask

  task automatic wait_select(input string what);
    real t0;
    t0 = $realtime;
    while (lnk_rate16_sel !== pcs_rate16) begin
      #0.1;
      if ($realtime - t0 > 40.0)
        bench_fail($sformatf("%s: lnk_rate16_sel did not follow pcs_rate16 = %0b within 40 ns", what, pcs_rate16));
    end
    if ($realtime - t0 > select_ns_max)
      select_ns_max = $realtime - t0;
  endtask

  task automatic enter_recovery();
    retrain_ask = 1;
    wait (lnk_retrain === 1'b1);
    wait_link(4);
  endtask

  task automatic leave_recovery();
    wait_link($urandom_range(4, 20));
    if (lnk_ll_up !== 1'b1)
      bench_fail("lnk_ll_up is low at the end of Recovery");
    retrain_drop = 1;
    wait (lnk_retrain === 1'b0);
  endtask

  task automatic switch_rate();
    enter_recovery();
    #($urandom_range(0, 1000) / 1000.0);
    pcs_rate16 = ~pcs_rate16;
    wait_select("rate change");
    leave_recovery();
  endtask

  // The link reset lands between the new rate select and the root's answer,
  // and Recovery ends only once the block is up at the new rate.
  task automatic switch_across_reset();
    real t0;
    enter_recovery();
    #($urandom_range(0, 1000) / 1000.0);
    pcs_rate16 = ~pcs_rate16;
    #($urandom_range(0, 3000) / 1000.0);
    rst_lnk_n   = 0;
    reset_at_ns = $realtime;
    $display("link reset asserted at %0.3f ns", reset_at_ns);
    lnk_resets++;
    sb.link_reset();
    while (lnk_ll_up !== 1'b0 || lnk_tx_valid !== 1'b0) begin
      #0.001;
      if ($realtime - reset_at_ns > 1.0)
        bench_fail("lnk_ll_up or lnk_tx_valid still high 1 ns after rst_lnk_n was asserted");
    end
    down_ns = $realtime - reset_at_ns;
    #(RESET_HOLD_NS - down_ns);
    rst_lnk_n = 1;
    t0 = $realtime;
    while (lnk_ll_up !== 1'b1) begin
      #0.1;
      if ($realtime - t0 > 100.0)
        bench_fail("lnk_ll_up did not rise within 100 ns of the end of the link reset");
    end
    up_ns_max = $realtime - t0;
    wait_select("rate change across a link reset");
    leave_recovery();
    wait_up("link reset across a rate change");
  endtask

  task automatic wait_drained(input real limit_ns);
    real t0;
    t0 = $realtime;
    while (!(host.txq0.size() == 0 && host.txq1.size() == 0 && host.data_q.size() == 0 &&
             sb.all_owed() == 0 && emu.pend.size() == 0 && emu.hdr_seq.size() == 0 &&
             emu.line_seq.size() == 0 && emu.line_wait.size() == 0)) begin
      #20;
      if ($realtime - t0 > limit_ns)
        bench_fail($sformatf("traffic not drained after %0.0f ns (owed Req %0d RwD %0d S2M %0d)",
                             limit_ns, sb.owed(Q_REQ), sb.owed(Q_RWD), sb.owed(Q_S2M)));
    end
  endtask

  // Every message delivered, every flit acknowledged, every credit back
  task automatic finish_run();
    int n;
    traffic_on = 0;
    wait_drained(20000);
    n = 0;
    while (host.unacked_protocol() != 0) begin
      wait_link(1);
      n++;
      if (n > 4000)
        bench_fail($sformatf("%0d host flits still unacknowledged at the end", host.unacked_protocol()));
    end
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

  // The clock figures are printed at every end, a failed run's too
  final begin
    $display("clock %s", watch_root.summary());
    $display("clock %s", watch_tx.summary());
    $display("clock %s", watch_rx.summary());
    $display("clock %s", watch_link.summary());
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int faults;

    // The resets fall from X at time 0, so that the asynchronous clears
    // see an edge, which an initialized variable would not give them
    rst_lnk_n = 0;
    rst_emu_n = 0;
    rst_cfg_n = 0;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    sb   = new();
    host = new("host", 0);
    mon  = new();
    emu  = new(sb);
    host.spread_slots = 1;
    emu.delay_max     = 8;
    emu.random_order  = 1;

    fork
      begin
        #(WATCHDOG_NS);
        bench_fail("watchdog: the run did not finish");
      end
    join_none

    // Power-up with every clock running. The watches start once the root's
    // enables have cleared under the reset.
    #20;
    $display("timing checks counted from %0.3f ns", $realtime);
    watch_root.arm();
    watch_tx.arm();
    watch_rx.arm();
    watch_link.arm();
    #20;
    rst_cfg_n = 1;
    rst_emu_n = 1;
    #40;
    rst_lnk_n = 1;
    fork
      measure_link_arrival();
      measure_emu_arrival();
    join
    $display("clock arrival at the port registers: link %0.3f ns, eclk %0.3f ns", link_arrival_ns, emu_arrival_ns);
    emu.enabled = 1;
    emu.clear();
    wait_up("power-up");
    checks_on = 1;

    traffic_on = 1;
    wait_link(300);
    for (int i = 0; i < SWITCHES; i++) begin
      wait_link($urandom_range(150, 400));
      if (i == RESET_SWITCH)
        switch_across_reset();
      else
        switch_rate();
      $display("switch %0d to %s at %0.1f ns%s", i + 1, pcs_rate16 ? "16 GT/s" : "32 GT/s", $realtime,
               i == RESET_SWITCH ? ", link reset across it" : "");
    end
    wait_link(300);
    finish_run();
    cfg_expect(REG_ID, 32'hFFFF_FFFF, 32'hC51A_0001, "ID after the run");
    cfg_expect(REG_LINK_STATUS, 32'h0000_0003, {30'h0, pcs_rate16, 1'b1}, "LINK_STATUS after the run");

    $display("scoreboard: %s", sb.summary());
    $display("flits toward the block: %0d, %0d of them new H, D and LLCRD", flits_to_block, new_to_block);
    $display("flits toward the host: %0d, %0d of them new H and D, %0d replayed", flits_to_host, mon.new_flits,
             mon.replayed);
    $display("rate select within %0.1f ns, lnk_ll_up and lnk_tx_valid low %0.3f ns after rst_lnk_n fell, lnk_ll_up up %0.1f ns after it rose, %0d link reset",
             select_ns_max, down_ns, up_ns_max, lnk_resets);
    faults = watch_root.errors + watch_tx.errors + watch_rx.errors + watch_link.errors;
    if (faults > 0)
      bench_fail($sformatf("%0d clock faults", faults));
    if (flits_to_block == 0 || flits_to_host == 0)
      bench_fail("no flit moved");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
