# ============================================================================
# link_eco.tcl  Link-layer logic change on the routed block
# ============================================================================

# Run inside the flow's settings on a copy of the notch ECO's routed
# database. The block takes on the scan-stitched netlist of the patched RTL:
# cells and wires that still serve stay, the new logic is placed beside its
# neighbours and routed, and the routed block is repaired in every mode.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_start.odb 5_route.sdc
source $::env(PROJECT_FLOW_DIR)/scripts/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_FLOW_DIR)/scripts/modes.tcl
load_modes
source $::env(LINK_UPDATE)

set block [ord::get_db_block]
remove_fillers

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# A register whose reset or enable changed gets another cell suffix from
# synthesis. It keeps its cell, place and clock under the new name.
set stream [open $::env(LINK_RENAMES) r]
while { [gets $stream line] >= 0 } {
  lassign [split $line " "] old new
  set inst [$block findInst $old]
  if { $inst eq "NULL" } {
    utl::error FLW 1021 "No register $old"
  }
  $inst rename $new
}
close $stream

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# The scan enable tree is held against repair. New scan flops must join it,
# so it is freed for the change and held again afterwards. Every other held
# cell and net, the clock root among them, stays held.
set held_nets  {}
set held_insts {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] && [string match scan_en_tree* [$net getName]] } {
    $net setDoNotTouch 0
    lappend held_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [string match scan_en_tree* [$inst getName]] } {
    $inst setDoNotTouch 0
    lappend held_insts [$inst getName]
  }
}

# Pin buffer and loads of each input port before the change
proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set port_loads   [dict create]
set port_buffers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" } {
    continue
  }
  dict set port_loads [$bterm getName] [lmap iterm [$net getITerms] { pin_name $iterm }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(input[0-9]+|pin_buffer_[0-9]+)$} [$inst getName]] } {
      dict set port_buffers [$bterm getName] [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
}

link_netlist_update $::env(LINK_NETLIST)

# Every name of the flat block keeps its slashes escaped. An unescaped one
# reads as hierarchy in the DEF and SPEF, and the instance's nets then lose
# their parasitics in another timer.
foreach inst [$block getInsts] {
  if { [regexp {(^|[^\\])/} [$inst getName]] } {
    utl::error FLW 1022 "Instance [$inst getName] has an unescaped hierarchy separator"
  }
}

# An input port with a pin buffer drives only that buffer. The change may
# hang new loads on the port net, as it carries the same signal, or drop the
# buffer when all its loads are new. New loads move behind the buffer, and a
# dropped buffer comes back under its name and master, legalized from its
# old place.
global_route -start_incremental
set restored {}
dict for {port entry} $port_buffers {
  lassign $entry name master_name location
  set net    [[$block findBTerm $port] getNet]
  set buffer [$block findInst $name]
  if { $buffer eq "NULL" } {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [odb::dbNet_create $block "${name}_net"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend restored $buffer
    puts "Link ECO: $name ($master_name) restored at $port"
  }
  set buffered [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $buffer } {
      continue
    }
    if { [lsearch -exact $restored $buffer] >= 0 || [pin_name $iterm] ni [dict get $port_loads $port] } {
      set pin [pin_name $iterm]
      $iterm disconnect
      $iterm connect $buffered
      puts "Link ECO: $pin moves from $port behind $name"
    }
  }
}

# Only the restored buffers are legalized
if { [llength $restored] > 0 } {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $restored $inst] < 0 && [$inst isPlaced] } {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}
global_route -end_incremental

foreach name $held_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    $net setDoNotTouch 1
  }
}
foreach name $held_insts {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setDoNotTouch 1
  }
}
report_modes "after the netlist change"

# ----------------------------------------------------------------------------
# Routing and repair
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/5_link_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

link_routed_repair

# ----------------------------------------------------------------------------
# Notch clearance
# ----------------------------------------------------------------------------

# The floorplan's routing keep-out starts inside the notch, so the router may
# lay new wires just past its edges. Such nets lose their wires and are
# routed again while obstructions on the signal layers cover the notch from
# its edges, and the obstructions go again before the database is written.
set die     [$block getDieArea]
set notch_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set notch_y [expr { ([$die yMin] + [$die yMax]) / 2 }]

proc notch_nets { } {
  set nets  {}
  set shape [odb::dbShape]
  set walk  [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    set box [$wire getBBox]
    if { [$box xMax] <= $::notch_x || [$box yMax] <= $::notch_y } {
      continue
    }
    $walk begin $wire
    while { [$walk next $shape] } {
      if { [$shape xMax] > $::notch_x && [$shape yMax] > $::notch_y } {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

set intruders [notch_nets]
if { [llength $intruders] > 0 } {
  set obstructions {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7 } {
      lappend obstructions [odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]]
    }
  }
  global_route -start_incremental
  foreach net $intruders {
    if { [$net isDoNotTouch] } {
      utl::error FLW 1031 "Held net [$net getName] reaches into the notch"
    }
    puts "Link ECO: net [$net getName] reaches into the notch and is routed again"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set left [notch_nets]
  if { [llength $left] > 0 } {
    utl::error FLW 1032 "[llength $left] nets still reach into the notch"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_modes "after the link ECO"
write_db $::env(RESULTS_DIR)/5_route.odb
