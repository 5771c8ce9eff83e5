// ============================================================================
// clk_root.sv  Link clock root: rate mux and scan mux
// ============================================================================

module clk_root (
  input  logic lclk32,
  input  logic lclk16,
  input  logic pcs_rate16,
  input  logic rst_lnk_n,
  input  logic sclk,
  input  logic test_mode,
  output logic lclk,
  output logic rate16_sel
);

  // --------------------------------------------------------------------------
  // Reset per source clock
  // --------------------------------------------------------------------------

  // The enables take the link reset from their own clocks, never from lclk,
  // because a reset taken from the mux output could stop it for good.
  logic rst32_n;
  logic rst16_n;

  rst_sync u_rst32_sync (
    .clk       (lclk32),
    .rst_n     (rst_lnk_n),
    .test_mode (test_mode),
    .rst_n_out (rst32_n)
  );

  rst_sync u_rst16_sync (
    .clk       (lclk16),
    .rst_n     (rst_lnk_n),
    .test_mode (test_mode),
    .rst_n_out (rst16_n)
  );

  // --------------------------------------------------------------------------
  // Falling-edge select and enable chains
  // --------------------------------------------------------------------------

  // Reset enters the enable chains as data, so an enable only ever changes
  // while its clock is low. Three stages give the link domain at least two
  // edges under reset before the clock stops.
  logic sel32_meta;
  logic sel32_q;
  logic en32_meta;
  logic en32_hold;
  logic en32_q;

  logic sel16_meta;
  logic sel16_q;
  logic en16_meta;
  logic en16_hold;
  logic en16_q;

  always_ff @(negedge lclk32) begin
    sel32_meta <= pcs_rate16;
    sel32_q    <= sel32_meta;
  end

  always_ff @(negedge lclk32) begin
    en32_meta <= rst32_n & ~sel32_q & ~en16_q;
    en32_hold <= en32_meta;
    en32_q    <= en32_hold;
  end

  always_ff @(negedge lclk16) begin
    sel16_meta <= pcs_rate16;
    sel16_q    <= sel16_meta;
  end

  always_ff @(negedge lclk16) begin
    en16_meta <= rst16_n & sel16_q & ~en32_q;
    en16_hold <= en16_meta;
    en16_q    <= en16_hold;
  end

  // --------------------------------------------------------------------------
  // Root cells
  // --------------------------------------------------------------------------

  logic gated32;
  logic gated16;
  logic merged;
  logic func_mode;

  AND2x2_ASAP7_75t_L u_gate32 (
    .A (lclk32),
    .B (en32_q),
    .Y (gated32)
  );

  AND2x2_ASAP7_75t_L u_gate16 (
    .A (lclk16),
    .B (en16_q),
    .Y (gated16)
  );

  OR2x2_ASAP7_75t_L u_merge (
    .A (gated32),
    .B (gated16),
    .Y (merged)
  );

  INVx1_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_L u_test_mux (
    .A1 (merged),
    .A2 (func_mode),
    .B1 (sclk),
    .B2 (test_mode),
    .Y  (lclk)
  );

  // --------------------------------------------------------------------------
  // Selected rate
  // --------------------------------------------------------------------------

  // en16_q is either static or launched half a cycle earlier by the same clock
  always_ff @(posedge lclk) begin
    rate16_sel <= en16_q;
  end

endmodule
