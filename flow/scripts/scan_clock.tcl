# ==============================================================================
# scan_clock.tcl : sclk arrival at the three clock roots in shift
# ==============================================================================

# Late arrival of sclk at a pin in one scene
proc scan_clock_arrival { pin scene } {
  set text ""
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if { ![regexp {\(sclk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] } {
    return ""
  }
  return $late
}

proc root_arrival { pin scene } {
  set late [scan_clock_arrival $pin $scene]
  if { $late eq "" } {
    utl::error FLW 962 "No sclk arrival at $pin in scene $scene"
  }
  return $late
}

proc net_source { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Test mux of each root and the pin of it that sclk reaches
proc scan_roots { } {
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {u_(clk_root|eclk_mux|rclk_mux)(\\?/|_)u_test_mux$} [$inst getName] -> group] } {
      continue
    }
    set tree [dict get {clk_root link eclk_mux eclk rclk_mux rclk} $group]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      for { set hop 0 } { $hop < 64 && $net ne "" } { incr hop } {
        if { "sclk" in [lmap bterm [$net getBTerms] { $bterm getName }] } {
          dict set roots $tree [list $inst $iterm]
          break
        }
        set driver [net_source $net]
        if { $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  foreach tree {link eclk rclk} {
    if { ![dict exists $roots $tree] } {
      utl::error FLW 964 "No test mux of the $tree root is reached from sclk"
    }
  }
  return $roots
}

# Register and macro clock pins of a tree, found through its buffers and gates
proc tree_sinks { root } {
  set sinks {}
  set front [list [[$root findITerm Y] getNet]]
  while { [llength $front] > 0 } {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
        lappend front [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        lappend front [[$inst findITerm GCLK] getNet]
      } elseif { [[$iterm getMTerm] getName] in {CLK clk wclk rclk} } {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Mean over at most 200 sinks spread through the list
proc tree_mean { sinks scene } {
  set step [expr { max(1, [llength $sinks] / 200) }]
  set sum 0.0
  set count 0
  for { set index 0 } { $index < [llength $sinks] } { incr index $step } {
    set late [scan_clock_arrival [lindex $sinks $index] $scene]
    if { $late ne "" } {
      set sum [expr { $sum + $late }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 963 "No sclk arrival at any sink in scene $scene"
  }
  return [expr { $sum / $count }]
}

proc gap_left { root_pin targets } {
  set sum 0.0
  foreach corner {slow fast} {
    set sum [expr { $sum + [dict get $targets $corner] - [root_arrival $root_pin shift_$corner] }]
  }
  return [expr { $sum / 2 }]
}

# ------------------------------------------------------------------------------
# Balance of the eclk and rclk roots against the link tree
# ------------------------------------------------------------------------------
# Delay cells at the scan clock input of the eclk and rclk roots bring the mean
# arrival of their trees to that of the link tree. The cells and the link
# tree scale apart between the corners, so the cells aim at the mean of the
# two corners' gaps. A root that has come late loses cells. The first round
# learns the delay of one cell, and each later round adds as many as that
# says are missing.
proc balance_scan_trees { parasitics stage } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set roots [scan_roots]
  set sinks [dict create]
  set means [dict create]
  foreach tree {link eclk rclk} {
    dict set sinks $tree [tree_sinks [lindex [dict get $roots $tree] 0]]
    foreach corner {slow fast} {
      dict set means $tree $corner [tree_mean [dict get $sinks $tree] shift_$corner]
    }
  }

  foreach tree {eclk rclk} {
    lassign [dict get $roots $tree] mux load
    set root_pin "[$mux getName]/Y"
    set targets [dict create]
    foreach corner {slow fast} {
      dict set targets $corner [expr { [root_arrival $root_pin shift_$corner]
        + [dict get $means link $corner] - [dict get $means $tree $corner] }]
    }
    $mux setDoNotTouch 0
    set box [$mux getBBox]
    set x [expr { [$box xMin] / double($dbu) }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set added 0
    set removed 0
    set cell_delay 20.0
    for { set round 0 } { $round < 8 } { incr round } {
      set missing [gap_left $root_pin $targets]
      set driver [net_source [$load getNet]]
      if { $missing < -$cell_delay / 2 && $driver ne "" && [string match sclk_$tree* [$driver getName]] } {
        set input_net [[$driver findITerm A] getNet]
        set loose [$load getNet]
        $load disconnect
        $load connect $input_net
        $driver setDoNotTouch 0
        $loose setDoNotTouch 0
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $loose
        incr removed
      } elseif { $missing > $cell_delay / 2 && $missing > 5.0 } {
        set count [expr { $round == 0 ? 1 : max(1, int($missing / $cell_delay + 0.5)) }]
        [$load getNet] setDoNotTouch 0
        for { set index 0 } { $index < $count } { incr index } {
          set buffer [insert_buffer -load_pins [list "[$mux getName]/[[$load getMTerm] getName]"] \
            -buffer_cell BUFx2_ASAP7_75t_SL -location [list [expr { $x - 1.0 - $added * 0.5 }] $y] \
            -buffer_name sclk_$tree -net_name sclk_$tree]
          set_dont_touch $buffer
          incr added
        }
        estimate_parasitics -$parasitics
        set cell_delay [expr { max(5.0, ($missing - [gap_left $root_pin $targets]) / $count) }]
        continue
      } else {
        break
      }
      estimate_parasitics -$parasitics
    }
    [$load getNet] setDoNotTouch 1
    $mux setDoNotTouch 1
    puts [format "Scan clock %s: %s root %d delay cells added, %d removed, %.1f ps left to the link tree" \
      $stage $tree $added $removed [gap_left $root_pin $targets]]
  }

  foreach tree {link eclk rclk} {
    puts [format "Scan clock %s: %s tree at %.1f ps (slow), %.1f ps (fast)" $stage $tree \
      [tree_mean [dict get $sinks $tree] shift_slow] [tree_mean [dict get $sinks $tree] shift_fast]]
  }
}
