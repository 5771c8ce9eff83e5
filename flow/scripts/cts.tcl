# ==============================================================================
# cts.tcl : clock tree settings before the tree is built
# ==============================================================================

# The platform's clock wire value (51 ohm/um) is far above M5's, where the
# trunks run, and overstates insertion delay.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Root cells
# ------------------------------------------------------------------------------
# The link root mux stands fixed at the notch corner from the floorplan on. The
# SRAM clock pins stay on the register trees, so they are balanced with the
# flops.
set root_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string first u_clk_root [$inst getName]] >= 0 } {
    if { [$inst getPlacementStatus] ne "FIRM" } {
      utl::error FLW 941 "Link root cell [$inst getName] has left the notch corner"
    }
    incr root_count
  }
}
puts "Clock tree: $root_count link root cells at the notch corner"
