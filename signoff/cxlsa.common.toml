# ============================================================================
# cxlsa.common.toml  Modes, ports, macros and crossings of cxlsa
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func32"
sdc  = ["flow/sdc/func32.sdc"]

[[mode]]
name = "func16"
sdc  = ["flow/sdc/func16.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

# ----------------------------------------------------------------------------
# Port drive and scan budgets
# ----------------------------------------------------------------------------

# Driver and load of every port, as derived in the integration notes
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The rate select is asynchronous; its zero delay only starts its paths
[[timing.port]]
name      = "pcs_rate16"
input_ns  = [0.0, 0.0]

# Functional modes time the idle scan ports like the host ports
[[timing.port]]
name      = "scan_in*"
modes     = ["func32"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "scan_out*"
modes     = ["func32"]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "scan_in*"
modes     = ["func16"]
input_ns  = [0.0, 0.70]

[[timing.port]]
name      = "scan_out*"
modes     = ["func16"]
output_ns = [0.0, 0.70]

# The tester's budget in shift, a fifth of the sclk period at each end
[[timing.port]]
name      = "lnk_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "emu_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships no usable model of the two fakeram7 and fakeregfile views
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Chain tails reach the scan outputs from every domain, so they are taken
# first, ahead of the schemes of the registers that end a chain
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func32", "func16"]
reason = "the chains end on registers of every domain; in functional modes the scan outputs carry nothing and are timed only to keep the chain tails constrained"

[[crossing]]
scheme = "synchroniser"
from   = ["pcs_rate16"]
reason = "the PCS changes the rate select with both link clocks running; a chain on each clock's falling edge takes it"

[[crossing]]
scheme = "synchroniser"
from   = ["emu_s2m_viral"]
reason = "viral from the emulator sets the link domain's viral_tx through a two-flop chain"

# In test mode the reset synchronizers are bypassed and the tester holds the
# resets, so shift takes its own entry ahead of the reset scheme
[[crossing]]
scheme = "other"
from   = ["rst_lnk_n", "rst_emu_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test_mode routes each reset port around its synchronizer; the tester holds the resets during shift"

[[crossing]]
scheme = "reset"
from   = ["rst_lnk_n", "rst_emu_n", "rst_cfg_n"]
modes  = ["func32", "func16"]
reason = "each reset asserts at once and is released through a synchronizer on its own domain's clock"

[[crossing]]
scheme = "reset"
from   = ["u_lnk_rst_sync.sync", "u_emu_rst_sync.sync"]
reason = "the link and emulator resets reach the other domains' flush and register logic through two-flop chains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_*.wgray", "u_*.rgray", "u_*.igray"]
reason = "Gray-coded FIFO and header queue pointers, three stages on the reading clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clk_root.en32_q", "u_clk_root.en16_q"]
reason = "each rate enable holds the other off through a chain on the other clock's falling edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_q_flush.lnk_req", "u_q_flush.lnk_hold", "u_q_flush.emu_want", "u_q_flush.emu_seen", "u_q_flush.emu_ack"]
reason = "flush handshake levels between the link and emulator domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_regs.lnk_xreq", "u_cfg_regs.lnk_xack", "u_cfg_regs.emu_xreq", "u_cfg_regs.emu_xack"]
reason = "register port request and acknowledge levels toward the link and emulator domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ll_ctrl.viral_rx"]
reason = "viral from the host reaches emu_m2s_viral through a two-flop chain on eclk"

[[crossing]]
scheme = "qualified"
from   = ["u_xfifo_m2s.g_entry[*].word", "u_xfifo_s2m.g_entry[*].word"]
reason = "FIFO words are read only after the Gray write pointer that covers them has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.hold_write", "u_cfg_regs.hold_sel", "u_cfg_regs.hold_wdata", "u_cfg_regs.lnk_rdata", "u_cfg_regs.emu_rdata"]
reason = "register port words are held while the request and acknowledge levels cross"

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

# The PCS pin order is read from the routed block with the hand-off views
[[rebuilt]]
committed = "doc/pcs_pin_order.csv"
built     = "build/views/pcs_pin_order.csv"
