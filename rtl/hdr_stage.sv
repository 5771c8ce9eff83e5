// ============================================================================
// hdr_stage.sv  Staging buffer of one M2S header class
// ============================================================================

module hdr_stage
  import cxlsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     flush,

  input  logic [3:0]               slot_valid,
  input  logic [3:0][HDR_BITS-1:0] slot_hdr,
  input  logic                     drop_in,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [127:0]             out_data,
  output logic                     moved
);

  localparam int DEPTH = CREDIT_WINDOW;

  // --------------------------------------------------------------------------
  // Slot compaction
  // --------------------------------------------------------------------------

  // The j-th header of the class goes to entry wr_ptr + j, which lies in
  // bank (wr_ptr + j) mod 4, so each bank needs one 4:1 slot mux.
  logic [3:0]      wr_ptr;
  logic [3:0]      rd_ptr;
  logic [4:0]      count;
  logic [2:0]      incoming;
  logic [3:0][1:0] nth_slot;

  always_comb begin
    incoming = 3'd0;
    nth_slot = '0;
    for (int k = 0; k < 4; k++) begin
      if (slot_valid[k]) begin
        nth_slot[incoming[1:0]] = 2'(k);
        incoming                = incoming + 3'd1;
      end
    end
  end

  logic [3:0][HDR_BITS-1:0] bank_in;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_in[b] = slot_hdr[nth_slot[2'(b) - wr_ptr[1:0]]];
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]               write_entry;
  logic [DEPTH-1:0][HDR_BITS-1:0] entry;
  logic [DEPTH-1:0]               entry_drop;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [3:0]          offset;
    logic                entry_clk;
    logic [HDR_BITS-1:0] word;

    assign offset         = 4'(e) - wr_ptr;
    assign write_entry[e] = ({1'b0, offset} < {2'b0, incoming});

    clk_gate u_gate (
      .clk     (clk),
      .en      (write_entry[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= bank_in[e % 4];
    end

    assign entry[e] = word;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_drop[e] <= 1'b0;
      end else if (write_entry[e]) begin
        entry_drop[e] <= drop_in | flush;
      end else if (flush) begin
        entry_drop[e] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Move into the header queue
  // --------------------------------------------------------------------------

  // Dropped headers leave at the queue rate and still return their credit
  logic not_empty;
  logic head_drop;

  assign not_empty = (count != 5'd0);
  assign head_drop = entry_drop[rd_ptr] | flush;
  assign out_valid = not_empty & ~head_drop;
  assign out_data  = {32'd0, entry[rd_ptr]};
  assign moved     = not_empty & (head_drop | out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 4'd0;
      rd_ptr <= 4'd0;
      count  <= 5'd0;
    end else begin
      wr_ptr <= wr_ptr + {1'b0, incoming};
      rd_ptr <= rd_ptr + {3'd0, moved};
      count  <= count + {2'd0, incoming} - {4'd0, moved};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Credits bound the class to its window
  assert property (@(posedge clk) disable iff (rst) (count + {2'd0, incoming} - {4'd0, moved}) <= 5'(DEPTH));

endmodule
