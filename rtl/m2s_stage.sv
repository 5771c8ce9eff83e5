// ============================================================================
// m2s_stage.sv  M2S Req and RwD header staging
// ============================================================================

module m2s_stage
  import cxlsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     flush,

  input  logic [3:0]               slot_req,
  input  logic [3:0]               slot_rwd,
  input  logic [3:0][HDR_BITS-1:0] slot_hdr,
  input  logic                     hdr_drop,

  output logic                     req_valid,
  input  logic                     req_ready,
  output logic [127:0]             req_data,
  output logic                     req_moved,

  output logic                     rwd_valid,
  input  logic                     rwd_ready,
  output logic [127:0]             rwd_data,
  output logic                     rwd_moved
);

  hdr_stage u_req (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .flush      (flush),
    .slot_valid (slot_req),
    .slot_hdr   (slot_hdr),
    .drop_in    (hdr_drop),
    .out_valid  (req_valid),
    .out_ready  (req_ready),
    .out_data   (req_data),
    .moved      (req_moved)
  );

  hdr_stage u_rwd (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .flush      (flush),
    .slot_valid (slot_rwd),
    .slot_hdr   (slot_hdr),
    .drop_in    (hdr_drop),
    .out_valid  (rwd_valid),
    .out_ready  (rwd_ready),
    .out_data   (rwd_data),
    .moved      (rwd_moved)
  );

endmodule
