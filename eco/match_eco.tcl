# ============================================================================
# match_eco.tcl  Matched link root and tree ECO on the routed block
# ============================================================================

# Run inside the flow's settings on a copy of the routed root ECO database.
# The root cells get the masters and places of match_cells.tcl, named tree
# buffers are resized, and hold buffers are added on named data pins. Only
# those cells are legalized, and only the nets on their pins are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_start.odb 5_route.sdc
source $::env(PROJECT_FLOW_DIR)/scripts/route_layers.tcl
if { [info exists ::env(MATCH_CELLS)] } {
  source $::env(MATCH_CELLS)
} else {
  source $::env(PROJECT_ROOT)/eco/match_cells.tcl
}

set block [ord::get_db_block]
set db    [ord::get_db]

proc match_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 971 "No instance $name"
  }
  return $inst
}

proc match_master { name } {
  set master [$::db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 972 "No master $name"
  }
  return $master
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Root masters and places
# ----------------------------------------------------------------------------

# Places are lower left corners in microns, where legalization left them
set dbu [$block getDbUnitsPerMicron]

# A root cell that keeps its master and place keeps its wires too
set changed {}
set held_nets {}
dict for {name master} $root_masters {
  set inst [match_inst u_clk_root/$name]
  set location [$inst getLocation]
  if { [dict exists $root_places $name] } {
    lassign [dict get $root_places $name] x y
    set location [list [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
  }
  if { [[$inst getMaster] getName] eq $master && $location eq [$inst getLocation] } {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
  $inst setPlacementStatus PLACED
  if { [[$inst getMaster] getName] ne $master } {
    $inst swapMaster [match_master $master]
  }
  $inst setLocation {*}$location
  lappend changed $inst
}
set held_nets [lsort -unique $held_nets]

# ----------------------------------------------------------------------------
# Tree buffers
# ----------------------------------------------------------------------------

dict for {name master} $tree_masters {
  set inst [match_inst $name]
  $inst setPlacementStatus PLACED
  $inst swapMaster [match_master $master]
  lappend changed $inst
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Each buffer goes in front of one register data pin, next to it
set hold_index 0
foreach {pin master} $hold_buffers {
  set sta_pin [get_pins -quiet $pin]
  if { [llength $sta_pin] != 1 } {
    utl::error FLW 973 "No single pin $pin"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  set sink  [$iterm getInst]
  set net   [$iterm getNet]
  incr hold_index
  set buffer  [odb::dbInst_create $block [match_master $master] "match_hold_$hold_index"]
  set new_net [odb::dbNet_create $block "match_hold_net_$hold_index"]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[$sink getLocation]
  $buffer setPlacementStatus PLACED
  lappend changed $buffer
  puts "Match ECO: [$buffer getName] $master ahead of $pin"
}
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every other cell is locked, so that only the changed cells move
set statuses [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $changed $inst] < 0 && [$inst isPlaced] } {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $changed {
  $inst setPlacementStatus FIRM
  puts "Match ECO: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net on a changed cell loses its wire, since its pins changed shape or
# place
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Match ECO: net [$net getName] routed again"
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_5_match_eco_drc.rpt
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
  utl::error FLW 975 "Detailed routing of the match ECO left violations, see $drc_report"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach name [dict keys $root_masters] {
  [match_inst u_clk_root/$name] setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

write_db $::env(RESULTS_DIR)/5_route.odb
