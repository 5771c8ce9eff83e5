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
# Each pin held off before the tree joins the leaf net of the registers that
# drive the macro's inputs on that clock, found back through inverters and
# buffers, so that launch and capture share a leaf and the 50 ps hold of the
# macro views is met with the least padding. Where no such register is found,
# the leaf among the registers that shared its net whose driver stands
# nearest the pin is taken.
proc register_behind { net } {
  for { set hop 0 } { $hop < 4 && $net ne "NULL" } { incr hop } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set clock [$driver findITerm CLK]
    if { $clock ne "NULL" && ![string match ICG* [[$driver getMaster] getName]] } {
      return [$clock getNet]
    }
    if { ![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set input_pins(clk)  {*}
set input_pins(wclk) {w*}
set input_pins(rclk) {r*}
foreach entry $::sram_clock_pins {
  lassign $entry iterm siblings
  set inst [$iterm getInst]
  set pattern $input_pins([[$iterm getMTerm] getName])
  set votes [dict create]
  foreach input [$inst getITerms] {
    set name [[$input getMTerm] getName]
    if { ![$input isInputSignal] || $input eq $iterm || ![string match $pattern $name]
         || [$input getNet] eq "NULL" } {
      continue
    }
    set leaf [register_behind [$input getNet]]
    if { $leaf ne "" } {
      dict incr votes $leaf
    }
  }

  set best ""
  set best_count 0
  dict for {leaf count} $votes {
    if { $count > $best_count } {
      set best $leaf
      set best_count $count
    }
  }
  if { $best eq "" } {
    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set best_distance ""
    foreach sibling $siblings {
      foreach driver [[$sibling getNet] getITerms] {
        if { [$driver isOutputSignal] } {
          lassign [[$driver getInst] getLocation] x y
          set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
          if { $best eq "" || $distance < $best_distance } {
            set best [$sibling getNet]
            set best_distance $distance
          }
        }
      }
    }
  }
  $iterm connect $best
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins joined to register leaves"

# ------------------------------------------------------------------------------
# Scan order by clock leaf
# ------------------------------------------------------------------------------
# Neighbours in a chain that hang on different leaves of the tree see the
# tree's skew and its derates on the shift path, and most then need hold
# buffers. Each chain is regrouped so that the flops of one leaf follow each
# other, in the order in which the chain first reached that leaf. The last
# flop stays last, so that no chain ends on a synchronizer's first stage.
set block [ord::get_db_block]

proc scan_successor { net } {
  for { set hop 0 } { $hop < 16 && $net ne "NULL" } { incr hop } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" } {
        return [$iterm getInst]
      }
      if { $pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

set loose_nets {}
for { set index 0 } { $index < $::env(SCAN_CHAINS) } { incr index } {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set inst [scan_successor $in_net]
  while { $inst ne "" && [llength $chain] <= 100000 } {
    lappend chain $inst
    set inst [scan_successor [[$inst findITerm QN] getNet]]
  }
  if { [llength $chain] < 2 } {
    continue
  }

  set last [lindex $chain end]
  set leaves {}
  foreach inst [lrange $chain 0 end-1] {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set order [concat {*}[dict values $leaves] [list $last]]

  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] ne $previous } {
      lappend loose_nets [$si getNet]
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
}

# Buffers that repair put on the old shift nets and that now drive nothing
while { [llength $loose_nets] > 0 } {
  set next_round {}
  foreach net [lsort -unique $loose_nets] {
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] } {
      lappend next_round [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  set loose_nets $next_round
}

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
