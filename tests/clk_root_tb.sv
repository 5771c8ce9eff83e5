// ============================================================================
// clk_root_tb.sv  Rate switch and link reset pulse check
// ============================================================================

`timescale 1ps/1ps

module clk_root_tb;

  localparam int HALF32    = 500;
  localparam int HALF16    = 1000;
  localparam int OFFSET16  = 317;
  localparam int MIN_PULSE = 500;
  localparam int SWITCHES  = 10;
  localparam int TIMEOUT   = 200000;

  logic lclk32;
  logic lclk16;
  logic pcs_rate16;
  logic rst_lnk_n;
  logic sclk;
  logic test_mode;
  logic lclk;
  logic rate16_sel;

  int errors;
  int rises;
  int pulses;
  longint last_edge;
  bit level_known;

  clk_root dut (
    .lclk32     (lclk32),
    .lclk16     (lclk16),
    .pcs_rate16 (pcs_rate16),
    .rst_lnk_n  (rst_lnk_n),
    .sclk       (sclk),
    .test_mode  (test_mode),
    .lclk       (lclk),
    .rate16_sel (rate16_sel)
  );

  // --------------------------------------------------------------------------
  // Source clocks
  // --------------------------------------------------------------------------

  initial begin
    lclk32 = 1'b0;
    forever begin
      #HALF32;
      lclk32 = ~lclk32;
    end
  end

  // lclk16 runs at a fixed offset so that the two clocks have no common edge
  initial begin
    lclk16 = 1'b0;
    #OFFSET16;
    forever begin
      #HALF16;
      lclk16 = ~lclk16;
    end
  end

  // --------------------------------------------------------------------------
  // Pulse check at the root output
  // --------------------------------------------------------------------------

  // Errors are counted and printed, not raised, because the simulator stops
  // at the first $error and the verdict line would never come
  always @(lclk) begin
    if (lclk !== 1'b0 && lclk !== 1'b1) begin
      level_known = 1'b0;
    end else begin
      if (level_known && ($time - last_edge) < MIN_PULSE) begin
        errors++;
        $display("ERROR %0t: %s pulse of %0d ps at lclk", $time, lclk ? "low" : "high", $time - last_edge);
      end
      level_known = 1'b1;
      last_edge = $time;
      pulses++;
    end
  end

  always @(posedge lclk) begin
    rises++;
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  function automatic int source_period(input logic rate16);
    return rate16 ? 2 * HALF16 : 2 * HALF32;
  endfunction

  task automatic wait_running(input logic rate16, input string where);
    longint start;
    longint rise;
    start = $time;
    while (rate16_sel !== rate16 && $time - start < TIMEOUT) begin
      #100;
    end
    if (rate16_sel !== rate16) begin
      errors++;
      $display("ERROR %0t: %s: rate16_sel stuck at %b", $time, where, rate16_sel);
    end
    @(posedge lclk);
    rise = $time;
    repeat (4) begin
      @(posedge lclk);
      if ($time - rise != source_period(rate16)) begin
        errors++;
        $display("ERROR %0t: %s: lclk period %0d ps, expected %0d", $time, where, $time - rise, source_period(rate16));
      end
      rise = $time;
    end
  endtask

  // Assert the link reset at a given offset after a rising edge of the
  // running source clock, check that the root stops low, then release it
  task automatic link_reset(input logic rate16, input int phase);
    int seen;
    int stopped;
    if (rate16) begin
      @(posedge lclk16);
    end else begin
      @(posedge lclk32);
    end
    #phase;
    rst_lnk_n = 1'b0;
    seen = rises;
    #(10 * source_period(rate16));
    if (rises - seen < 2 || rises - seen > 3) begin
      errors++;
      $display("ERROR %0t: reset at phase %0d: %0d lclk edges under reset", $time, phase, rises - seen);
    end
    stopped = pulses;
    #(5 * source_period(rate16));
    if (pulses != stopped || lclk !== 1'b0) begin
      errors++;
      $display("ERROR %0t: reset at phase %0d: lclk did not stop low", $time, phase);
    end
    #(phase + 123);
    rst_lnk_n = 1'b1;
    wait_running(rate16, "reset release");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
      int phases;
    errors = 0;
    rises = 0;
    pulses = 0;
    last_edge = 0;
    level_known = 1'b0;
    pcs_rate16 = 1'b0;
    rst_lnk_n = 1'b0;
    sclk = 1'b0;
    test_mode = 1'b0;

    #20000;
    rst_lnk_n = 1'b1;
    wait_running(1'b0, "power-up");

    for (int switch_count = 0; switch_count < SWITCHES; switch_count++) begin
      #(switch_count * 211);
      pcs_rate16 = ~pcs_rate16;
      wait_running(pcs_rate16, "rate switch");

      // Reset at every sixteenth of the period and next to both edges
      phases = 0;
      for (int sixteenth = 0; sixteenth < 16; sixteenth++) begin
        link_reset(pcs_rate16, sixteenth * source_period(pcs_rate16) / 16);
        phases++;
      end
      link_reset(pcs_rate16, 1);
      link_reset(pcs_rate16, source_period(pcs_rate16) / 2 - 1);
      link_reset(pcs_rate16, source_period(pcs_rate16) / 2 + 1);
      link_reset(pcs_rate16, source_period(pcs_rate16) - 1);
      $display("switch %0d to rate16=%b: %0d link resets", switch_count + 1, pcs_rate16, phases + 4);
    end

    // Scan clock passes in test mode, entered with the root stopped
    rst_lnk_n = 1'b0;
    #20000;
    test_mode = 1'b1;
    repeat (4) begin
      #5000;
      sclk = 1'b1;
      #1;
      if (lclk !== 1'b1) begin
        errors++;
        $display("ERROR %0t: sclk does not reach lclk in test mode", $time);
      end
      #5000;
      sclk = 1'b0;
    end

    $display("lclk pulses checked: %0d", pulses);
    if (errors != 0) begin
      $fatal(1, "CLK_ROOT FAIL: %0d errors", errors);
    end
    $display("CLK_ROOT PASS");
    $finish;
  end

endmodule
