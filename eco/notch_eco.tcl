# ============================================================================
# notch_eco.tcl  Notch clearance and scan pin buffers on the routed block
# ============================================================================

# Run inside the flow's settings on a copy of the matched ECO's routed
# database. Supply shapes that reach into the notch are cut back or removed,
# the scan inputs get a buffer at the pin, and the clock cells named in
# notch_cells.tcl move to restore the link clock root's edge match. Only the
# new buffers and the moved cells are legalized, and only the nets on their
# pins are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_start.odb 5_route.sdc
source $::env(PROJECT_FLOW_DIR)/scripts/route_layers.tcl
if { [info exists ::env(NOTCH_CELLS)] } {
  source $::env(NOTCH_CELLS)
} else {
  source $::env(PROJECT_ROOT)/eco/notch_cells.tcl
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Supply shapes at the notch
# ----------------------------------------------------------------------------

# The notch is the top right quarter of the die. Supply shapes may not come
# nearer to its lower and left edges than the clearance.
set die       [$block getDieArea]
set notch_x   [expr { ([$die xMin] + [$die xMax]) / 2 }]
set notch_y   [expr { ([$die yMin] + [$die yMax]) / 2 }]
set clearance [expr { round($notch_clearance * $dbu) }]
set limit_x   [expr { $notch_x - $clearance }]
set limit_y   [expr { $notch_y - $clearance }]

proc in_keepout { box } {
  return [expr { [$box xMax] > $::limit_x && [$box yMax] > $::limit_y }]
}

# A rectangle that reaches past the limit in one direction only keeps the
# part short of it, at its own width. An L would be left by a shape that
# passes the notch corner, and none is expected.
set cut_wires  0
set cut_vias   0
set kept_boxes {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![in_keepout $box] } {
        continue
      }
      if { [$box isVia] } {
        odb::dbSBox_destroy $box
        incr cut_vias
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if { $x1 >= $limit_x && $y1 < $limit_y } {
        set y2 $limit_y
      } elseif { $y1 >= $limit_y && $x1 < $limit_x } {
        set x2 $limit_x
      } elseif { $x1 >= $limit_x && $y1 >= $limit_y } {
        set x2 $x1
      } else {
        utl::error FLW 981 "[$net getName] shape $x1 $y1 [$box xMax] [$box yMax] passes the notch corner"
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      set width [expr { min([$box getDX], [$box getDY]) }]
      odb::dbSBox_destroy $box
      incr cut_wires
      if { $x2 <= $x1 || $y2 <= $y1 } {
        continue
      }
      if { min($x2 - $x1, $y2 - $y1) != $width } {
        utl::error FLW 982 "[$net getName] [$layer getName] shape at $x1 $y1 would lose its width"
      }
      set kept [odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape $direction]
      lappend kept_boxes [list $net $kept]
    }
  }
}

# Every cut strap must still land on a via of its own net
foreach entry $kept_boxes {
  lassign $entry net kept
  set layer  [$kept getTechLayer]
  set landed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      if { [$box xMin] < [$kept xMax] && [$box xMax] > [$kept xMin] &&
           [$box yMin] < [$kept yMax] && [$box yMax] > [$kept yMin] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        foreach via_box [$via getBoxes] {
          if { [$via_box getTechLayer] == $layer } {
            set landed 1
          }
        }
      }
    }
  }
  if { !$landed } {
    utl::error FLW 983 "[$net getName] [$layer getName] shape at [$kept xMin] [$kept yMin] is left without a via"
  }
  puts "Notch ECO: [$net getName] [$layer getName] now [$kept xMin] [$kept yMin] [$kept xMax] [$kept yMax]"
}
puts "Notch ECO: $cut_wires supply shapes cut back, $cut_vias vias removed"

set left 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [in_keepout $box] } {
        incr left
      }
    }
  }
}
if { $left > 0 } {
  utl::error FLW 984 "$left supply shapes still reach the notch"
}

# ----------------------------------------------------------------------------
# Scan pin buffers
# ----------------------------------------------------------------------------

