# ============================================================================
# link_update.tcl  Netlist change and repair steps of the link ECO
# ============================================================================

# update_layout pairs registers, blocks and ports by name, keeps the cells
# and wires that still serve, places and repairs the new cells and routes
# them globally.
# High effort places the new logic again after a first repair, which took
# the func32 setup slack after the ECO from +5.0 to +21.6 ps.
proc link_netlist_update { netlist } {
  set_effort high
  update_layout -setup_margin $::env(SETUP_SLACK_MARGIN) $netlist
}

# As tools/eco.tcl: repair on extracted wires in every mode, keeping only
# rounds that gain
proc link_routed_repair { } {
  repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args {-hold_missed_only}
}
