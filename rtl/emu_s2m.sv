// ============================================================================
// emu_s2m.sv  Emulator S2M header and data channels
// ============================================================================

module emu_s2m (
  input  logic         eclk,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [95:0]  hdr_data,
  input  logic         hdr_poison,
  input  logic         dat_valid,
  output logic         dat_ready,
  input  logic [127:0] dat_data,
  input  logic         dat_poison,

  input  logic         m2s_taken,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic         line_valid,
  input  logic         line_ready,
  output logic [515:0] line_data,

  output logic         owed_hold,
  output logic [15:0]  owed
);

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  logic       rsp_full;
  logic       rsp_push;
  logic       line_full;
  logic       line_push;
  logic       hdr_taken;
  logic       beat_taken;
  logic [1:0] beat;

  assign rsp_push   = rsp_full & rsp_ready;
  assign line_push  = line_full & line_ready;
  assign hdr_ready  = (~rsp_full | rsp_push) & ~rst & ~flush;
  assign dat_ready  = (~line_full | line_push) & ~rst & ~flush;
  assign hdr_taken  = hdr_valid & hdr_ready;
  assign beat_taken = dat_valid & dat_ready;
  assign rsp_valid  = rsp_full;
  assign line_valid = line_full;

  // --------------------------------------------------------------------------
  // Owed responses
  // --------------------------------------------------------------------------

  // The response to a request taken before a link reset is dropped whole,
  // and no new request is offered until the last of them has arrived.
  logic [15:0] stale;
  logic        is_ndr;
  logic        is_drs;
  logic        rsp_taken;
  logic        stale_any;

  assign is_ndr    = hdr_data[2:0] == 3'd3;
  assign is_drs    = hdr_data[2:0] == 3'd4;
  assign rsp_taken = hdr_taken & (is_ndr | is_drs);
  assign stale_any = stale != 16'd0;
  assign owed_hold = stale_any;

  always_ff @(posedge eclk) begin
    if (rst) begin
      owed <= 16'd0;
    end else begin
      owed <= owed + 16'(m2s_taken) - 16'(rsp_taken & (owed != 16'd0));
    end
  end

  always_ff @(posedge eclk) begin
    if (rst) begin
      stale <= 16'd0;
    end else if (flush) begin
      stale <= owed;
    end else if (rsp_taken && stale_any) begin
      stale <= stale - 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Message pairing
  // --------------------------------------------------------------------------

  // The k-th DRS header pairs with the k-th line. balance counts DRS headers
  // taken less lines started, so its sign tells which half of a message came
  // first. The first half decides whether the message is kept, and drop_hdr
  // and drop_line carry that decision to the other half. A flush drops every
  // message with one half taken. The counters span the whole owed range,
  // because dropped headers need no queue space and can run far ahead of
  // their lines.
  logic signed [16:0] balance;
  logic        [15:0] drop_hdr;
  logic        [15:0] drop_line;
  logic               line_drop;
  logic               drs_taken;
  logic               line_first;
  logic               pair_now;
  logic               hdr_late;
  logic               line_late;
  logic               drop_hdr_any;
  logic               drop_line_any;
  logic               hdr_drop;
  logic               first_drop;
  logic               hdr_use_count;
  logic               line_use_count;
  logic               hdr_add_count;
  logic               line_add_count;

  assign drs_taken     = hdr_taken & is_drs;
  assign line_first    = beat_taken & (beat == 2'd0);
  assign pair_now      = drs_taken & line_first & (balance == 17'sd0);
  assign hdr_late      = balance < 17'sd0;
  assign line_late     = balance > 17'sd0;
  assign drop_hdr_any  = drop_hdr != 16'd0;
  assign drop_line_any = drop_line != 16'd0;

  always_comb begin
    if (!(is_ndr || is_drs)) begin
      hdr_drop = 1'b1;
    end else if (is_drs && hdr_late && !pair_now) begin
      hdr_drop = drop_hdr_any;
    end else begin
      hdr_drop = stale_any;
    end
  end

  always_comb begin
    if (line_late && !pair_now) begin
      first_drop = drop_line_any;
    end else begin
      first_drop = stale_any;
    end
  end

  assign hdr_use_count  = drs_taken & hdr_late & ~pair_now & drop_hdr_any;
  assign line_use_count = line_first & line_late & ~pair_now & drop_line_any;
  assign hdr_add_count  = line_first & ~line_late & ~pair_now & stale_any;
  assign line_add_count = drs_taken & ~hdr_late & ~pair_now & stale_any;

  always_ff @(posedge eclk) begin
    if (rst) begin
      balance   <= 17'sd0;
      drop_hdr  <= 16'd0;
      drop_line <= 16'd0;
    end else if (flush) begin
      drop_hdr  <= hdr_late ? 16'(-balance) : 16'd0;
      drop_line <= line_late ? 16'(balance) : 16'd0;
    end else begin
      balance   <= balance + 17'(drs_taken) - 17'(line_first);
      drop_hdr  <= drop_hdr - 16'(hdr_use_count) + 16'(hdr_add_count);
      drop_line <= drop_line - 16'(line_use_count) + 16'(line_add_count);
    end
  end

  // A line cut by a flush loses the rest of its beats
  always_ff @(posedge eclk) begin
    if (rst) begin
      beat      <= 2'd0;
      line_drop <= 1'b0;
    end else if (flush) begin
      line_drop <= line_drop | (beat != 2'd0);
    end else if (beat_taken) begin
      beat <= beat + 2'd1;
      if (line_first) begin
        line_drop <= first_drop;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header register
  // --------------------------------------------------------------------------

  logic        hdr_keep;
  logic        rsp_gclk;
  logic [95:0] rsp_word;

  assign hdr_keep = hdr_taken & ~hdr_drop;
  assign rsp_data = {32'd0, rsp_word};

  always_ff @(posedge eclk) begin
    if (rst || flush) begin
      rsp_full <= 1'b0;
    end else if (hdr_keep) begin
      rsp_full <= 1'b1;
    end else if (rsp_push) begin
      rsp_full <= 1'b0;
    end
  end

  clk_gate u_rsp_gate (
    .clk     (eclk),
    .en      (hdr_keep),
    .test_en (scan_en),
    .gclk    (rsp_gclk)
  );

  // Header poison is folded into the header's own poison bit
  always_ff @(posedge rsp_gclk) begin
    rsp_word <= {hdr_data[95:4], hdr_data[3] | hdr_poison, hdr_data[2:0]};
  end

  // --------------------------------------------------------------------------
  // Line register
  // --------------------------------------------------------------------------

  logic       beat_keep;
  logic [3:0] slot_gclk;

  assign beat_keep = beat_taken & ~(line_first ? first_drop : line_drop);

  always_ff @(posedge eclk) begin
    if (rst || flush) begin
      line_full <= 1'b0;
    end else if (beat_keep && beat == 2'd3) begin
      line_full <= 1'b1;
    end else if (line_push) begin
      line_full <= 1'b0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_slot
    clk_gate u_slot_gate (
      .clk     (eclk),
      .en      (beat_keep & (beat == 2'(b))),
      .test_en (scan_en),
      .gclk    (slot_gclk[b])
    );

    logic [127:0] slot_word;
    logic         slot_poison;

    always_ff @(posedge slot_gclk[b]) begin
      slot_word   <= dat_data;
      slot_poison <= dat_poison;
    end

    assign line_data[b*128 +: 128] = slot_word;
    assign line_data[512 + b]      = slot_poison;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  drop_line_pending : assert property (@(posedge eclk) disable iff (rst || flush)
    drop_line == 16'd0 || $signed({1'b0, drop_line}) <= balance);

  drop_hdr_pending : assert property (@(posedge eclk) disable iff (rst || flush)
    drop_hdr == 16'd0 || $signed({1'b0, drop_hdr}) <= -balance);

endmodule