set master [$db findMaster $pin_buffer_master]
if { $master == "NULL" } {
  utl::error FLW 985 "No master $pin_buffer_master"
}
set core [$block getCoreArea]

set buffers {}
set port_nets {}
set held_loads {}
set index 0
foreach port $pin_buffer_ports {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getIoType] ne "INPUT" } {
    utl::error FLW 986 "No input port $port"
  }
  set net [$bterm getNet]
  if { [$net isDoNotTouch] } {
    utl::error FLW 987 "Port net [$net getName] is held"
  }
  incr index
  set buffer  [odb::dbInst_create $block $master "pin_buffer_$index"]
  set new_net [odb::dbNet_create $block "pin_buffer_net_$index"]
  # The scan_en tree's buffers are held, so they are freed for the move of
  # their input pin and held again at the end
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [$load isDoNotTouch] } {
      $load setDoNotTouch 0
      lappend held_loads $load
    }
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net

  # Start at the pin, inside the core, and let legalization find the site
  set pin [$bterm getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2)) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer $bterm]
  lappend port_nets $net
}
global_connect

# ----------------------------------------------------------------------------
# Link clock edge match
# ----------------------------------------------------------------------------

# The cells of notch_cells.tcl's clock_places move to their given places
# (lower left corners in microns), with their masters, so that the rounded
# rise and fall delays of the link clock root agree again. Their nets lose
# their wires and are routed again; held cells and nets are freed for that
# and held again at the end.
set moved_insts {}
set moved_nets  {}
set held_insts  {}
set held_nets   {}
if { ![info exists clock_places] } {
  set clock_places [dict create]
}
dict for {name place} $clock_places {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 990 "No instance $name"
  }
  lassign $place x y
  set location [list [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
  if { $location eq [$inst getLocation] } {
    utl::error FLW 991 "$name stands at $place already"
  }
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held_insts $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
    lappend moved_nets $net
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$location
  lappend moved_insts [list $inst $location $status]
}
set held_nets  [lsort -unique $held_nets]
set moved_nets [lsort -unique $moved_nets]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every other cell is locked, so that only the new buffers and the moved
# clock cells move
set new_insts {}
foreach entry $buffers {
  lappend new_insts [lindex $entry 0]
}
foreach entry $moved_insts {
  lappend new_insts [lindex $entry 0]
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] < 0 && [$inst isPlaced] } {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}

foreach entry $buffers {
  lassign $entry buffer bterm
  $buffer setPlacementStatus FIRM
  set box [$buffer getBBox]
  set pin [$bterm getBBox]
  set dx [expr { max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])) }]
  set dy [expr { max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax])) }]
  set distance [expr { hypot($dx, $dy) / $dbu }]
  puts [format "Notch ECO: %s %s at %s for %s, %.2f um from the pin" [$buffer getName] \
    $pin_buffer_master [$buffer getLocation] [$bterm getName] $distance]
  if { $distance > $pin_buffer_reach } {
    utl::error FLW 988 "[$buffer getName] stands $distance um from [$bterm getName]"
  }
}

# A moved clock cell must stand exactly where it was sent, and keeps its
# placement status
foreach entry $moved_insts {
  lassign $entry inst location status
  $inst setPlacementStatus $status
  if { [$inst getLocation] ne $location } {
    utl::error FLW 992 "[$inst getName] was legalized to [$inst getLocation], not $location"
  }
  puts "Notch ECO: [$inst getName] [[$inst getMaster] getName] moved to $location"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The port nets lose their wires; the buffer outputs have none yet
foreach net $port_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Notch ECO: net [$net getName] routed again"
}
foreach net $moved_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Notch ECO: net [$net getName] of a moved clock cell routed again"
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_5_notch_eco_drc.rpt
set route_args  [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if { [file size $drc_report] > 0 } {
  utl::error FLW 989 "Detailed routing of the notch ECO left violations, see $drc_report"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach load [concat $held_loads $held_insts] {
  $load setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

write_db $::env(RESULTS_DIR)/5_route.odb
