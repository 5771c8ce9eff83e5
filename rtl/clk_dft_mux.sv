// ============================================================================
// clk_dft_mux.sv  Scan clock mux at a clock root
// ============================================================================

module clk_dft_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;

  INVx1_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_L u_test_mux (
    .A1 (clk),
    .A2 (func_mode),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
