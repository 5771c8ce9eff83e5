// ============================================================================
// emu_m2s.sv  Emulator M2S header and data channels
// ============================================================================

module emu_m2s (
  input  logic         eclk,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  input  logic         rwd_valid,
  output logic         rwd_ready,
  input  logic [127:0] rwd_data,
  input  logic         line_valid,
  output logic         line_ready,
  input  logic [515:0] line_data,

  input  logic         owed_hold,
  input  logic         viral_rx,

  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [95:0]  hdr_data,
  output logic         hdr_poison,
  output logic         dat_valid,
  input  logic         dat_ready,
  output logic [127:0] dat_data,
  output logic         dat_poison,
  output logic         m2s_viral
);

  // --------------------------------------------------------------------------
  // Header channel
  // --------------------------------------------------------------------------

  // Req and RwD alternate when both queues have a header
  logic        hdr_full;
  logic        hdr_is_rwd;
  logic        rwd_last;
  logic        hdr_taken;
  logic        hdr_load;
  logic        pick_rwd;
  logic        hdr_gclk;
  logic [95:0] hdr_word;

  assign hdr_valid  = hdr_full & ~rst & ~flush;
  assign hdr_data   = hdr_word;
  assign hdr_poison = hdr_word[3];
  assign hdr_taken  = hdr_valid & hdr_ready;

  assign pick_rwd  = rwd_valid & (~req_valid | ~rwd_last);
  assign hdr_load  = (~hdr_full | hdr_taken) & (req_valid | rwd_valid) & ~owed_hold & ~rst & ~flush;
  assign req_ready = hdr_load & ~pick_rwd;
  assign rwd_ready = hdr_load & pick_rwd;

  always_ff @(posedge eclk) begin
    if (rst || flush) begin
      hdr_full <= 1'b0;
    end else if (hdr_load) begin
      hdr_full <= 1'b1;
    end else if (hdr_taken) begin
      hdr_full <= 1'b0;
    end
  end

  always_ff @(posedge eclk) begin
    if (rst) begin
      rwd_last <= 1'b0;
    end else if (hdr_load) begin
      rwd_last <= pick_rwd;
    end
  end

  always_ff @(posedge eclk) begin
    if (hdr_load) begin
      hdr_is_rwd <= pick_rwd;
    end
  end

  clk_gate u_hdr_gate (
    .clk     (eclk),
    .en      (hdr_load),
    .test_en (scan_en),
    .gclk    (hdr_gclk)
  );

  always_ff @(posedge hdr_gclk) begin
    if (pick_rwd) begin
      hdr_word <= rwd_data[95:0];
    end else begin
      hdr_word <= req_data[95:0];
    end
  end

  // --------------------------------------------------------------------------
  // Line framing
  // --------------------------------------------------------------------------

  // A line starts only once its RwD header is taken. After a flush, every
  // line still owed to a taken header is finished from zero beats with
  // poison, ahead of the lines of later headers. The credit window bounds
  // lines_owed, but orphans add up over link resets that come faster than
  // the emulator takes the zero lines, so they span the 16-bit owed range.
  logic [7:0]  lines_owed;
  logic [15:0] orphans;
  logic       line_busy;
  logic       line_orphan;
  logic [1:0] beat;
  logic       beat_full;
  logic       beat_taken;
  logic       beat_load;
  logic       line_start;
  logic       start_orphan;
  logic       rwd_taken;
  logic       line_done;
  logic       fifo_start;

  assign rwd_taken    = hdr_taken & hdr_is_rwd;
  assign beat_taken   = dat_valid & dat_ready;
  assign start_orphan = orphans != 16'd0;
  assign line_start   = ~line_busy & (start_orphan | ((lines_owed != 8'd0) & line_valid));
  assign beat_load    = (~beat_full | beat_taken) & (line_busy | line_start) & ~rst & ~flush;
  assign line_done    = beat_load & (beat == 2'd3);
  assign line_ready   = line_done & ~line_orphan & line_busy;
  assign fifo_start   = line_start & beat_load & ~start_orphan;

  always_ff @(posedge eclk) begin
    if (rst) begin
      lines_owed <= 8'd0;
    end else if (flush) begin
      lines_owed <= 8'd0;
    end else begin
      lines_owed <= lines_owed + 8'(rwd_taken) - 8'(fifo_start);
    end
  end

  always_ff @(posedge eclk) begin
    if (rst) begin
      orphans <= 16'd0;
    end else if (flush) begin
      orphans <= orphans + 16'(lines_owed);
    end else if (line_start && beat_load && start_orphan) begin
      orphans <= orphans - 16'd1;
    end
  end

  always_ff @(posedge eclk) begin
    if (rst) begin
      line_busy   <= 1'b0;
      line_orphan <= 1'b0;
      beat        <= 2'd0;
    end else if (flush) begin
      line_orphan <= line_orphan | line_busy;
    end else if (beat_load) begin
      line_busy <= beat != 2'd3;
      beat      <= beat + 2'd1;
      if (line_start) begin
        line_orphan <= start_orphan;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data channel
  // --------------------------------------------------------------------------

  logic         beat_orphan;
  logic         beat_gclk;
  logic [127:0] beat_word;
  logic         beat_poison;

  assign beat_orphan = line_busy ? line_orphan : start_orphan;
  assign dat_valid   = beat_full & ~rst & ~flush;
  assign dat_data    = beat_word;
  assign dat_poison  = beat_poison;

  always_ff @(posedge eclk) begin
    if (rst) begin
      beat_full <= 1'b0;
    end else if (beat_load) begin
      beat_full <= 1'b1;
    end else if (beat_taken) begin
      beat_full <= 1'b0;
    end
  end

  clk_gate u_beat_gate (
    .clk     (eclk),
    .en      (beat_load),
    .test_en (scan_en),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    if (beat_orphan) begin
      beat_word   <= '0;
      beat_poison <= 1'b1;
    end else begin
      beat_word   <= line_data[{1'b0, beat, 7'd0} +: 128];
      beat_poison <= line_data[10'd512 + 10'(beat)];
    end
  end

  // --------------------------------------------------------------------------
  // Viral
  // --------------------------------------------------------------------------

  // Viral from the host rises here on its edge, so that an emulator reset
  // clears it until the next link reset
  logic viral_eclk;
  logic viral_prev;

  sync_bit u_viral_sync (
    .clk (eclk),
    .d   (viral_rx),
    .q   (viral_eclk)
  );

  always_ff @(posedge eclk) begin
    if (rst) begin
      viral_prev <= 1'b1;
      m2s_viral  <= 1'b0;
    end else begin
      viral_prev <= viral_eclk;
      if (!viral_eclk) begin
        m2s_viral <= 1'b0;
      end else if (!viral_prev) begin
        m2s_viral <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  no_early_line : assert property (@(posedge eclk) disable iff (rst)
    !(fifo_start && lines_owed == 8'd0));

  headers_fit : assert property (@(posedge eclk) disable iff (rst || flush)
    (!req_valid || req_data[127:96] == '0) && (!rwd_valid || rwd_data[127:96] == '0));

  no_line_pop_without_line : assert property (@(posedge eclk) disable iff (rst || flush)
    !line_ready || line_valid);

endmodule
