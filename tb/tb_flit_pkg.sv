// ============================================================================
// tb_flit_pkg.sv  Flit formats, CRC and messages for the testbench
// ============================================================================
`timescale 1ns/1ps

package tb_flit_pkg;

  // --------------------------------------------------------------------------
  // Field codes
  // --------------------------------------------------------------------------
  localparam int KIND_IDLE      = 0;
  localparam int KIND_LLCRD     = 1;
  localparam int KIND_RETRY_REQ = 2;
  localparam int KIND_RETRY_ACK = 3;
  localparam int KIND_INIT      = 4;

  localparam int CLS_EMPTY = 0;
  localparam int CLS_REQ   = 1;
  localparam int CLS_RWD   = 2;
  localparam int CLS_NDR   = 3;
  localparam int CLS_DRS   = 4;

  // --------------------------------------------------------------------------
  // Messages
  // --------------------------------------------------------------------------
  // beat_poison is the per-beat poison on the emulator side; on the link a
  // line carries only the header's poison bit.
  typedef struct {
    logic [95:0]  hdr;
    logic [511:0] line;
    logic [3:0]   beat_poison;
    bit           pin_poison;
    int           id;
    int           epoch;
    bit           lossable;
    real          sent_ns;
  } msg_t;

  function automatic int msg_class(input logic [95:0] hdr);
    return int'(hdr[2:0]);
  endfunction

  function automatic bit has_line(input logic [95:0] hdr);
    return hdr[2:0] == 3'(CLS_RWD) || hdr[2:0] == 3'(CLS_DRS);
  endfunction

  function automatic int msg_tag(input logic [95:0] hdr);
    return int'(hdr[23:8]);
  endfunction

  function automatic logic [95:0] make_hdr(input int cls, input bit poison, input int tag);
    logic [95:0] h;
    h[2:0]   = 3'(cls);
    h[3]     = poison;
    h[7:4]   = 4'($urandom);
    h[23:8]  = 16'(tag);
    h[55:24] = 32'($urandom);
    h[75:56] = 20'($urandom);
    h[95:76] = 20'($urandom);
    return h;
  endfunction

  // A line must never look like a control flit, because a receiver waiting
  // for a retry has lost the framing.
  function automatic logic [511:0] random_line();
    logic [511:0] l;
    do begin
      for (int i = 0; i < 16; i++)
        l[32*i +: 32] = $urandom;
    end while (l[0] && l[511:32] == '0);
    return l;
  endfunction

  // --------------------------------------------------------------------------
  // Flit header
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0] retry;
    logic [7:0] eseq;
    logic [3:0] crd1;
    logic [3:0] crd0;
    logic [7:0] ack_seq;
    logic       ack_valid;
    logic       viral;
    logic [2:0] kind;
    logic       ctl;
  } flit_hdr_t;

  function automatic flit_hdr_t get_fh(input logic [527:0] f);
    return flit_hdr_t'(f[31:0]);
  endfunction

  function automatic bit is_ctl(input logic [527:0] f);
    return f[0];
  endfunction

  function automatic int ctl_kind(input logic [527:0] f);
    return int'(f[3:1]);
  endfunction

  // A control flit is acted on only with a known kind and every bit outside
  // the fields of its kind zero.
  function automatic bit ctl_clean(input logic [527:0] f);
    if (f[511:32] != '0 || f[3:1] > 3'(KIND_INIT))
      return 0;
    case (int'(f[3:1]))
      KIND_LLCRD:                     return f[31:22] == '0;
      KIND_RETRY_REQ, KIND_RETRY_ACK: return f[21:5] == '0;
      default:                        return f[31:5] == '0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // CRC-16, polynomial 0x1F053, seed 0xFFFF, bit 511 first
  // --------------------------------------------------------------------------
  logic [15:0] crc_table [256];
  bit          crc_table_ready = 0;

  function automatic void build_crc_table();
    for (int b = 0; b < 256; b++) begin
      logic [15:0] c;
      c = 16'(b) << 8;
      for (int i = 0; i < 8; i++)
        c = c[15] ? ((c << 1) ^ 16'hF053) : (c << 1);
      crc_table[b] = c;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [15:0] crc16(input logic [511:0] d);
    logic [15:0] c;
    if (!crc_table_ready)
      build_crc_table();
    c = 16'hFFFF;
    for (int k = 63; k >= 0; k--)
      c = (c << 8) ^ crc_table[c[15:8] ^ d[8*k +: 8]];
    return c;
  endfunction

  // Bitwise form kept for the table's own check at start of simulation
  function automatic logic [15:0] crc16_serial(input logic [511:0] d);
    logic [15:0] c;
    logic        fb;
    c = 16'hFFFF;
    for (int i = 511; i >= 0; i--) begin
      fb = c[15] ^ d[i];
      c  = {c[14:0], 1'b0};
      if (fb)
        c = c ^ 16'hF053;
    end
    return c;
  endfunction

  function automatic logic [527:0] seal(input logic [511:0] payload);
    return {crc16(payload), payload};
  endfunction

  function automatic bit crc_good(input logic [527:0] f);
    return crc16(f[511:0]) == f[527:512];
  endfunction

  function automatic logic [527:0] ctl_flit(input int kind, input bit viral,
                                            input bit ack_valid, input int ack_seq,
                                            input int crd0, input int crd1, input int eseq,
                                            input int retry);
    flit_hdr_t    h;
    logic [511:0] p;
    h           = '0;
    h.ctl       = 1'b1;
    h.kind      = 3'(kind);
    h.viral     = viral;
    h.ack_valid = ack_valid;
    h.ack_seq   = 8'(ack_seq);
    h.crd0      = 4'(crd0);
    h.crd1      = 4'(crd1);
    h.eseq      = 8'(eseq);
    h.retry     = 2'(retry);
    p           = '0;
    p[31:0]     = h;
    return seal(p);
  endfunction

  function automatic string kind_name(input logic [527:0] f);
    if (!is_ctl(f))
      return "H";
    case (ctl_kind(f))
      KIND_IDLE:      return "IDLE";
      KIND_LLCRD:     return "LLCRD";
      KIND_RETRY_REQ: return "RETRY_REQ";
      KIND_RETRY_ACK: return "RETRY_ACK";
      KIND_INIT:      return "INIT";
      default:        return "RESERVED";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  bit failed = 0;

  function automatic void bench_fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
      $finish;
    end
  endfunction

endpackage
