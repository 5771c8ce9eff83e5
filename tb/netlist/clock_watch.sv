// ============================================================================
// clock_watch.sv  Phase and edge check of one clock point
// ============================================================================
`timescale 1ns/1ps

// Every rising edge at the point must take up one rising edge of its source
// that came at most WINDOW_NS earlier. A second rise for one source edge is a
// glitch, even where pulse filtering has widened it past the phase limit.
module clock_watch #(
  parameter string NAME      = "clock",
  parameter real   WINDOW_NS = 0.9,
  parameter real   STOP_NS   = 2.5
) (
  input wire clk,
  input wire source_a,
  input wire source_b
);
  real    min_phase_ns = 0.5;
  bit     armed = 0;
  bit     known = 0;
  real    last_edge_ns = 0.0;
  real    last_high_ns = 0.0;
  bit     after_stop = 0;
  real    source_edges [$];

  real    min_high_ns = 1.0e9;
  real    min_low_ns  = 1.0e9;
  real    min_high_at = 0.0;
  real    min_low_at  = 0.0;
  real    stop_high_ns = 1.0e9;
  longint rises = 0;
  longint stops = 0;
  longint short_phases = 0;
  longint double_edges = 0;
  int     errors = 0;

  initial begin
    int threshold_ps;
    if ($value$plusargs("min_phase_ps=%d", threshold_ps))
      min_phase_ns = threshold_ps / 1000.0;
  end

  // Start after the enables of the root have settled under the power-up reset
  task automatic arm();
    armed = 1;
    known = 0;
    source_edges.delete();
  endtask

  // The first faults are printed, the rest only counted
  function automatic void fault(input string what);
    errors++;
    if (errors <= 5)
      $display("CLOCK FAIL %s at %0.3f ns: %s", NAME, $realtime, what);
  endfunction

  always @(posedge source_a)
    if (armed)
      source_edges.push_back($realtime);

  always @(posedge source_b)
    if (armed)
      source_edges.push_back($realtime);

  // Phases, and the high pulses on either side of a stop (a low phase longer
  // than STOP_NS), which are the ones a switch, reset or gate could shorten
  always @(clk) begin
    if (armed) begin
      if (clk !== 1'b0 && clk !== 1'b1) begin
        fault($sformatf("clock is %b", clk));
        known = 0;
      end else begin
        if (known) begin
          real phase;
          phase = $realtime - last_edge_ns;
          if (clk === 1'b0) begin
            last_high_ns = phase;
            if (phase < min_high_ns) begin
              min_high_ns = phase;
              min_high_at = $realtime;
            end
            if (after_stop && phase < stop_high_ns)
              stop_high_ns = phase;
            after_stop = 0;
          end else begin
            if (phase < min_low_ns) begin
              min_low_ns = phase;
              min_low_at = $realtime;
            end
            if (phase > STOP_NS) begin
              stops++;
              after_stop = 1;
              if (last_high_ns > 0.0 && last_high_ns < stop_high_ns)
                stop_high_ns = last_high_ns;
            end
          end
          if (phase < min_phase_ns - 1.0e-6) begin
            short_phases++;
            fault($sformatf("%s phase of %0.3f ns", clk ? "low" : "high", phase));
          end
        end
        known        = 1;
        last_edge_ns = $realtime;
      end
    end
  end

  // Rising edges against source edges
  always @(posedge clk) begin
    if (armed && clk === 1'b1) begin
      rises++;
      while (source_edges.size() > 0 && $realtime - source_edges[0] > WINDOW_NS)
        void'(source_edges.pop_front());
      if (source_edges.size() == 0) begin
        double_edges++;
        fault("rising edge with no source edge of its own (edge counted twice)");
      end else
        source_edges.delete();
    end
  end

  function automatic string summary();
    return $sformatf({"%s: %0d rising edges, shortest high %0.3f ns at %0.3f ns, shortest low %0.3f ns at %0.3f ns, ",
                      "%0d stops, shortest high next to a stop %0.3f ns, %0d phases under %0.3f ns, ",
                      "%0d edges counted twice"},
                     NAME, rises, min_high_ns, min_high_at, min_low_ns, min_low_at, stops, stop_high_ns,
                     short_phases, min_phase_ns, double_edges);
  endfunction

endmodule
