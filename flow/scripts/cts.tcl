# ==============================================================================
# cts.tcl : clock tree settings before the tree is built
# ==============================================================================

set block [ord::get_db_block]

# The platform's clock wire value (51 ohm/um) is far above M5's, where the
# trunks run, and overstates insertion delay.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Root cells
# ------------------------------------------------------------------------------
# The link root's gates and the clock gates stand on every register's clock
# path, so they take the SLVT cell of the same size and pins; on the link
# tree that is 60 ps of its insertion delay in LVT.
set db [ord::get_db]
set root_count 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set root [expr { [string first u_clk_root $name] >= 0 }]
  if { $root && [$inst getPlacementStatus] ne "FIRM" } {
    utl::error FLW 941 "Link root cell $name has left the notch corner"
  }
  incr root_count $root
  set gate [expr { $root && [regexp {^(AND|OR|AO|INV)} $master] }]
  if { ($gate || [string match ICG* $master]) && [regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base] } {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if { $twin ne "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
  }
}
puts "Clock tree: $root_count link root cells at the notch corner, $swapped clock cells in SLVT"

# The tree builder cloned the eclk and rclk test muxes to split their load,
# which hid part of each tree from the tree report that starts at the named
# root, so the root gates are kept as they are.
foreach inst [$block getInsts] {
  if { [regexp {u_(clk_root|eclk_mux|rclk_mux)\\?/u_(test_mux|test_inv|gate32|gate16|merge)$} [$inst getName]] } {
    set_dont_touch [$inst getName]
  }
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder gives SRAM clock pins a shallow tree of their own, which
# clocked them 150 ps ahead of the flops. Each SRAM clock pin is taken off its
# net while the tree is built, with the register clock pins that share the
# net, and the hook after the tree hangs it on the nearest leaf net of those
# registers, so that it is balanced with them.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    # Clock gates are left out: their CLK pins sit on trunk nets of the tree.
    set siblings {}
    foreach other [[$iterm getNet] getITerms] {
      set master [[$other getInst] getMaster]
      if { ![$master isBlock] && ![string match ICG* [$master getName]]
           && [[$other getMTerm] getName] eq "CLK" } {
        lappend siblings $other
      }
    }
    if { [llength $siblings] > 0 } {
      $iterm disconnect
      lappend ::sram_clock_pins [list $iterm $siblings]
    }
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
