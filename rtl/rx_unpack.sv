// ============================================================================
// rx_unpack.sv  Slot decode and write-data line capture
// ============================================================================

module rx_unpack
  import cxlsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    flush,

  input  logic                    take_hdr,
  input  logic                    take_data,
  input  logic [PAYLOAD_BITS-1:0] r1_flit,

  // M2S headers at R2
  output logic [3:0]              slot_req,
  output logic [3:0]              slot_rwd,
  output logic [3:0][HDR_BITS-1:0] slot_hdr,
  output logic                    hdr_drop,

  // Write-data line at R2
  output logic                    line_valid,
  output logic [PAYLOAD_BITS-1:0] line_data,
  output logic                    line_poison,
  output logic                    line_landed
);

  // --------------------------------------------------------------------------
  // Slot decode
  // --------------------------------------------------------------------------

  logic [3:0]              is_req;
  logic [3:0]              is_rwd;
  logic [3:0]              poison;
  logic [3:0][HDR_BITS-1:0] hdr;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign hdr[k]    = r1_flit[k*SLOT_BITS+AUX_BITS +: HDR_BITS];
    assign is_req[k] = (hdr[k][2:0] == CLASS_REQ);
    assign is_rwd[k] = (hdr[k][2:0] == CLASS_RWD);
    assign poison[k] = hdr[k][HDR_POISON];
  end

  // --------------------------------------------------------------------------
  // Header registers
  // --------------------------------------------------------------------------

  logic hdr_clk;

  clk_gate u_hdr_gate (
    .clk     (clk),
    .en      (take_hdr),
    .test_en (scan_en),
    .gclk    (hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    slot_hdr <= hdr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_req <= 4'd0;
      slot_rwd <= 4'd0;
      hdr_drop <= 1'b0;
    end else begin
      slot_req <= take_hdr ? is_req : 4'd0;
      slot_rwd <= take_hdr ? is_rwd : 4'd0;
      hdr_drop <= flush;
    end
  end

  // --------------------------------------------------------------------------
  // Data group
  // --------------------------------------------------------------------------

  // The lines of a group pair with its RwD slots in slot order. A flush seen
  // at any point of a group drops all its remaining lines, because the
  // headers they belong to are dropped with the queues.
  logic [3:0] group_rwd;
  logic [3:0] group_poison;
  logic       group_drop;
  logic [3:0] first_rwd;

  assign first_rwd = group_rwd & ~(group_rwd - 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      group_rwd    <= 4'd0;
      group_poison <= 4'd0;
      group_drop   <= 1'b0;
    end else if (take_hdr) begin
      group_rwd    <= is_rwd;
      group_poison <= poison;
      group_drop   <= flush;
    end else begin
      if (take_data) begin
        group_rwd <= group_rwd & ~first_rwd;
      end
      if (flush) begin
        group_drop <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line register
  // --------------------------------------------------------------------------

  logic line_clk;
  logic line_keep;

  assign line_keep = take_data & ~group_drop & ~flush;

  clk_gate u_line_gate (
    .clk     (clk),
    .en      (take_data),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data   <= r1_flit;
    line_poison <= |(group_poison & first_rwd);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid  <= 1'b0;
      line_landed <= 1'b0;
    end else begin
      line_valid  <= line_keep;
      line_landed <= take_data;
    end
  end

endmodule
