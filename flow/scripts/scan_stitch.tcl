# ==============================================================================
# scan_stitch.tcl : scan chains by location, scan_en buffer tree
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Clock tree of each scan flop
# ------------------------------------------------------------------------------
# The clock net is followed back through gates and buffers to the root cell of
# its tree: the link root mux or the test mux of eclk or rclk.
set ::scan_roots {u_clk_root link u_eclk_mux eclk u_rclk_mux rclk}

proc clock_root { net } {
  for { set hop 0 } { $hop < 32 && $net ne "NULL" } { incr hop } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    foreach {pattern tree} $::scan_roots {
      if { [string first $pattern [$inst getName]] >= 0 } {
        return $tree
      }
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        if { [[$iterm getMTerm] getName] in {CLK A} || $next eq "NULL" } {
          set next [$iterm getNet]
        }
      }
    }
    set net $next
  }
  return unknown
}

set flops {}
set tree_of [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set clock_net [[$inst findITerm CLK] getNet]
    if { ![dict exists $tree_of $clock_net] } {
      dict set tree_of $clock_net [clock_root $clock_net]
    }
    set tree [dict get $tree_of $clock_net]
    if { $tree ni {link eclk rclk} } {
      utl::error FLW 931 "Scan flop [$inst getName] is clocked from $tree, outside the three trees"
    }
    dict lappend by_tree $tree $inst
    lappend flops $inst
  }
}

# ------------------------------------------------------------------------------
# First stages of synchronizers
# ------------------------------------------------------------------------------
# A flop whose D comes from another tree's flop, or from one of the
# asynchronous ports, is the first stage of a synchronizer. A chain must not
# end on one. The source is followed back through buffers and inverters,
# because flops with only QN often reach the next stage through an inverter.
set ::asynchronous_ports {pcs_rate16 rst_lnk_n rst_emu_n rst_cfg_n}

proc is_first_stage { inst tree tree_of } {
  set net [[$inst findITerm D] getNet]
  for { set hop 0 } { $hop < 8 } { incr hop } {
    if { $net eq "NULL" } {
      return 1
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] in $::asynchronous_ports } {
        return 1
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source [$iterm getInst]
      }
    }
    if { $source eq "" } {
      return 0
    }
    set source_clock [$source findITerm CLK]
    if { $source_clock ne "NULL" && [$source_clock getNet] ne "NULL" } {
      set clock_net [$source_clock getNet]
      if { [dict exists $tree_of $clock_net] } {
        set source_tree [dict get $tree_of $clock_net]
      } else {
        set source_tree [clock_root $clock_net]
      }
      return [expr { $source_tree ne $tree }]
    }
    if { ![regexp {^(INV|BUF|HB)} [[$source getMaster] getName]] } {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# ------------------------------------------------------------------------------
# Chains per tree
# ------------------------------------------------------------------------------
# Chains are shared out by flop count, at least one per tree, so that their
# lengths come out near equal.
set total [llength $flops]
set shares {}
set assigned 0
foreach tree [dict keys $by_tree] {
  set exact [expr { double([llength [dict get $by_tree $tree]]) * $chain_count / $total }]
  set count [expr { max(1, int($exact)) }]
  dict set chains_of $tree $count
  lappend shares [list $tree [expr { $exact - int($exact) }]]
  incr assigned $count
}
foreach share [lsort -real -decreasing -index 1 $shares] {
  if { $assigned >= $chain_count } {
    break
  }
  dict incr chains_of [lindex $share 0]
  incr assigned
}
if { $assigned != $chain_count } {
  utl::error FLW 932 "Could not share $chain_count chains over the trees: $chains_of"
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Each tree's flops are cut into vertical slices of equal count, one a chain,
# and each slice is walked in 5 um bands, turning at the end of every band.
proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $inst $x $y]
}

