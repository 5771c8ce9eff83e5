# ==============================================================================
# post_cts.tcl : mode constraints again, then timing repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Trees left unbuilt
# ------------------------------------------------------------------------------
# The tree builder may leave a small clock (rclk) on its root gate with no
# buffer at all, which sign-off does not take as a tree. Such a root gets one
# clock buffer, and the flops hang on it.
foreach root {u_clk_root u_eclk_mux u_rclk_mux} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [string first $root $name] < 0 || [string first u_test_mux $name] < 0 } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set loads [expr { [llength [$net getITerms]] - 1 }]
    if { $loads > 8 } {
      insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
        -buffer_name ${root}_tree -net_name ${root}_tree
      puts "Clock tree: $root drove $loads pins directly, buffer added"
    }
  }
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each pin held off before the tree joins the leaf net, among those of the
# registers that shared its net, whose driver stands nearest the pin.
foreach entry $::sram_clock_pins {
  lassign $entry iterm siblings
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best ""
  set best_distance ""
  foreach sibling $siblings {
    set net [$sibling getNet]
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins joined to register leaves"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now, so the
# mode's SDC is read again before repair.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
