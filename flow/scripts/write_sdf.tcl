# ==============================================================================
# write_sdf.tcl : routed delays of one corner as SDF
# ==============================================================================

foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_db $::env(SDF_ODB)
read_spef $::env(SDF_SPEF)

# The clocks and port drive of every mode, with no case analysis, so that
# both link clocks and the scan clock keep the arcs of the root mux
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# Arcs that timing does not use still get delays, because the simulation
# switches the rate and the other mode's arcs then carry the clock
write_sdf -divider / -digits 3 -compute_unused_arcs $::env(SDF_OUT)