set band [expr { 5 * [$block getDbUnitsPerMicron] }]
set chains {}
dict for {tree members} $by_tree {
  set count [dict get $chains_of $tree]
  set placed [lsort -integer -index 1 [lmap inst $members { location $inst }]]
  set size [expr { int(ceil(double([llength $placed]) / $count)) }]
  for { set slice 0 } { $slice < $count } { incr slice } {
    set part [lrange $placed [expr { $slice * $size }] [expr { ($slice + 1) * $size - 1 }]]
    set order {}
    foreach item $part {
      lassign $item inst x y
      set row [expr { $y / $band }]
      set key [expr { $row % 2 ? -$x : $x }]
      lappend order [list $inst $row $key]
    }
    set order [lsort -integer -index 2 $order]
    set order [lmap item [lsort -integer -index 1 $order] { lindex $item 0 }]

    # Move a closing first stage back into the chain.
    set tail [expr { [llength $order] - 1 }]
    for { set index $tail } { $index >= 0 } { incr index -1 } {
      if { ![is_first_stage [lindex $order $index] $tree $tree_of] } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 933 "Chain of $tree has only synchronizer first stages"
    }
    if { $index != $tail } {
      set last [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $last]]
    }
    lappend chains [list $tree $order]
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# SDFH has only QN, so each flop shifts in the complement of the one before it.
# Each scan output is driven through its own buffer, off the functional net.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  lassign $chain tree order
  set in_port  [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    utl::error FLW 934 "Ports scan_in\[$index\] and scan_out\[$index\] must stand in the netlist"
  }

  set in_net [$in_port getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # The netlist ties unstitched scan outputs low; that driver goes.
  set out_net [$out_port getNet]
  if { $out_net eq "NULL" } {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
      $iterm disconnect
      set in_use 0
      foreach pin [$tie getITerms] {
        if { [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL" } {
          set in_use 1
        }
      }
      if { !$in_use } {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buf_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "Scan chain $index: $tree, [llength $order] flops"
  incr index
}

# ------------------------------------------------------------------------------
# scan_en buffer tree
# ------------------------------------------------------------------------------
# Every SE pin and every earlier load of scan_en is a leaf. Leaves are split in
# halves across the longer side of their box until a group is small enough for
# one buffer, level by level, until the port drives only the top buffers.
proc split_groups { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $span_x >= $span_y ? 1 : 2 }]
  set items [lsort -integer -index $axis $items]
  set half [expr { [llength $items] / 2 }]
  return [concat [split_groups [lrange $items 0 [expr { $half - 1 }]] $limit] \
    [split_groups [lrange $items $half end] $limit]]
}

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}
set leaves {}
foreach iterm [$enable_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend leaves [list $iterm $x $y]
}
foreach inst $flops {
  lassign [$inst getLocation] x y
  lappend leaves [list [$inst findITerm SE] $x $y]
}

set tree_cells {}
set level 0
set levels {{24 BUFx4f_ASAP7_75t_L} {12 BUFx6f_ASAP7_75t_L} {12 BUFx12f_ASAP7_75t_L}}
while { [llength $leaves] > 12 } {
  lassign [lindex $levels [expr { min($level, [llength $levels] - 1) }]] fanout master_name
  set master [$db findMaster $master_name]
  set drivers {}
  set group_index 0
  foreach group [split_groups $leaves $fanout] {
    set name "scan_en_tree_${level}_$group_index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master "${name}_buf"]
    set sum_x 0
    set sum_y 0
    foreach leaf $group {
      lassign $leaf iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net

    # The buffer goes to the leaf nearest the group's centre, which lies in a
    # row, where the centre itself may fall over a macro or the notch.
    set centre_x [expr { $sum_x / [llength $group] }]
    set centre_y [expr { $sum_y / [llength $group] }]
    set nearest [lindex [lsort -integer -index 0 [lmap leaf $group {
      list [expr { abs([lindex $leaf 1] - $centre_x) + abs([lindex $leaf 2] - $centre_y) }] {*}[lrange $leaf 1 2]
    }]] 0]
    lassign $nearest distance x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    lappend tree_cells "${name}_buf" $name
    incr group_index
  }
  puts "scan_en tree level $level: $group_index x $master_name"
  set leaves $drivers
  incr level
}
foreach leaf $leaves {
  [lindex $leaf 0] connect $enable_net
}
global_connect

# scan_en is held by case analysis in every mode, so no repair times these
# nets, and one repair had sized a tree buffer down to HB1xp67 and hung
# other tree buffers on it, 8 ps past the slew limit at sign-off. The tree
# is kept as built.
foreach {cell net} $tree_cells {
  set_dont_touch $cell
  set_dont_touch $net
}

# The new buffers are legalized at once, so that the placed design that CI
# checks holds no overlaps.
detailed_placement
