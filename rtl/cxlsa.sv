// ============================================================================
// cxlsa.sv  CXL.mem link-layer speed adapter
// ============================================================================

module cxlsa
  import cxlsa_pkg::*;
#(
  parameter int XFIFO_DEPTH = 4
) (
  // Clocks
  input  logic                 lclk32,
  input  logic                 lclk16,
  input  logic                 pcs_rate16,
  input  logic                 eclk,
  input  logic                 rclk,
  input  logic                 sclk,

  // Resets
  input  logic                 rst_lnk_n,
  input  logic                 rst_emu_n,
  input  logic                 rst_cfg_n,

  // Host link
  input  logic                 lnk_rx_valid,
  input  logic [FLIT_BITS-1:0] lnk_rx_flit,
  output logic                 lnk_tx_valid,
  output logic [FLIT_BITS-1:0] lnk_tx_flit,
  input  logic                 lnk_tx_ready,
  input  logic                 lnk_retrain,
  output logic                 lnk_rate16_sel,
  output logic                 lnk_ll_up,
  output logic                 lnk_retrain_req,

  // Emulator M2S
  output logic                 emu_m2s_hdr_valid,
  input  logic                 emu_m2s_hdr_ready,
  output logic [HDR_BITS-1:0]  emu_m2s_hdr_data,
  output logic                 emu_m2s_hdr_poison,
  output logic                 emu_m2s_dat_valid,
  input  logic                 emu_m2s_dat_ready,
  output logic [127:0]         emu_m2s_dat_data,
  output logic                 emu_m2s_dat_poison,

  // Emulator S2M
  input  logic                 emu_s2m_hdr_valid,
  output logic                 emu_s2m_hdr_ready,
  input  logic [HDR_BITS-1:0]  emu_s2m_hdr_data,
  input  logic                 emu_s2m_hdr_poison,
  input  logic                 emu_s2m_dat_valid,
  output logic                 emu_s2m_dat_ready,
  input  logic [127:0]         emu_s2m_dat_data,
  input  logic                 emu_s2m_dat_poison,

  // Viral
  output logic                 emu_m2s_viral,
  input  logic                 emu_s2m_viral,

  // Register port
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [11:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,

  // Scan, stitched after synthesis, so scan_in has no load here
  input  logic                 scan_en,
  input  logic                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic lclk;
  logic eclk_t;
  logic rclk_t;
  logic rate16_sel;

  clk_root u_clk_root (
    .lclk32     (lclk32),
    .lclk16     (lclk16),
    .pcs_rate16 (pcs_rate16),
    .rst_lnk_n  (rst_lnk_n),
    .sclk       (sclk),
    .test_mode  (test_mode),
    .lclk       (lclk),
    .rate16_sel (rate16_sel)
  );

  clk_dft_mux u_eclk_mux (
    .clk       (eclk),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (eclk_t)
  );

  clk_dft_mux u_rclk_mux (
    .clk       (rclk),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (rclk_t)
  );

  logic lnk_rst_n;
  logic emu_rst_n;
  logic cfg_rst_n;
  logic lnk_rst;
  logic emu_rst;
  logic cfg_rst;

  rst_sync u_lnk_rst_sync (
    .clk       (lclk),
    .rst_n     (rst_lnk_n),
    .test_mode (test_mode),
    .rst_n_out (lnk_rst_n)
  );

  rst_sync u_emu_rst_sync (
    .clk       (eclk_t),
    .rst_n     (rst_emu_n),
    .test_mode (test_mode),
    .rst_n_out (emu_rst_n)
  );

  rst_sync u_cfg_rst_sync (
    .clk       (rclk_t),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  assign lnk_rst = ~lnk_rst_n;
  assign emu_rst = ~emu_rst_n;
  assign cfg_rst = ~cfg_rst_n;

  // --------------------------------------------------------------------------
  // Queue flush handshake
  // --------------------------------------------------------------------------

  logic lnk_flush;
  logic emu_flush;
  logic lnk_emu_reset_seen;

  q_flush u_q_flush (
    .lclk               (lclk),
    .lnk_rst            (lnk_rst),
    .eclk               (eclk_t),
    .emu_rst            (emu_rst),
    .lnk_flush          (lnk_flush),
    .emu_flush          (emu_flush),
    .lnk_emu_reset_seen (lnk_emu_reset_seen)
  );

  // The link comes up once after its own reset. A flush for an emulator
  // reset alone leaves it up.
  logic ll_up;

  always_ff @(posedge lclk) begin
    if (lnk_rst) begin
      ll_up <= 1'b0;
    end else if (~lnk_flush) begin
      ll_up <= 1'b1;
    end
  end

  assign lnk_ll_up      = ll_up & lnk_rst_n;
  assign lnk_rate16_sel = rate16_sel;

  // ==========================================================================
  // Receive path
  // ==========================================================================

  logic                    r1_valid;
  logic                    r1_crc_ok;
  logic                    r1_clean;
  logic [2:0]              r1_rwd_count;
  logic [PAYLOAD_BITS-1:0] r1_flit;
  logic                    retrain_q;
  logic                    recovery;

  lnk_rx u_lnk_rx (
    .clk          (lclk),
    .rst          (lnk_rst),
    .scan_en      (scan_en),
    .ll_up        (lnk_ll_up),
    .rx_valid     (lnk_rx_valid),
    .rx_flit      (lnk_rx_flit),
    .retrain      (lnk_retrain),
    .r1_valid     (r1_valid),
    .r1_crc_ok    (r1_crc_ok),
    .r1_clean     (r1_clean),
    .r1_rwd_count (r1_rwd_count),
    .r1_flit      (r1_flit),
    .retrain_q    (retrain_q)
  );

  // --------------------------------------------------------------------------
  // Link-layer state
  // --------------------------------------------------------------------------

  logic        take_hdr;
  logic        take_data;
  logic [7:0]  cfg_retry_timeout;
  logic [2:0]  cfg_retry_limit;
  logic        cfg_force_viral;
  logic        emu_viral;
  logic        tx_up;
  logic        ack_need;
  logic        ack_valid;
  logic [7:0]  ack_seq;
  logic        retry_req_pending;
  logic [7:0]  rx_eseq;
  logic [1:0]  retry_num;
  logic        ack_sent;
  logic        retry_req_sent;
  logic        peer_ack;
  logic [7:0]  peer_ack_seq;
  logic        peer_retry_req;
  logic [7:0]  peer_retry_eseq;
  logic [1:0]  peer_retry_num;
  logic [7:0]  ndr_credits;
  logic [7:0]  drs_credits;
  logic [2:0]  ndr_spent;
  logic [2:0]  drs_spent;
  logic        req_moved;
  logic        rwd_moved;
  logic        line_landed;
  logic [6:0]  wdata_lines;
  logic [4:0]  req_owed;
  logic [4:0]  rwd_owed;
  logic [3:0]  req_sent;
  logic [3:0]  rwd_sent;
  logic        replay_started;
  logic        replaying;
  logic        viral_rx;
  logic        viral_tx;
  logic        retry_wait;
  logic [15:0] crc_errors;
  logic [15:0] retry_reqs;
  logic [15:0] replays;

  sync_bit u_emu_viral_sync (
    .clk (lclk),
    .d   (emu_s2m_viral),
    .q   (emu_viral)
  );

  ll_ctrl u_ll_ctrl (
    .clk               (lclk),
    .rst               (lnk_rst),
    .r1_valid          (r1_valid),
    .r1_crc_ok         (r1_crc_ok),
    .r1_clean          (r1_clean),
    .r1_hdr            (r1_flit[31:0]),
    .r1_rwd_count      (r1_rwd_count),
    .retrain_q         (retrain_q),
    .recovery          (recovery),
    .take_hdr          (take_hdr),
    .take_data         (take_data),
    .cfg_retry_timeout (cfg_retry_timeout),
    .cfg_retry_limit   (cfg_retry_limit),
    .cfg_force_viral   (cfg_force_viral),
    .emu_viral         (emu_viral),
    .emu_reset_seen    (lnk_emu_reset_seen),
    .tx_up             (tx_up),
    .ack_need          (ack_need),
    .ack_valid         (ack_valid),
    .ack_seq           (ack_seq),
    .retry_req_pending (retry_req_pending),
    .rx_eseq           (rx_eseq),
    .retry_num         (retry_num),
    .ack_sent          (ack_sent),
    .retry_req_sent    (retry_req_sent),
    .peer_ack          (peer_ack),
    .peer_ack_seq      (peer_ack_seq),
    .peer_retry_req    (peer_retry_req),
    .peer_retry_eseq   (peer_retry_eseq),
    .peer_retry_num    (peer_retry_num),
    .ndr_credits       (ndr_credits),
    .drs_credits       (drs_credits),
    .ndr_spent         (ndr_spent),
    .drs_spent         (drs_spent),
    .req_moved         (req_moved),
    .rwd_moved         (rwd_moved),
    .line_landed       (line_landed),
    .wdata_lines       (wdata_lines),
    .req_owed          (req_owed),
    .rwd_owed          (rwd_owed),
    .req_sent          (req_sent),
    .rwd_sent          (rwd_sent),
    .replay_started    (replay_started),
    .viral_rx          (viral_rx),
    .viral_tx          (viral_tx),
    .retrain_req       (lnk_retrain_req),
    .retry_wait        (retry_wait),
    .crc_errors        (crc_errors),
    .retry_reqs        (retry_reqs),
    .replays           (replays)
  );

  // --------------------------------------------------------------------------
  // Slot unpack and M2S staging
  // --------------------------------------------------------------------------

  logic [3:0]               slot_req;
  logic [3:0]               slot_rwd;
  logic [3:0][HDR_BITS-1:0] slot_hdr;
  logic                     hdr_drop;
  logic                     line_valid;
  logic [PAYLOAD_BITS-1:0]  line_data;
  logic                     line_poison;

  rx_unpack u_rx_unpack (
    .clk         (lclk),
    .rst         (lnk_rst),
    .scan_en     (scan_en),
    .flush       (lnk_flush),
    .take_hdr    (take_hdr),
    .take_data   (take_data),
    .r1_flit     (r1_flit),
    .slot_req    (slot_req),
    .slot_rwd    (slot_rwd),
    .slot_hdr    (slot_hdr),
    .hdr_drop    (hdr_drop),
    .line_valid  (line_valid),
    .line_data   (line_data),
    .line_poison (line_poison),
    .line_landed (line_landed)
  );

  logic         qreq_wvalid;
  logic         qreq_wready;
  logic [127:0] qreq_wdata;
  logic         qrwd_wvalid;
  logic         qrwd_wready;
  logic [127:0] qrwd_wdata;

  m2s_stage u_m2s_stage (
    .clk       (lclk),
    .rst       (lnk_rst),
    .scan_en   (scan_en),
    .flush     (lnk_flush),
    .slot_req  (slot_req),
    .slot_rwd  (slot_rwd),
    .slot_hdr  (slot_hdr),
    .hdr_drop  (hdr_drop),
    .req_valid (qreq_wvalid),
    .req_ready (qreq_wready),
    .req_data  (qreq_wdata),
    .req_moved (req_moved),
    .rwd_valid (qrwd_wvalid),
    .rwd_ready (qrwd_wready),
    .rwd_data  (qrwd_wdata),
    .rwd_moved (rwd_moved)
  );

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  logic                    xm2s_wvalid;
  logic                    xm2s_wready;
  logic [PAYLOAD_BITS+3:0] xm2s_wdata;

  wdata_buf u_wdata_buf (
    .clk         (lclk),
    .rst         (lnk_rst),
    .scan_en     (scan_en),
    .flush       (lnk_flush),
    .line_valid  (line_valid),
    .line_data   (line_data),
    .line_poison (line_poison),
    .lines_held  (wdata_lines),
    .out_valid   (xm2s_wvalid),
    .out_ready   (xm2s_wready),
    .out_data    (xm2s_wdata)
  );

  // ==========================================================================
  // Crossings to the emulator clock
  // ==========================================================================

  logic                    qreq_rvalid;
  logic                    qreq_rready;
  logic [127:0]            qreq_rdata;
  logic                    qrwd_rvalid;
  logic                    qrwd_rready;
  logic [127:0]            qrwd_rdata;
  logic                    xm2s_rvalid;
  logic                    xm2s_rready;
  logic [PAYLOAD_BITS+3:0] xm2s_rdata;

  hdr_queue u_q_req (
    .wclk   (lclk),
    .wflush (lnk_flush),
    .wvalid (qreq_wvalid),
    .wready (qreq_wready),
    .wdata  (qreq_wdata),
    .rclk   (eclk_t),
    .rflush (emu_flush),
    .rvalid (qreq_rvalid),
    .rready (qreq_rready),
    .rdata  (qreq_rdata)
  );

  hdr_queue u_q_rwd (
    .wclk   (lclk),
    .wflush (lnk_flush),
    .wvalid (qrwd_wvalid),
    .wready (qrwd_wready),
    .wdata  (qrwd_wdata),
    .rclk   (eclk_t),
    .rflush (emu_flush),
    .rvalid (qrwd_rvalid),
    .rready (qrwd_rready),
    .rdata  (qrwd_rdata)
  );

  xfifo #(
    .WIDTH (PAYLOAD_BITS + 4),
    .DEPTH (XFIFO_DEPTH)
  ) u_xfifo_m2s (
    .wclk       (lclk),
    .wflush     (lnk_flush),
    .wvalid     (xm2s_wvalid),
    .wready     (xm2s_wready),
    .wdata      (xm2s_wdata),
    .rclk       (eclk_t),
    .rflush     (emu_flush),
    .rvalid     (xm2s_rvalid),
    /* verilator lint_off PINCONNECTEMPTY */
    .rvalid_raw (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rready     (xm2s_rready),
    .rdata      (xm2s_rdata),
    .scan_en    (scan_en)
  );

  logic                    qrsp_wvalid;
  logic                    qrsp_wready;
  logic [127:0]            qrsp_wdata;
  logic                    qrsp_rvalid;
  logic                    qrsp_rready;
  logic [127:0]            qrsp_rdata;
  logic                    xs2m_wvalid;
  logic                    xs2m_wready;
  logic [PAYLOAD_BITS+3:0] xs2m_wdata;
  logic                    xs2m_rvalid;
  logic                    xs2m_rready;
  logic [PAYLOAD_BITS+3:0] xs2m_rdata;

  hdr_queue u_q_rsp (
    .wclk   (eclk_t),
    .wflush (emu_flush),
    .wvalid (qrsp_wvalid),
    .wready (qrsp_wready),
    .wdata  (qrsp_wdata),
    .rclk   (lclk),
    .rflush (lnk_flush),
    .rvalid (qrsp_rvalid),
    .rready (qrsp_rready),
    .rdata  (qrsp_rdata)
  );

  // The read-data buffer takes the valid ahead of the flush gate, because it
  // clears itself a cycle late
  xfifo #(
    .WIDTH (PAYLOAD_BITS + 4),
    .DEPTH (XFIFO_DEPTH)
  ) u_xfifo_s2m (
    .wclk       (eclk_t),
    .wflush     (emu_flush),
    .wvalid     (xs2m_wvalid),
    .wready     (xs2m_wready),
    .wdata      (xs2m_wdata),
    .rclk       (lclk),
    .rflush     (lnk_flush),
    /* verilator lint_off PINCONNECTEMPTY */
    .rvalid     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rvalid_raw (xs2m_rvalid),
    .rready     (xs2m_rready),
    .rdata      (xs2m_rdata),
    .scan_en    (scan_en)
  );

  // ==========================================================================
  // Emulator port
  // ==========================================================================

  logic        owed_hold;
  logic [15:0] emu_owed;

  emu_m2s u_emu_m2s (
    .eclk           (eclk_t),
    .rst            (emu_rst),
    .flush          (emu_flush),
    .scan_en        (scan_en),
    .req_valid      (qreq_rvalid),
    .req_ready      (qreq_rready),
    .req_data       (qreq_rdata),
    .rwd_valid      (qrwd_rvalid),
    .rwd_ready      (qrwd_rready),
    .rwd_data       (qrwd_rdata),
    .line_valid     (xm2s_rvalid),
    .line_ready     (xm2s_rready),
    .line_data      (xm2s_rdata),
    .owed_hold      (owed_hold),
    .viral_rx       (viral_rx),
    .hdr_valid      (emu_m2s_hdr_valid),
    .hdr_ready      (emu_m2s_hdr_ready),
    .hdr_data       (emu_m2s_hdr_data),
    .hdr_poison     (emu_m2s_hdr_poison),
    .dat_valid      (emu_m2s_dat_valid),
    .dat_ready      (emu_m2s_dat_ready),
    .dat_data       (emu_m2s_dat_data),
    .dat_poison     (emu_m2s_dat_poison),
    .m2s_viral      (emu_m2s_viral)
  );

  emu_s2m u_emu_s2m (
    .eclk        (eclk_t),
    .rst         (emu_rst),
    .flush       (emu_flush),
    .scan_en     (scan_en),
    .hdr_valid   (emu_s2m_hdr_valid),
    .hdr_ready   (emu_s2m_hdr_ready),
    .hdr_data    (emu_s2m_hdr_data),
    .hdr_poison  (emu_s2m_hdr_poison),
    .dat_valid   (emu_s2m_dat_valid),
    .dat_ready   (emu_s2m_dat_ready),
    .dat_data    (emu_s2m_dat_data),
    .dat_poison  (emu_s2m_dat_poison),
    .m2s_taken   (emu_m2s_hdr_valid & emu_m2s_hdr_ready),
    .rsp_valid   (qrsp_wvalid),
    .rsp_ready   (qrsp_wready),
    .rsp_data    (qrsp_wdata),
    .line_valid  (xs2m_wvalid),
    .line_ready  (xs2m_wready),
    .line_data   (xs2m_wdata),
    .owed_hold   (owed_hold),
    .owed        (emu_owed)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic [2:0]              pf_count;
  logic [3:0]              pf_poisoned;
  logic [PAYLOAD_BITS-1:0] pf_line;
  logic                    pf_pop;
  logic [2:0]              pf_keep;

  rdata_buf u_rdata_buf (
    .clk         (lclk),
    .rst         (lnk_rst),
    .scan_en     (scan_en),
    .flush       (lnk_flush),
    .in_valid    (xs2m_rvalid),
    .in_ready    (xs2m_rready),
    .in_data     (xs2m_rdata),
    .pf_count    (pf_count),
    .pf_poisoned (pf_poisoned),
    .pf_line     (pf_line),
    .pf_pop      (pf_pop),
    .pf_keep     (pf_keep)
  );

  logic                     adv;
  logic                     rb_restart;
  logic [7:0]               rb_first;
  logic [7:0]               rb_end;
  logic                     rb_take;
  logic                     rb_valid;
  logic [PAYLOAD_BITS-1:0]  rb_data;
  logic                     rb_start;
  logic                     rb_last;
  body_sel_t                body_sel;
  logic                     refresh_ack;
  logic [3:0][HDR_BITS-1:0] tx_slot_hdr;
  logic [31:0]              ctl_word;
  logic [LATE_BITS-1:0]     late;
  logic                     new_flit;
  logic [7:0]               new_seq;
  logic                     new_start;
  logic                     retry_ack;
  logic                     ack_drop;

  tx_sched u_tx_sched (
    .clk               (lclk),
    .rst               (lnk_rst),
    .flush             (lnk_flush),
    .adv               (adv),
    .retrain           (recovery),
    .ack_drop          (ack_drop),
    .tx_up             (tx_up),
    .ack_need          (ack_need),
    .ack_valid         (ack_valid),
    .ack_seq           (ack_seq),
    .retry_req_pending (retry_req_pending),
    .rx_eseq           (rx_eseq),
    .retry_num         (retry_num),
    .viral_tx          (viral_tx),
    .ack_sent          (ack_sent),
    .retry_req_sent    (retry_req_sent),
    .peer_ack          (peer_ack),
    .peer_ack_seq      (peer_ack_seq),
    .peer_retry_req    (peer_retry_req),
    .peer_retry_eseq   (peer_retry_eseq),
    .peer_retry_num    (peer_retry_num),
    .ndr_credits       (ndr_credits),
    .drs_credits       (drs_credits),
    .ndr_spent         (ndr_spent),
    .drs_spent         (drs_spent),
    .req_owed          (req_owed),
    .rwd_owed          (rwd_owed),
    .req_sent          (req_sent),
    .rwd_sent          (rwd_sent),
    .rsp_valid         (qrsp_rvalid),
    .rsp_ready         (qrsp_rready),
    .rsp_data          (qrsp_rdata),
    .pf_count          (pf_count),
    .pf_poisoned       (pf_poisoned),
    .pf_pop            (pf_pop),
    .pf_keep           (pf_keep),
    .rb_restart        (rb_restart),
    .rb_first          (rb_first),
    .rb_end            (rb_end),
    .rb_take           (rb_take),
    .rb_valid          (rb_valid),
    .rb_start          (rb_start),
    .rb_last           (rb_last),
    .body_sel          (body_sel),
    .refresh_ack       (refresh_ack),
    .slot_hdr          (tx_slot_hdr),
    .ctl_word          (ctl_word),
    .late              (late),
    .new_flit          (new_flit),
    .new_seq           (new_seq),
    .new_start         (new_start),
    .retry_ack         (retry_ack),
    .replaying         (replaying),
    .replay_started    (replay_started)
  );

  logic                    wr_valid;
  logic [7:0]              wr_seq;
  logic                    wr_start;
  logic [PAYLOAD_BITS-1:0] wr_data;

  tx_pack u_tx_pack (
    .clk         (lclk),
    .rst         (lnk_rst),
    .scan_en     (scan_en),
    .ll_up       (lnk_ll_up),
    .recovery    (recovery),
    .adv         (adv),
    .body_sel    (body_sel),
    .refresh_ack (refresh_ack),
    .slot_hdr    (tx_slot_hdr),
    .ctl_word    (ctl_word),
    .late        (late),
    .new_flit    (new_flit),
    .new_seq     (new_seq),
    .new_start   (new_start),
    .retry_ack   (retry_ack),
    .ack_drop    (ack_drop),
    .line        (pf_line),
    .replay      (rb_data),
    .wr_valid    (wr_valid),
    .wr_seq      (wr_seq),
    .wr_start    (wr_start),
    .wr_data     (wr_data),
    .tx_valid    (lnk_tx_valid),
    .tx_flit     (lnk_tx_flit),
    .tx_ready    (lnk_tx_ready)
  );

  retry_buf u_retry_buf (
    .clk        (lclk),
    .rst        (lnk_rst),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_seq     (wr_seq),
    .wr_start   (wr_start),
    .wr_data    (wr_data),
    .rd_adv     (adv),
    .rd_restart (rb_restart),
    .rd_first   (rb_first),
    .rd_end     (rb_end),
    .rd_take    (rb_take),
    .rd_valid   (rb_valid),
    .rd_data    (rb_data),
    .rd_start   (rb_start),
    .rd_last    (rb_last)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [6:0] lnk_status;

  assign lnk_status = {replaying, retry_wait, viral_tx, viral_rx, lnk_retrain_req, rate16_sel, lnk_ll_up};

  cfg_regs u_cfg_regs (
    .rclk              (rclk_t),
    .cfg_rst           (cfg_rst),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .lclk              (lclk),
    .lnk_rst           (lnk_rst),
    .lnk_retry_timeout (cfg_retry_timeout),
    .lnk_retry_limit   (cfg_retry_limit),
    .lnk_force_viral   (cfg_force_viral),
    .lnk_status        (lnk_status),
    .lnk_crc_errors    (crc_errors),
    .lnk_retry_reqs    (retry_reqs),
    .lnk_replays       (replays),
    .eclk              (eclk_t),
    .emu_rst           (emu_rst),
    .emu_owed          (emu_owed),
    .emu_viral         (emu_m2s_viral),
    .scan_en           (scan_en)
  );

  // Scan chains are stitched into the netlist
  assign scan_out = '0;

endmodule
