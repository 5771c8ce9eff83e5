# ==============================================================================
# route_repair.tcl : repair on global routes in every mode
# ==============================================================================

# The stock repair after global routing sees one mode, and its setup moves
# could take back the hold cells of the others, so it is skipped and done
# here with all three modes loaded.
source $::env(PROJECT_FLOW_DIR)/scripts/modes.tcl
load_modes
estimate_parasitics -global_routing
report_modes "global route"

global_route -start_incremental
source $::env(PROJECT_FLOW_DIR)/scripts/scan_clock.tcl
balance_scan_trees global_routing "global route"
source $::env(PROJECT_FLOW_DIR)/scripts/port_clocks.tcl
balance_port_registers global_routing "global route"

# The port budgets hang on a reference register chosen when the modes were
# read, and the moves above can shift that register too, so the modes are
# read again before repair, as sign-off reads them on the final block.
load_modes
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper {*}[env_var_or_empty HOLD_REPAIR_ARGS]

# test_mode is held by case analysis in every mode, so no repair sees the
# slew on its wires, which run from the left edge to the three clock roots
# and the reset synchronizers. A delay cell that setup repair once left on it
# gave 378 ps at the eclk root against the 320 ps limit. Every buffer on the
# net becomes a BUFx4 and every inverter an INVx4, up to the root cells. The
# cells of the link root stand packed at the notch corner and keep their size.
set db [ord::get_db]
set strong [dict create BUF [$db findMaster BUFx4_ASAP7_75t_R] HB [$db findMaster BUFx4_ASAP7_75t_R] \
  INV [$db findMaster INVx4_ASAP7_75t_R]]
set front [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
set resized 0
while { [llength $front] > 0 } {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}
         || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind] } {
      continue
    }
    set master [dict get $strong $kind]
    if { [[$inst getMaster] getName] ne [$master getName] && [$inst swapMaster $master] } {
      incr resized
    }
    lappend front [[$inst findITerm Y] getNet]
  }
}
puts "test_mode: $resized buffers and inverters made x4"
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The update above reroutes only the nets that repair touched, with a few
# rounds of rip-up around them, and left edges over capacity that a whole
# route of the same placement clears. The block is routed again whole.
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_modes "after repair"

source $::env(PROJECT_FLOW_DIR)/scripts/antennas.tcl
