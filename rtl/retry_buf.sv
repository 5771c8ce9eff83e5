// ============================================================================
// retry_buf.sv  Retry buffer of 256 flits with replay reads
// ============================================================================

module retry_buf
  import cxlsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Flits as sent, from T1
  input  logic                    wr_valid,
  input  logic [7:0]              wr_seq,
  input  logic                    wr_start,
  input  logic [PAYLOAD_BITS-1:0] wr_data,

  // Replay
  input  logic                    rd_adv,
  input  logic                    rd_restart,
  input  logic [7:0]              rd_first,
  input  logic [7:0]              rd_end,
  input  logic                    rd_take,
  output logic                    rd_valid,
  output logic [PAYLOAD_BITS-1:0] rd_data,
  output logic                    rd_start,
  output logic                    rd_last
);

  // --------------------------------------------------------------------------
  // Write stages
  // --------------------------------------------------------------------------

  logic                    w1_valid;
  logic [7:0]              w1_seq;
  logic                    w1_start;
  logic [PAYLOAD_BITS-1:0] w1_data;
  logic                    w1_clk;

  logic                    w2_valid;
  logic [7:0]              w2_seq;
  logic                    w2_start;
  logic [PAYLOAD_BITS-1:0] w2_data;
  logic                    w2_clk;

  clk_gate u_w1_gate (
    .clk     (clk),
    .en      (wr_valid),
    .test_en (scan_en),
    .gclk    (w1_clk)
  );

  clk_gate u_w2_gate (
    .clk     (clk),
    .en      (w1_valid),
    .test_en (scan_en),
    .gclk    (w2_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_seq   <= wr_seq;
    w1_start <= wr_start;
    w1_data  <= wr_data;
  end

  always_ff @(posedge w2_clk) begin
    w2_seq   <= w1_seq;
    w2_start <= w1_start;
    w2_data  <= w1_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= wr_valid;
      w2_valid <= w1_valid;
    end
  end

  // Group starts, kept beside the macros since the payload fills them
  logic [255:0] group_start;

  always_ff @(posedge clk) begin
    if (w2_valid) begin
      group_start[w2_seq] <= w2_start;
    end
  end

  // --------------------------------------------------------------------------
  // Read control
  // --------------------------------------------------------------------------

  // Reads wait for the write stages to drain, so a replay never reads an
  // entry still on its way in. No flit is written while a replay runs.
  // The read stages move only when the transmit side advances, so a stall
  // at the pins holds them as they are.
  logic [7:0] rd_ptr;
  logic [7:0] rd_count;
  logic       m_valid;
  logic       m_start;
  logic       m_last;
  logic       a_valid;
  logic       a_start;
  logic       a_last;
  logic       a_load;
  logic       b_load;
  logic       issue;

  assign b_load = rd_adv & (~rd_valid | rd_take);
  assign a_load = rd_adv & (~a_valid | b_load);
  assign issue  = rd_adv & (rd_count != 8'd0) & ~wr_valid & ~w1_valid & ~w2_valid & (~m_valid | a_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr   <= 8'd0;
      rd_count <= 8'd0;
      m_valid  <= 1'b0;
      a_valid  <= 1'b0;
      rd_valid <= 1'b0;
    end else if (rd_restart) begin
      rd_ptr   <= rd_first;
      rd_count <= rd_end - rd_first;
      m_valid  <= 1'b0;
      a_valid  <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      if (issue) begin
        rd_ptr   <= rd_ptr + 8'd1;
        rd_count <= rd_count - 8'd1;
      end
      if (rd_adv & (~m_valid | a_load)) begin
        m_valid <= issue;
      end
      if (a_load) begin
        a_valid <= m_valid;
      end
      if (b_load) begin
        rd_valid <= a_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      m_start <= group_start[rd_ptr];
      m_last  <= (rd_count == 8'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic                    mem_ce;
  logic [7:0]              mem_addr;
  logic [PAYLOAD_BITS-1:0] mem_rdata;

  assign mem_ce   = w2_valid | issue;
  assign mem_addr = w2_valid ? w2_seq : rd_ptr;

  for (genvar q = 0; q < 4; q++) begin : g_mem
    sram_256x128 u_mem (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (w2_valid),
      .addr  (mem_addr),
      .wdata (w2_data[q*128 +: 128]),
      .rdata (mem_rdata[q*128 +: 128])
    );
  end

  // --------------------------------------------------------------------------
  // Read stages
  // --------------------------------------------------------------------------

  logic [PAYLOAD_BITS-1:0] a_data;
  logic                    a_clk;
  logic                    b_clk;

  clk_gate u_a_gate (
    .clk     (clk),
    .en      (m_valid & a_load),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  clk_gate u_b_gate (
    .clk     (clk),
    .en      (a_valid & b_load),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data  <= mem_rdata;
    a_start <= m_start;
    a_last  <= m_last;
  end

  always_ff @(posedge b_clk) begin
    rd_data  <= a_data;
    rd_start <= a_start;
    rd_last  <= a_last;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The macro holds its read data only while nothing else touches it
  assert property (@(posedge clk) disable iff (rst) ~(w2_valid & m_valid));

endmodule
