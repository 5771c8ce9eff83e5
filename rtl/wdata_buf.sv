// ============================================================================
// wdata_buf.sv  M2S write-data line buffer
// ============================================================================

module wdata_buf
  import cxlsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    flush,

  input  logic                    line_valid,
  input  logic [PAYLOAD_BITS-1:0] line_data,
  input  logic                    line_poison,
  output logic [6:0]              lines_held,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [PAYLOAD_BITS+3:0] out_data
);

  // --------------------------------------------------------------------------
  // Flush copy
  // --------------------------------------------------------------------------

  // Lines are refused on flush as it comes, but reads and the buffer's own
  // state follow a registered copy, to keep the flush synchronizer and its
  // wide fan-out off the line count. A read issued in the first flush cycle
  // is cleared one edge later, and the crossing refuses its line on flush
  // itself. The input stage keeps the plain flush, because a line can
  // arrive in the first cycle after a flush, and it is written only one
  // cycle later, once the late clear is over.
  logic flush_q;

  always_ff @(posedge clk) begin
    flush_q <= flush;
  end

  // --------------------------------------------------------------------------
  // Input stage beside the macros
  // --------------------------------------------------------------------------

  logic                    in_valid;
  logic [PAYLOAD_BITS-1:0] in_data;
  logic                    in_poison;
  logic                    in_clk;
  logic                    accept;

  assign accept = line_valid & ~flush;

  clk_gate u_in_gate (
    .clk     (clk),
    .en      (line_valid),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data   <= line_data;
    in_poison <= line_poison;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Receive-side writes go first because the link cannot stall. A read is
  // issued only when the output stage is sure to be free on the next edge,
  // because the macro output is taken once and not held.
  logic [5:0]               wr_ptr;
  logic [5:0]               rd_ptr;
  logic [6:0]               stored;
  logic                     read;
  logic                     read_q;
  logic                     mem_ce;
  logic [5:0]               mem_addr;
  logic [PAYLOAD_BITS-1:0]  mem_rdata;
  logic [WDATA_LINES-1:0]   line_poisoned;

  assign read     = ~in_valid & (stored != 7'd0) & ~read_q & (~out_valid | out_ready) & ~flush_q;
  assign mem_ce   = in_valid | read;
  assign mem_addr = in_valid ? wr_ptr : rd_ptr;

  for (genvar h = 0; h < 2; h++) begin : g_mem
    sram_64x256 u_mem (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (in_valid),
      .addr  (mem_addr),
      .wdata (in_data[h*256 +: 256]),
      .rdata (mem_rdata[h*256 +: 256])
    );
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      line_poisoned[wr_ptr] <= in_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // A read never meets a write, so the count steps from precomputed values
  logic [6:0] stored_up;
  logic [6:0] stored_down;

  assign stored_up   = stored + 7'd1;
  assign stored_down = stored - 7'd1;

  always_ff @(posedge clk) begin
    if (rst | flush_q) begin
      read_q <= 1'b0;
      wr_ptr <= 6'd0;
      rd_ptr <= 6'd0;
      stored <= 7'd0;
    end else begin
      read_q <= read;
      wr_ptr <= wr_ptr + {5'd0, in_valid};
      rd_ptr <= rd_ptr + {5'd0, read};
      if (in_valid) begin
        stored <= stored_up;
      end else if (read) begin
        stored <= stored_down;
      end
    end
  end

  // The credit rule reads this count, so it clears with the other link-side
  // counts on flush itself. Flush then overrides the sum, which can take the
  // line unqualified.
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      lines_held <= 7'd0;
    end else begin
      lines_held <= lines_held + {6'd0, line_valid} - {6'd0, read};
    end
  end

  // --------------------------------------------------------------------------
  // Output stage toward the crossing
  // --------------------------------------------------------------------------

  logic out_clk;
  logic out_poison;

  clk_gate u_out_gate (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data[PAYLOAD_BITS-1:0] <= mem_rdata;
  end

  always_ff @(posedge clk) begin
    if (read) begin
      out_poison <= line_poisoned[rd_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush_q) begin
      out_valid <= 1'b0;
    end else if (read_q) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // Line poison goes on every beat
  always_ff @(posedge out_clk) begin
    out_data[PAYLOAD_BITS +: 4] <= {4{out_poison}};
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) lines_held <= 7'(WDATA_LINES));
  assert property (@(posedge clk) disable iff (rst) ~(read_q & out_valid & ~out_ready));

endmodule
