# ============================================================================
# notch_cells.tcl  Notch clearance, pin buffers and clock moves of the notch ECO
# ============================================================================

# Supply metal is cut back this far from the notch edges, as far as the
# notch's own keep-out reaches beyond them.
set notch_clearance 0.20

# The scan inputs whose nets ran up to 117 um (7 to 22 fF) from the pin to
# their first cell. One buffer each stands at the pin, so that the port sees
# one input pin and a short wire.
set pin_buffer_master BUFx4f_ASAP7_75t_R
set pin_buffer_ports {
  scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_en
}

# A buffer farther than this from its pin fails the ECO. scan_in[9] to
# scan_in[11] stand beside the read-data SRAM at the left edge (y 25.1 to
# 71.9 um), so their nearest free sites lie in the rows under it, up to 7 um
# away.
set pin_buffer_reach 8.0

# The supply cut at the notch's inner corner took 0.015 fF off the lclk32
# input net, and the rounded SDF sums of the root's two edges, which the rate
# change on the routed netlist compares at the simulator's 0.1 ps step, came
# one step apart at both corners (0.4999 ns phases at the root output). The
# first buffer of the lclk32 tree moves 22 sites (1.188 um) left, into fill
# of its own row, so that its input net and the tree's first net are routed
# again. 26 placements were routed and measured (this buffer 1 to 26 sites
# left, the lclk32 gate u_gate32 one site right or one or two left, and
# both); three gave equal rounded sums at both corners, and this one keeps
# every delay of the path farthest from a rounding boundary (0.003 ps).
set clock_places [dict create \
  clkbuf_0_lclk32 {158.706 86.130} \
]
