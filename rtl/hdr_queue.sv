// ============================================================================
// hdr_queue.sv  Two-clock header queue on two 128x64 macros
// ============================================================================

module hdr_queue (
  input  logic         wclk,
  input  logic         wflush,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,

  input  logic         rclk,
  input  logic         rflush,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata
);

  // --------------------------------------------------------------------------
  // Pointer code
  // --------------------------------------------------------------------------

  // 128 entries, pointers modulo 256
  typedef logic [7:0] ptr_t;

  function automatic ptr_t to_gray(input ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic ptr_t from_gray(input ptr_t code);
    ptr_t value;
    value[7] = code[7];
    for (int i = 6; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  ptr_t wbin;
  ptr_t wgray;
  ptr_t rgray_wclk;
  ptr_t rbin_wclk;
  ptr_t wbin_next;
  ptr_t stay_used;
  ptr_t push_used;
  logic wready_q;
  logic push;

  assign wready    = wready_q & ~wflush;
  assign push      = wvalid & wready;
  assign wbin_next = wbin + 8'd1;
  assign rbin_wclk = from_gray(rgray_wclk);
  assign stay_used = wbin - rbin_wclk;
  assign push_used = wbin_next - rbin_wclk;

  always_ff @(posedge wclk) begin
    if (wflush) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (push) begin
      wbin  <= wbin_next;
      wgray <= to_gray(wbin_next);
    end
  end

  // 128 used entries or more reads as full, and more than 128 can only
  // appear during a flush. The synchronizers hold stale words while a clock
  // is stopped, so nothing is accepted in the cycle a flush ends.
  always_ff @(posedge wclk) begin
    if (wflush) begin
      wready_q <= 1'b0;
    end else if (push) begin
      wready_q <= push_used < 8'd128;
    end else begin
      wready_q <= stay_used < 8'd128;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic         mem_ren;
  ptr_t         issue_bin;
  logic [127:0] mem_rdata;

  sram_128x64 u_mem_lo (
    .wclk  (wclk),
    .wen   (push),
    .waddr (wbin[6:0]),
    .wdata (wdata[63:0]),
    .rclk  (rclk),
    .ren   (mem_ren),
    .raddr (issue_bin[6:0]),
    .rdata (mem_rdata[63:0])
  );

  sram_128x64 u_mem_hi (
    .wclk  (wclk),
    .wen   (push),
    .waddr (wbin[6:0]),
    .wdata (wdata[127:64]),
    .rclk  (rclk),
    .ren   (mem_ren),
    .raddr (issue_bin[6:0]),
    .rdata (mem_rdata[127:64])
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // A read issued in one cycle lands in the head or skid register in the
  // next. The writer sees an entry free once its read is issued, because the
  // macro has latched the word by then.
  ptr_t         igray;
  ptr_t         wgray_rclk;
  ptr_t         wbin_rclk;
  ptr_t         issue_next;
  logic         pending;
  logic         head_valid;
  logic         skid_valid;
  logic [127:0] head;
  logic [127:0] skid;
  logic [1:0]   reserved;
  logic         available;
  logic         pop;
  logic         head_from_skid;
  logic         head_from_mem;
  logic         skid_from_mem;

  assign wbin_rclk  = from_gray(wgray_rclk);
  assign issue_next = issue_bin + 8'd1;
  assign available  = wbin_rclk != issue_bin;
  assign reserved   = 2'(head_valid) + 2'(skid_valid) + 2'(pending);

  assign rvalid  = head_valid & ~rflush;
  assign rdata   = head;
  assign pop     = rvalid & rready;
  assign mem_ren = available & ~rflush & ((reserved < 2'd2) | pop);

  assign head_from_skid = pop & skid_valid;
  assign head_from_mem  = pending & (~head_valid | (pop & ~skid_valid));
  assign skid_from_mem  = pending & ~head_from_mem;

  always_ff @(posedge rclk) begin
    if (rflush) begin
      issue_bin <= '0;
      igray     <= '0;
    end else if (mem_ren) begin
      issue_bin <= issue_next;
      igray     <= to_gray(issue_next);
    end
  end

  always_ff @(posedge rclk) begin
    if (rflush) begin
      pending    <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      pending    <= mem_ren;
      head_valid <= head_from_skid | head_from_mem | (head_valid & ~pop);
      skid_valid <= skid_from_mem | (skid_valid & ~pop);
    end
  end

  always_ff @(posedge rclk) begin
    if (head_from_skid) begin
      head <= skid;
    end else if (head_from_mem) begin
      head <= mem_rdata;
    end
  end

  always_ff @(posedge rclk) begin
    if (skid_from_mem) begin
      skid <= mem_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 8; i++) begin : g_sync
    sync_bit #(.STAGES(3)) u_rgray_sync (
      .clk (wclk),
      .d   (igray[i]),
      .q   (rgray_wclk[i])
    );

    sync_bit #(.STAGES(3)) u_wgray_sync (
      .clk (rclk),
      .d   (wgray[i]),
      .q   (wgray_rclk[i])
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  occupancy_write : assert property (@(posedge wclk) disable iff (wflush)
    stay_used <= 8'd128);

  occupancy_read : assert property (@(posedge rclk) disable iff (rflush)
    wbin_rclk - issue_bin <= 8'd128);

  skid_order : assert property (@(posedge rclk) disable iff (rflush)
    head_valid || !skid_valid);

endmodule
