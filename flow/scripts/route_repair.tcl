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
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_modes "after repair"

source $::env(PROJECT_FLOW_DIR)/scripts/antennas.tcl
