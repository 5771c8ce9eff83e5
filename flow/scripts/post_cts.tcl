# ==============================================================================
# post_cts.tcl : mode constraints again, then timing repair
# ==============================================================================

# Port budgets count from the mean clock arrival, which exists only now, so the
# mode's SDC is read again before repair.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
