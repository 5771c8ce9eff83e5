// ============================================================================
// four_state_tb.sv  No unknown control output after power-up reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  logic lclk32 = 1'b0;
  logic lclk16 = 1'b0;
  logic eclk   = 1'b0;
  logic rclk   = 1'b0;
  logic sclk   = 1'b0;

  logic rst_lnk_n = 1'b0;
  logic rst_emu_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic pcs_rate16;

  logic         lnk_tx_valid;
  logic [527:0] lnk_tx_flit;
  logic         lnk_rate16_sel;
  logic         lnk_ll_up;
  logic         lnk_retrain_req;
  logic         emu_m2s_hdr_valid;
  logic [95:0]  emu_m2s_hdr_data;
  logic         emu_m2s_hdr_poison;
  logic         emu_m2s_dat_valid;
  logic [127:0] emu_m2s_dat_data;
  logic         emu_m2s_dat_poison;
  logic         emu_s2m_hdr_ready;
  logic         emu_s2m_dat_ready;
  logic         emu_m2s_viral;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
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
    .lnk_rx_valid       (1'b0),
    .lnk_rx_flit        ('0),
    .lnk_tx_valid       (lnk_tx_valid),
    .lnk_tx_flit        (lnk_tx_flit),
    .lnk_tx_ready       (1'b1),
    .lnk_retrain        (1'b0),
    .lnk_rate16_sel     (lnk_rate16_sel),
    .lnk_ll_up          (lnk_ll_up),
    .lnk_retrain_req    (lnk_retrain_req),
    .emu_m2s_hdr_valid  (emu_m2s_hdr_valid),
    .emu_m2s_hdr_ready  (1'b1),
    .emu_m2s_hdr_data   (emu_m2s_hdr_data),
    .emu_m2s_hdr_poison (emu_m2s_hdr_poison),
    .emu_m2s_dat_valid  (emu_m2s_dat_valid),
    .emu_m2s_dat_ready  (1'b1),
    .emu_m2s_dat_data   (emu_m2s_dat_data),
    .emu_m2s_dat_poison (emu_m2s_dat_poison),
    .emu_s2m_hdr_valid  (1'b0),
    .emu_s2m_hdr_ready  (emu_s2m_hdr_ready),
    .emu_s2m_hdr_data   ('0),
    .emu_s2m_hdr_poison (1'b0),
    .emu_s2m_dat_valid  (1'b0),
    .emu_s2m_dat_ready  (emu_s2m_dat_ready),
    .emu_s2m_dat_data   ('0),
    .emu_s2m_dat_poison (1'b0),
    .emu_m2s_viral      (emu_m2s_viral),
    .emu_s2m_viral      (1'b0),
    .cfg_req            (1'b0),
    .cfg_write          (1'b0),
    .cfg_addr           ('0),
    .cfg_wdata          ('0),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #0.5 lclk32 = ~lclk32;
  always #1.0 lclk16 = ~lclk16;
  always #2.0 eclk   = ~eclk;
  always #5.0 rclk   = ~rclk;
  always #5.0 sclk   = ~sclk;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each domain is released on its own, in the order and at the times the
  // run names, after all three were asserted from power-up.
  int release_lnk_ns;
  int release_emu_ns;
  int release_cfg_ns;
  int check_ns;

  initial begin
    if (!$value$plusargs("rate16=%b", pcs_rate16)) pcs_rate16 = 1'b0;
    if (!$value$plusargs("release_lnk_ns=%d", release_lnk_ns)) release_lnk_ns = 100;
    if (!$value$plusargs("release_emu_ns=%d", release_emu_ns)) release_emu_ns = 120;
    if (!$value$plusargs("release_cfg_ns=%d", release_cfg_ns)) release_cfg_ns = 140;
    if (!$value$plusargs("check_ns=%d", check_ns)) check_ns = 2000;
  end

  initial begin
    #1;
    fork
      #(release_lnk_ns) rst_lnk_n = 1'b1;
      #(release_emu_ns) rst_emu_n = 1'b1;
      #(release_cfg_ns) rst_cfg_n = 1'b1;
    join
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checking starts 100 ns after the last release, which covers the reset
  // synchronizers of every domain (two rclk cycles are the longest).
  int unknown_samples;
  int samples;
  logic checking = 1'b0;

  initial begin
    int last_release_ns;
    #1;
    last_release_ns = release_lnk_ns;
    if (release_emu_ns > last_release_ns) last_release_ns = release_emu_ns;
    if (release_cfg_ns > last_release_ns) last_release_ns = release_cfg_ns;
    #(last_release_ns + 100);
    checking = 1'b1;
    #(check_ns);
    checking = 1'b0;
    if (samples == 0 || unknown_samples != 0) begin
      $display("FOUR_STATE FAIL %0d unknown in %0d samples", unknown_samples, samples);
      $error("control outputs unknown after reset, or nothing sampled");
    end else begin
      $display("FOUR_STATE PASS %0d unknown in %0d samples", unknown_samples, samples);
    end
    $display("lnk_tx_valid=%b lnk_rate16_sel=%b lnk_ll_up=%b lnk_retrain_req=%b emu_m2s_viral=%b cfg_ack=%b",
             lnk_tx_valid, lnk_rate16_sel, lnk_ll_up, lnk_retrain_req, emu_m2s_viral, cfg_ack);
    $finish;
  end

  always @(negedge lclk32) begin
    if (checking) begin
      samples++;
      if ($isunknown({lnk_tx_valid, lnk_rate16_sel, lnk_ll_up, lnk_retrain_req, emu_m2s_hdr_valid,
                      emu_m2s_dat_valid, emu_s2m_hdr_ready, emu_s2m_dat_ready, emu_m2s_viral, cfg_ack})) begin
        unknown_samples++;
        if (unknown_samples == 1) begin
          $display("%0t unknown: lnk_tx_valid=%b lnk_rate16_sel=%b lnk_ll_up=%b lnk_retrain_req=%b",
                   $time, lnk_tx_valid, lnk_rate16_sel, lnk_ll_up, lnk_retrain_req);
          $display("%0t unknown: emu_m2s_hdr_valid=%b emu_m2s_dat_valid=%b emu_s2m_hdr_ready=%b",
                   $time, emu_m2s_hdr_valid, emu_m2s_dat_valid, emu_s2m_hdr_ready);
          $display("%0t unknown: emu_s2m_dat_ready=%b emu_m2s_viral=%b cfg_ack=%b",
                   $time, emu_s2m_dat_ready, emu_m2s_viral, cfg_ack);
        end
      end
    end
  end

endmodule
