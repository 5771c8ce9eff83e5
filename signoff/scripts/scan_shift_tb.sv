// ============================================================================
// scan_shift_tb.sv  Shift random bits through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 16;

  logic              sclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                cycles;
  int                seed = 1;

  scan_top dut (
    .sclk     (sclk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Inputs change after the falling edge of sclk, and outputs are read just
  // before the rising one
  always #5 sclk = ~sclk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    void'($urandom(seed));
    @(negedge sclk);
    repeat (cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom() & 1;
      end
      #4.9;
      $display("SHIFT %b %b", scan_in, scan_out);
      @(negedge sclk);
    end
    $finish;
  end

endmodule
