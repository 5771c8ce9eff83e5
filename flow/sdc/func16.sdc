# ============================================================================
# func16.sdc  Constraints of the 16 GT/s functional mode
# ============================================================================

set link_clock  lclk16
set link_period 2000
set link_budget 700

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation, so the test muxes pass lclk16, eclk and rclk
set_case_analysis 0 [get_ports test_mode]

# Functional operation keeps scan_en low, so the scan inputs of the flops
# and the test enables of the clock gates carry nothing
set_case_analysis 0 [get_ports scan_en]

# The lclk32 enable is held off, so lclk32 reaches only its own chains
set_case_analysis 0 [get_pins u_clk_root/u_gate32/B]

# The lclk16 enable is held on: lclk16 passes the root mux to the link tree
set_case_analysis 1 [get_pins u_clk_root/u_gate16/B]

# With one enable held, the mux output carries lclk16 itself, so the link
# registers are timed on lclk16 and no clock is generated at the mux output.

source flow/sdc/common.sdc
source flow/sdc/functional.sdc
