// ============================================================================
// rdata_buf.sv  S2M read-data line buffer and prefetch lines
// ============================================================================

module rdata_buf
  import cxlsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    flush,

  // Crossing read side
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [PAYLOAD_BITS+3:0] in_data,

  // Prefetch lines toward the packer
  output logic [2:0]              pf_count,
  output logic [3:0]              pf_poisoned,
  output logic [PAYLOAD_BITS-1:0] pf_line,
  input  logic                    pf_pop,
  input  logic [2:0]              pf_keep
);

  // --------------------------------------------------------------------------
  // Flush copy
  // --------------------------------------------------------------------------

  // The crossing's ready takes flush as it comes, but the buffer's own state
  // follows a registered copy, to keep the flush synchronizers and their wide
  // fan-out off the line count. in_valid is the crossing's valid ahead of its
  // flush gate, so a line held in the first flush cycle is written but not
  // popped, and the late clear removes it. No line is lost to the late clear,
  // because the crossing offers none in the first cycle after a flush. A read
  // issued in the first flush cycle is cleared the same way, and its line
  // reaches the prefetch lines while flush, which always lasts more than one
  // cycle, still discards it.
  logic flush_q;

  always_ff @(posedge clk) begin
    flush_q <= flush;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Writes from the crossing go first. Reads run ahead into the prefetch
  // lines and are issued only with a free line for every read in flight,
  // because the macro output and the near stage are captured unconditionally.
  logic [5:0]              wr_ptr;
  logic [5:0]              rd_ptr;
  logic [6:0]              stored;
  logic                    full;
  logic                    write;
  logic                    read;
  logic                    read_free;
  logic                    read_q;
  logic                    near_valid;
  logic [PAYLOAD_BITS-1:0] mem_rdata;
  logic [RDATA_LINES-1:0]  line_poisoned;
  logic [2:0]              in_flight;

  assign in_ready  = ~full & ~flush;
  assign write     = in_valid & ~full;
  assign in_flight = {2'd0, read_q} + {2'd0, near_valid};
  assign read_free = (stored != 7'd0) & ((pf_count + in_flight) < 3'(PREFETCH)) & ~flush_q;
  assign read      = ~write & read_free;

  for (genvar h = 0; h < 2; h++) begin : g_mem
    sram_64x256 u_mem (
      .clk   (clk),
      .ce    (write | read),
      .we    (write),
      .addr  (write ? wr_ptr : rd_ptr),
      .wdata (in_data[h*256 +: 256]),
      .rdata (mem_rdata[h*256 +: 256])
    );
  end

  // A line is poisoned when any of its beats is
  always_ff @(posedge clk) begin
    if (write) begin
      line_poisoned[wr_ptr] <= |in_data[PAYLOAD_BITS +: 4];
    end
  end

  // The write wins over a read, so the count steps from precomputed values.
  // The full flag is kept beside it, to keep the compare off the write.
  logic [6:0] stored_up;
  logic [6:0] stored_down;

  assign stored_up   = stored + 7'd1;
  assign stored_down = stored - 7'd1;

  always_ff @(posedge clk) begin
    if (rst | flush_q) begin
      wr_ptr <= 6'd0;
      rd_ptr <= 6'd0;
      stored <= 7'd0;
      full   <= 1'b0;
      read_q <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + {5'd0, write};
      rd_ptr <= rd_ptr + {5'd0, read};
      read_q <= read;
      if (write) begin
        stored <= stored_up;
        full   <= stored == 7'(RDATA_LINES - 1);
      end else if (read_free) begin
        stored <= stored_down;
        full   <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Near stage beside the macros
  // --------------------------------------------------------------------------

  logic [PAYLOAD_BITS-1:0] near_line;
  logic                    near_poison;
  logic                    read_poison;
  logic                    near_clk;

  clk_gate u_near_gate (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_line   <= mem_rdata;
    near_poison <= read_poison;
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_poison <= line_poisoned[rd_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush_q) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= read_q;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch lines beside the packer
  // --------------------------------------------------------------------------

  logic [PREFETCH-1:0][PAYLOAD_BITS-1:0] pf_data;
  logic [PREFETCH-1:0]                   pf_poison;
  logic [1:0]                            pf_head;
  logic [1:0]                            pf_tail;

  for (genvar p = 0; p < PREFETCH; p++) begin : g_pf
    logic                    pf_clk;
    logic                    load;
    logic [PAYLOAD_BITS-1:0] line_word;
    logic                    poison_word;

    assign load = near_valid & (pf_tail == 2'(p));

    clk_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (pf_clk)
    );

    always_ff @(posedge pf_clk) begin
      line_word   <= near_line;
      poison_word <= near_poison;
    end

    assign pf_data[p]   = line_word;
    assign pf_poison[p] = poison_word;
  end

  // On a flush the lines owed to a header flit already sent stay, so that
  // its data group still completes.
  always_ff @(posedge clk) begin
    if (rst) begin
      pf_head  <= 2'd0;
      pf_tail  <= 2'd0;
      pf_count <= 3'd0;
    end else if (flush) begin
      pf_head  <= pf_head + {1'b0, pf_pop};
      pf_tail  <= pf_head + pf_keep[1:0];
      pf_count <= pf_keep - {2'd0, pf_pop};
    end else begin
      pf_head  <= pf_head + {1'b0, pf_pop};
      pf_tail  <= pf_tail + {1'b0, near_valid};
      pf_count <= pf_count + {2'd0, near_valid} - {2'd0, pf_pop};
    end
  end

  assign pf_line = pf_data[pf_head];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pf_poisoned[j] = pf_poison[pf_head + 2'(j)];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) pf_count <= 3'(PREFETCH));
  assert property (@(posedge clk) disable iff (rst) full == (stored == 7'(RDATA_LINES)));
  assert property (@(posedge clk) disable iff (rst) ~(pf_pop & (pf_count == 3'd0)));
  assert property (@(posedge clk) disable iff (rst) ~(flush & (pf_keep > pf_count)));

endmodule
