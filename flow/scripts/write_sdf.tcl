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

# The root's enables change only while their clock is low, and its mode
# inputs only between runs, so no edge ever passes a root cell from them.
# SDF holds one delay per arc and edge, taken at the worst slew on the input
# pin, so their slow edges would otherwise set the delays of the clock's own
# edges through the root.
foreach {cell pins} {
  u_clk_root/u_gate32    B
  u_clk_root/u_gate16    B
  u_clk_root/u_func_gate B
  u_clk_root/u_scan_gate B
  u_clk_root/u_test_mux  {A2 B2}
} {
  foreach pin $pins {
    if { [llength [get_pins -quiet $cell/$pin]] == 1 } {
      set_disable_timing -from $pin -to Y [get_cells $cell]
    }
  }
}

# Arcs that timing does not use still get delays, because the simulation
# switches the rate and the other mode's arcs then carry the clock
write_sdf -divider / -digits 3 -compute_unused_arcs $::env(SDF_OUT)
