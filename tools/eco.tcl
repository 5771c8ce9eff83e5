# ============================================================================
# eco.tcl  Last repair of the routed block in every mode
# ============================================================================

# Run by the stock flow's run target, so that its settings are in the
# environment. laypnr's repair_routed_timing repairs on extracted wires,
# routes and extracts again after each round, and keeps a round only if it
# gains. It closes the few endpoints that detailed routing moves past the
# hold margin, and like the repair on global routes it pads no end that
# already meets it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PROJECT_FLOW_DIR)/scripts/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PROJECT_FLOW_DIR)/scripts/modes.tcl
load_modes

set rules $::env(RCX_RULES)
remove_fillers
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $rules
report_modes "after the ECO"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
