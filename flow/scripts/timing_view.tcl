# ==============================================================================
# timing_view.tcl : Liberty view of one mode at one corner
# ==============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The model would count the driving cell of the clock ports into every arc,
# some 25 ps, and the top level gives its own drivers. The constraints are
# read with set_driving_cell turned into a command that does nothing.
rename set_driving_cell set_driving_cell_of_flow
proc set_driving_cell { args } {}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model holds the tree's latency, so no source latency is added
set_clock_latency -source 0 [all_clocks]

# Constraints as the model saw them, so that the make rule can show that no
# driving cell remained
write_sdc $::env(VIEW_LIB).sdc

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
