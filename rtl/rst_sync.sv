// ============================================================================
// rst_sync.sv  Reset synchronizer with asynchronous assertion
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Scan bypass
  // Kit cells keep the raw reset behind test_mode, so that with test_mode at 0
  // it reaches only the two flops above and never the domain itself.
  logic func_mode;

  INVx1_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_L u_test_mux (
    .A1 (sync),
    .A2 (func_mode),
    .B1 (rst_n),
    .B2 (test_mode),
    .Y  (rst_n_out)
  );

endmodule
