// ============================================================================
// cfg_regs.sv  Register file behind the request and acknowledge port
// ============================================================================

module cfg_regs (
  input  logic        rclk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        lclk,
  input  logic        lnk_rst,
  output logic [7:0]  lnk_retry_timeout,
  output logic [2:0]  lnk_retry_limit,
  output logic        lnk_force_viral,
  input  logic [6:0]  lnk_status,
  input  logic [15:0] lnk_crc_errors,
  input  logic [15:0] lnk_retry_reqs,
  input  logic [15:0] lnk_replays,

  input  logic        eclk,
  input  logic        emu_rst,
  input  logic [15:0] emu_owed,
  input  logic        emu_viral,

  input  logic        scan_en
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_LINK_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CRC_ERRORS  = 12'h00C;
  localparam logic [11:0] ADDR_RETRIES     = 12'h010;
  localparam logic [11:0] ADDR_EMU_STATUS  = 12'h020;
  localparam logic [11:0] ADDR_SCRATCH     = 12'h024;

  localparam logic [31:0] ID_VALUE         = 32'hC51A_0001;
  localparam logic [7:0]  TIMEOUT_DEFAULT  = 8'd128;
  localparam logic [2:0]  LIMIT_DEFAULT    = 3'd4;

  // Link register select carried across with the request
  localparam logic [1:0]  SEL_CTRL         = 2'd0;
  localparam logic [1:0]  SEL_STATUS       = 2'd1;
  localparam logic [1:0]  SEL_CRC          = 2'd2;
  localparam logic [1:0]  SEL_RETRIES      = 2'd3;

  // --------------------------------------------------------------------------
  // Domain handshakes
  // --------------------------------------------------------------------------

  logic lnk_xreq;
  logic lnk_xack;
  logic emu_xreq;
  logic emu_xack;

  logic lnk_xreq_lclk;
  logic emu_xreq_eclk;
  logic lnk_xack_rclk;
  logic emu_xack_rclk;
  logic lnk_rst_rclk;
  logic emu_rst_rclk;

  sync_bit u_lnk_xreq_sync (
    .clk (lclk),
    .d   (lnk_xreq),
    .q   (lnk_xreq_lclk)
  );

  sync_bit u_emu_xreq_sync (
    .clk (eclk),
    .d   (emu_xreq),
    .q   (emu_xreq_eclk)
  );

  sync_bit u_lnk_xack_sync (
    .clk (rclk),
    .d   (lnk_xack),
    .q   (lnk_xack_rclk)
  );

  sync_bit u_emu_xack_sync (
    .clk (rclk),
    .d   (emu_xack),
    .q   (emu_xack_rclk)
  );

  // A domain in reset may have its clock stopped, so the port answers for
  // it from these copies instead of waiting for its acknowledgment
  sync_bit u_lnk_rst_sync (
    .clk (rclk),
    .d   (lnk_rst),
    .q   (lnk_rst_rclk)
  );

  sync_bit u_emu_rst_sync (
    .clk (rclk),
    .d   (emu_rst),
    .q   (emu_rst_rclk)
  );

  // --------------------------------------------------------------------------
  // Port side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LINK,
    PORT_EMU,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic        ack_q;
  logic        is_link;
  logic        is_emu;
  logic        start;
  logic        link_start;
  logic        emu_start;
  logic        local_done;
  logic        link_done;
  logic        emu_done;
  logic        answer;
  logic [1:0]  link_sel;
  logic [31:0] local_rdata;
  logic [31:0] answer_rdata;
  logic [31:0] lnk_rdata;
  logic [16:0] emu_rdata;
  logic [31:0] scratch;
  logic        scratch_write;
  logic        scratch_gclk;
  logic        rdata_gclk;
  logic        hold_gclk;
  logic        hold_load;
  logic        hold_write;
  logic [1:0]  hold_sel;
  logic [11:0] hold_wdata;

  assign cfg_ack = ack_q & ~cfg_rst;

  assign is_link = (cfg_addr == ADDR_LINK_CTRL) | (cfg_addr == ADDR_LINK_STATUS)
                 | (cfg_addr == ADDR_CRC_ERRORS) | (cfg_addr == ADDR_RETRIES);
  assign is_emu  = cfg_addr == ADDR_EMU_STATUS;

  always_comb begin
    case (cfg_addr)
      ADDR_LINK_STATUS: link_sel = SEL_STATUS;
      ADDR_CRC_ERRORS:  link_sel = SEL_CRC;
      ADDR_RETRIES:     link_sel = SEL_RETRIES;
      default:          link_sel = SEL_CTRL;
    endcase
  end

  always_comb begin
    case (cfg_addr)
      ADDR_ID:      local_rdata = ID_VALUE;
      ADDR_SCRATCH: local_rdata = scratch;
      default:      local_rdata = 32'd0;
    endcase
  end

  // A request to a domain waits for the last handshake with it to return to
  // zero, unless the domain is in reset, when it is answered with zero.
  assign start      = (state == PORT_IDLE) & cfg_req;
  assign local_done = start & ~is_link & ~is_emu;
  assign link_start = start & is_link & ~lnk_rst_rclk & ~lnk_xack_rclk;
  assign emu_start  = start & is_emu & ~emu_rst_rclk & ~emu_xack_rclk;
  assign link_done  = ((state == PORT_LINK) & (lnk_xack_rclk | lnk_rst_rclk))
                    | (start & is_link & lnk_rst_rclk);
  assign emu_done   = ((state == PORT_EMU) & (emu_xack_rclk | emu_rst_rclk))
                    | (start & is_emu & emu_rst_rclk);
  assign answer     = local_done | link_done | emu_done;

  always_comb begin
    if (local_done) begin
      answer_rdata = local_rdata;
    end else if (link_done && !lnk_rst_rclk) begin
      answer_rdata = lnk_rdata;
    end else if (emu_done && !emu_rst_rclk) begin
      answer_rdata = {15'd0, emu_rdata};
    end else begin
      answer_rdata = 32'd0;
    end
  end

  always_ff @(posedge rclk) begin
    if (cfg_rst) begin
      state    <= PORT_IDLE;
      ack_q    <= 1'b0;
      lnk_xreq <= 1'b0;
      emu_xreq <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (answer) begin
            state <= PORT_DONE;
            ack_q <= 1'b1;
          end else if (link_start) begin
            state    <= PORT_LINK;
            lnk_xreq <= 1'b1;
          end else if (emu_start) begin
            state    <= PORT_EMU;
            emu_xreq <= 1'b1;
          end
        end
        PORT_LINK: begin
          if (link_done) begin
            state    <= PORT_DONE;
            ack_q    <= 1'b1;
            lnk_xreq <= 1'b0;
          end
        end
        PORT_EMU: begin
          if (emu_done) begin
            state    <= PORT_DONE;
            ack_q    <= 1'b1;
            emu_xreq <= 1'b0;
          end
        end
        default: begin
          if (!cfg_req) begin
            state <= PORT_IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data
  clk_gate u_rdata_gate (
    .clk     (rclk),
    .en      (answer),
    .test_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    cfg_rdata <= answer_rdata;
  end

  // Scratch register
  assign scratch_write = local_done & cfg_write & (cfg_addr == ADDR_SCRATCH);

  clk_gate u_scratch_gate (
    .clk     (rclk),
    .en      (scratch_write | cfg_rst),
    .test_en (scan_en),
    .gclk    (scratch_gclk)
  );

  always_ff @(posedge scratch_gclk) begin
    if (cfg_rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= cfg_wdata;
    end
  end

  // Request fields held for the domain while its request is up
  assign hold_load = link_start | emu_start;

  clk_gate u_hold_gate (
    .clk     (rclk),
    .en      (hold_load),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_write <= cfg_write;
    hold_sel   <= link_sel;
    hold_wdata <= {cfg_wdata[16], cfg_wdata[10:8], cfg_wdata[7:0]};
  end

  // --------------------------------------------------------------------------
  // Link side
  // --------------------------------------------------------------------------

  logic lnk_op;
  logic lnk_ctrl_write;
  logic lnk_ctrl_gclk;
  logic lnk_rdata_gclk;

  assign lnk_op         = lnk_xreq_lclk & ~lnk_xack;
  assign lnk_ctrl_write = lnk_op & hold_write & (hold_sel == SEL_CTRL);

  always_ff @(posedge lclk) begin
    if (lnk_rst) begin
      lnk_xack <= 1'b0;
    end else begin
      lnk_xack <= lnk_xreq_lclk;
    end
  end

  clk_gate u_lnk_ctrl_gate (
    .clk     (lclk),
    .en      (lnk_ctrl_write | lnk_rst),
    .test_en (scan_en),
    .gclk    (lnk_ctrl_gclk)
  );

  always_ff @(posedge lnk_ctrl_gclk) begin
    if (lnk_rst) begin
      lnk_retry_timeout <= TIMEOUT_DEFAULT;
      lnk_retry_limit   <= LIMIT_DEFAULT;
      lnk_force_viral   <= 1'b0;
    end else begin
      lnk_retry_timeout <= hold_wdata[7:0];
      lnk_retry_limit   <= hold_wdata[10:8];
      lnk_force_viral   <= hold_wdata[11];
    end
  end

  clk_gate u_lnk_rdata_gate (
    .clk     (lclk),
    .en      (lnk_op),
    .test_en (scan_en),
    .gclk    (lnk_rdata_gclk)
  );

  always_ff @(posedge lnk_rdata_gclk) begin
    case (hold_sel)
      SEL_CTRL:    lnk_rdata <= {15'd0, lnk_force_viral, 5'd0, lnk_retry_limit, lnk_retry_timeout};
      SEL_STATUS:  lnk_rdata <= {25'd0, lnk_status};
      SEL_CRC:     lnk_rdata <= {16'd0, lnk_crc_errors};
      default:     lnk_rdata <= {lnk_replays, lnk_retry_reqs};
    endcase
  end

  // --------------------------------------------------------------------------
  // Eclk side
  // --------------------------------------------------------------------------

  logic emu_op;
  logic emu_rdata_gclk;

  assign emu_op = emu_xreq_eclk & ~emu_xack;

  always_ff @(posedge eclk) begin
    if (emu_rst) begin
      emu_xack <= 1'b0;
    end else begin
      emu_xack <= emu_xreq_eclk;
    end
  end

  clk_gate u_emu_rdata_gate (
    .clk     (eclk),
    .en      (emu_op),
    .test_en (scan_en),
    .gclk    (emu_rdata_gclk)
  );

  always_ff @(posedge emu_rdata_gclk) begin
    emu_rdata <= {emu_viral, emu_owed};
  end

endmodule
