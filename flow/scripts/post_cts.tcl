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
# Each pin held off before the tree is clocked near the registers that drive
# the macro's inputs on that clock, found back through inverters and
# buffers, so that launch and capture stay close and the 50 ps hold of the
# macro views is met with little padding. The macro clocks are never gated:
# where those registers sit behind a clock gate (the staging registers of
# the retry, write data and response macros), the net at the gate's clock
# input is taken, else the net one level above the registers' leaf. Where
# no register is found, the leaf of the registers that shared the macro's
# net nearest the pin is taken. Each pin then gets a buffer of its own
# beside it, which keeps its 25 fF off the long wire from the tree.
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

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated_source { leaf } {
  set net $leaf
  for { set hop 0 } { $hop < 16 } { incr hop } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [[$driver findITerm CLK] getNet]
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set driver [net_driver $leaf]
  if { $driver ne "" && [string match BUF* [[$driver getMaster] getName]] } {
    return [[$driver findITerm A] getNet]
  }
  return $leaf
}

set ::sram_buffers {}
set input_pins(clk)  {*}
set input_pins(wclk) {w*}
set input_pins(rclk) {r*}
foreach entry $::sram_clock_pins {
  lassign $entry iterm siblings
  set inst [$iterm getInst]
  set pattern $input_pins([[$iterm getMTerm] getName])
  set votes [dict create]
  set launch [dict create]
  foreach input [$inst getITerms] {
    set name [[$input getMTerm] getName]
    if { ![$input isInputSignal] || $input eq $iterm || ![string match $pattern $name]
         || [$input getNet] eq "NULL" } {
      continue
    }
    set leaf [register_behind [$input getNet]]
    if { $leaf ne "" } {
      dict incr votes [ungated_source $leaf]
      dict set launch $leaf 1
    }
  }

  set best ""
  set best_count 0
  dict for {net count} $votes {
    if { $count > $best_count } {
      set best $net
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

  set pin_box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }] \
    [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]]
  set macro_pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set buffer [insert_buffer -load_pins [list $macro_pin] -buffer_cell BUFx12f_ASAP7_75t_SL \
    -location $location -buffer_name sram_clock -net_name sram_clock]

  # Clock pins of a few launching registers, for the balance after the modes
  set registers {}
  set leaves [dict keys $launch]
  if { [llength $leaves] == 0 } {
    set leaves [list $best]
  }
  foreach leaf [lrange $leaves 0 3] {
    foreach sink [$leaf getITerms] {
      if { [$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK" } {
        lappend registers "[[$sink getInst] getName]/CLK"
        break
      }
    }
  }
  lappend ::sram_buffers [list $macro_pin [get_full_name $buffer] $registers]
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins buffered from the register trees"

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
# Modes
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now, so
# every mode's SDC is read again before repair.
source $::env(PROJECT_FLOW_DIR)/scripts/modes.tcl
load_modes
estimate_parasitics -placement
report_modes "after tree"

# ------------------------------------------------------------------------------
# SRAM clock balance
# ------------------------------------------------------------------------------
# Each SRAM clock pin is brought ahead of the mean arrival of the registers
# that launch into it, at the slow corner. The macro views ask 50 ps of hold
# (55 ps derated) at every input, which a clock level with the launching
# registers meets only with a delay cell on each of some 1,900 pins. The
# advance is the worst setup slack into the macro's inputs on that clock,
# less 60 ps for routing and repair, and at most 35 ps. The pin also aims no
# more than 65 ps ahead of the latest clock pin of its tree (a sample of
# them), and never more than 70 ps, so that the tree keeps within its 80 ps
# skew with the macros counted. The placement estimate spreads the tree about
# 10 ps wider than the routed block. A pin more than 10 ps late moves one level up
# the tree, or loses a delay cell, and one more than 35 ps early, or ahead of
# that floor, gets a delay cell before its buffer. A move that would take back
# the one before it ends the search, unless the pin is ahead of the floor.
source $::env(PROJECT_FLOW_DIR)/scripts/port_clocks.tcl

proc setup_slack_into { macro_pin } {
  set inst [get_cells -of_objects [get_pins $macro_pin]]
  set clock_name [get_property [get_pins $macro_pin] lib_pin_name]
  set pattern [dict get {clk * wclk w* rclk r*} $clock_name]
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if { $name eq $clock_name || ![string match $pattern $name] } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < 1e6 && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# Latest arrival over a sample of each tree's clock pins, at the slow corner
source $::env(PROJECT_FLOW_DIR)/scripts/scan_clock.tcl
set tree_roots [dict create]
set tree_latest [dict create]
foreach root [[ord::get_db_block] getInsts] {
  if { ![regexp {u_(clk_root|eclk_mux|rclk_mux)(\\?/|_)u_test_mux$} [$root getName] -> group] } {
    continue
  }
  set tree [dict get {clk_root link eclk_mux eclk rclk_mux rclk} $group]
  dict set tree_roots [$root getName] $tree
  set sinks [tree_sinks $root]
  set latest 0.0
  set step [expr { max(1, [llength $sinks] / 400) }]
  for { set index 0 } { $index < [llength $sinks] } { incr index $step } {
    set late [clock_arrival [lindex $sinks $index] slow]
    if { $late ne "" && $late > $latest } {
      set latest $late
    }
  }
  dict set tree_latest $tree $latest
}

# Tree of a clock pin, found back through its buffers and gates
proc tree_of { iterm roots } {
  set net [$iterm getNet]
  for { set hop 0 } { $hop < 64 && $net ne "NULL" } { incr hop } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    if { [dict exists $roots [$driver getName]] } {
      return [dict get $roots [$driver getName]]
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      set input [$driver findITerm CLK]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set block [ord::get_db_block]
foreach entry $::sram_buffers {
  lassign $entry macro_pin buffer registers
  set slack [setup_slack_into $macro_pin]
  set advance [expr { $slack eq "" ? 0.0 : min(35.0, max(0.0, $slack - 60.0)) }]
  set tree [tree_of [[$block findInst $buffer] findITerm A] $tree_roots]
  set floor [expr { $tree eq "" ? 0.0 : [dict get $tree_latest $tree] - 70.0 }]
  set times {}
  foreach register $registers {
    set late [clock_arrival $register slow]
    if { $late ne "" } {
      lappend times $late
    }
  }
  if { [llength $times] == 0 } {
    continue
  }
  set target [expr { max([tcl::mathop::+ {*}$times] / [llength $times] - $advance, $floor + 5.0) }]
  set buffer_inst [$block findInst $buffer]
  set moves {}
  for { set round 0 } { $round < 8 } { incr round } {
    set late [clock_arrival $macro_pin slow]
    if { $late eq "" } {
      break
    }
    set input [$buffer_inst findITerm A]
    set driver [net_driver [$input getNet]]
    if { $late > $target + 10.0 && [lindex $moves end] ne "delay" } {
      if { $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
        break
      }
      set parent [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $parent
      if { [string match sram_clock_delay* [$driver getName]] } {
        set loose [[$driver findITerm Y] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $loose
        lappend moves undelay
      } else {
        lappend moves up
      }
    } elseif { ($late < $target - 35.0 && [lindex $moves end] ne "undelay") || $late < $floor } {
      lassign [$buffer_inst getLocation] x y
      insert_buffer -load_pins [list "$buffer/A"] -buffer_cell BUFx2_ASAP7_75t_SL \
        -location [list [expr { double($x) / [$block getDbUnitsPerMicron] }] \
                        [expr { double($y) / [$block getDbUnitsPerMicron] }]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
      lappend moves delay
    } else {
      break
    }
    estimate_parasitics -placement
  }
  puts [format "SRAM clock: %s at %.1f ps against %.1f ps (floor %.1f), %.0f ps ahead on %s ps of setup slack (%s)" \
    $macro_pin [clock_arrival $macro_pin slow] $target $floor $advance \
    [expr { $slack eq "" ? "no" : [format %.0f $slack] }] [expr { [llength $moves] ? [join $moves ,] : "as hung" }]]
}

# ------------------------------------------------------------------------------
# Port register balance
# ------------------------------------------------------------------------------
balance_port_registers placement "after tree"

# ------------------------------------------------------------------------------
# Scan clock feed
# ------------------------------------------------------------------------------
# sclk enters on the left edge and the link root stands at the notch corner,
# some 200 um away. Placement buffers that wire as data, which left the link
# tree about 300 ps behind the eclk and rclk trees in shift, so that every
# path between the trees missed hold there. The feed is built again: a buffer
# at the port, a chain of strong buffers to the link root, and delay cells at
# the scan clock input of the eclk and rclk roots until their trees meet the
# link tree. Only test_mode selects these inputs. The delay cells are trimmed
# again on global routes.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_port [$block findBTerm sclk]
set port_net  [$scan_port getNet]

set old_cells {}
set old_nets  {}
set loads     {}
set front [list $port_net]
while { [llength $front] > 0 } {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      lappend old_cells $inst
      lappend old_nets $output
      lappend front $output
    } else {
      lappend loads $iterm
    }
  }
}
# The root muxes are dont_touch from the tree step on, which would refuse
# these edits, so that is lifted here and set again at the end.
foreach iterm $loads {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

set load_pins [dict create link {} eclk {} rclk {}]
set roots [dict create]
foreach iterm $loads {
  set inst [$iterm getInst]
  if { ![regexp {u_(clk_root|eclk_mux|rclk_mux)(\\?/|_)u_test_mux$} [$inst getName] -> group] } {
    utl::error FLW 961 "sclk reaches [$inst getName], which is no test mux of a clock root"
  }
  set tree [dict get {clk_root link eclk_mux eclk rclk_mux rclk} $group]
  $iterm connect $port_net
  dict lappend load_pins $tree "[$inst getName]/[[$iterm getMTerm] getName]"
  dict lappend roots $tree $inst
}
puts "Scan clock feed: [llength $old_cells] placement buffers removed"

proc centre { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Port buffer
lassign [centre [$scan_port getBBox]] port_x port_y
set feed_cells [list [insert_buffer -net [$port_net getName] -buffer_cell BUFx12f_ASAP7_75t_SL \
  -location [list [expr { $port_x + 2.0 }] $port_y] -buffer_name sclk_port -net_name sclk_port]]

# Chain to the link root, up the left side and then along the notch line,
# laid from the root back toward the port
lassign [centre [[lindex [dict get $roots link] 0] getBBox]] root_x root_y
set feed_x [expr { $port_x + 4.0 }]
set vertical   [expr { abs($root_y - $port_y) }]
set horizontal [expr { $root_x - $feed_x }]
set pins [dict get $load_pins link]
for { set along 2.0 } { $along < $vertical + $horizontal - 20.0 } { set along [expr { $along + 40.0 }] } {
  if { $along < $horizontal } {
    set location [list [expr { $root_x - $along }] $root_y]
  } else {
    set location [list $feed_x [expr { $root_y - ($along - $horizontal) * ($root_y > $port_y ? 1 : -1) }]]
  }
  set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_SL -location $location \
    -buffer_name sclk_link -net_name sclk_link]
  lappend feed_cells $buffer
  set pins [list "[get_full_name $buffer]/A"]
}

foreach buffer $feed_cells {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
}
set_dont_touch [get_nets -of_objects [get_ports sclk]]
foreach iterm $loads {
  [$iterm getInst] setDoNotTouch 1
}

source $::env(PROJECT_FLOW_DIR)/scripts/scan_clock.tcl
estimate_parasitics -placement
balance_scan_trees placement "after tree"

# The modes are read again, so that the port budgets hang on the register
# nearest the mean arrival after the moves above
load_modes
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
# Hold waits for global routes. Repaired here on placement estimates, it left
# many endpoints 20 to 40 ps over the margin once routed, and still needed as
# many cells again after global routing.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_modes "after repair"
