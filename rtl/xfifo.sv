// ============================================================================
// xfifo.sv  Line-wide asynchronous FIFO with Gray pointers
// ============================================================================

module xfifo #(
  parameter int WIDTH = 516,
  parameter int DEPTH = 8
) (
  input  logic             wclk,
  input  logic             wflush,
  input  logic             wvalid,
  output logic             wready,
  input  logic [WIDTH-1:0] wdata,

  input  logic             rclk,
  input  logic             rflush,
  output logic             rvalid,
  output logic             rvalid_raw,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata,

  input  logic             scan_en
);

  // --------------------------------------------------------------------------
  // Pointer code
  // --------------------------------------------------------------------------

  // Pointers count modulo 2*DEPTH. The code is the middle 2*DEPTH words of
  // the reflected Gray code, whose first and last words differ in the top bit
  // only, so every step including the wrap changes exactly one bit.
  localparam int RANGE  = 2 * DEPTH;
  localparam int PW     = $clog2(RANGE);
  localparam int OFFSET = ((1 << PW) - RANGE) / 2;

  typedef logic [PW-1:0] ptr_t;

  function automatic ptr_t to_gray(input ptr_t value);
    ptr_t code;
    code = value + ptr_t'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic ptr_t from_gray(input ptr_t code);
    ptr_t value;
    value[PW-1] = code[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value - ptr_t'(OFFSET);
  endfunction

  function automatic ptr_t step(input ptr_t value);
    return (value == ptr_t'(RANGE - 1)) ? '0 : value + 1'b1;
  endfunction

  function automatic logic [PW:0] distance(input ptr_t ahead, input ptr_t behind);
    logic [PW:0] wide_ahead;
    wide_ahead = {1'b0, ahead};
    if (ahead < behind) begin
      wide_ahead = wide_ahead + (PW+1)'(RANGE);
    end
    return wide_ahead - {1'b0, behind};
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  ptr_t             wbin;
  ptr_t             wgray;
  logic [DEPTH-1:0] wsel;
  logic             wready_q;
  ptr_t             rgray_wclk;
  ptr_t             rbin_wclk;
  logic             push;

  assign wready = wready_q & ~wflush;
  assign push   = wvalid & wready;

  always_ff @(posedge wclk) begin
    if (wflush) begin
      wbin  <= '0;
      wgray <= to_gray('0);
      wsel  <= DEPTH'(1);
    end else if (push) begin
      wbin  <= step(wbin);
      wgray <= to_gray(step(wbin));
      wsel  <= {wsel[DEPTH-2:0], wsel[DEPTH-1]};
    end
  end

  assign rbin_wclk = from_gray(rgray_wclk);

  // The synchronizers hold stale words while a clock is stopped, so nothing is
  // offered in the cycle a flush ends
  always_ff @(posedge wclk) begin
    if (wflush) begin
      wready_q <= 1'b0;
    end else if (push) begin
      wready_q <= distance(step(wbin), rbin_wclk) < (PW+1)'(DEPTH);
    end else begin
      wready_q <= distance(wbin, rbin_wclk) < (PW+1)'(DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clk_gate u_entry_gate (
      .clk     (wclk),
      .en      (push & wsel[k]),
      .test_en (scan_en),
      .gclk    (entry_clk[k])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[k]) begin
      word <= wdata;
    end

    assign entry[k] = word;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  ptr_t             rbin;
  ptr_t             rgray;
  logic [DEPTH-1:0] rsel;
  logic             rvalid_q;
  ptr_t             wgray_rclk;
  ptr_t             wbin_rclk;
  logic [PW:0]      stay_count;
  logic [PW:0]      pop_count;
  logic             pop;

  // The raw valid skips the flush gate. It differs from rvalid only in the
  // first cycle of a flush, and serves a reader that clears itself a cycle
  // late.
  assign rvalid     = rvalid_q & ~rflush;
  assign rvalid_raw = rvalid_q;
  assign pop        = rvalid & rready;

  always_ff @(posedge rclk) begin
    if (rflush) begin
      rbin  <= '0;
      rgray <= to_gray('0);
      rsel  <= DEPTH'(1);
    end else if (pop) begin
      rbin  <= step(rbin);
      rgray <= to_gray(step(rbin));
      rsel  <= {rsel[DEPTH-2:0], rsel[DEPTH-1]};
    end
  end

  assign wbin_rclk = from_gray(wgray_rclk);

  // A distance above DEPTH can only appear while a flush is under way
  assign stay_count = distance(wbin_rclk, rbin);
  assign pop_count  = distance(wbin_rclk, step(rbin));

  always_ff @(posedge rclk) begin
    if (rflush) begin
      rvalid_q <= 1'b0;
    end else if (pop) begin
      rvalid_q <= (pop_count != '0) && (pop_count <= (PW+1)'(DEPTH));
    end else begin
      rvalid_q <= (stay_count != '0) && (stay_count <= (PW+1)'(DEPTH));
    end
  end

  // One-hot AND-OR read mux from the entry flops
  always_comb begin
    rdata = '0;
    for (int k = 0; k < DEPTH; k++) begin
      rdata = rdata | (entry[k] & {WIDTH{rsel[k]}});
    end
  end

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  // Three stages, one more than the flush notice in q_flush, so that a side
  // sees the other side's flush no later than its reset pointer
  for (genvar i = 0; i < PW; i++) begin : g_sync
    sync_bit #(.STAGES(3)) u_rgray_sync (
      .clk (wclk),
      .d   (rgray[i]),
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
    distance(wbin, rbin_wclk) <= (PW+1)'(DEPTH));

  occupancy_read : assert property (@(posedge rclk) disable iff (rflush)
    stay_count <= (PW+1)'(DEPTH));

endmodule
