# ============================================================================
# link_update.tcl  Netlist change and repair steps of the link ECO
# ============================================================================

# update_layout pairs registers, blocks and ports by name, keeps the cells
# and wires that still serve, places and repairs the new cells and routes
# them globally.
proc link_netlist_update { netlist } {
  update_layout -setup_margin $::env(SETUP_SLACK_MARGIN) $netlist
}

# As tools/eco.tcl: repair on extracted wires in every mode, keeping only
# rounds that gain
proc link_routed_repair { } {
  repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args {-hold_missed_only}
}
