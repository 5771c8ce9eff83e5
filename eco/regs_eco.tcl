# ============================================================================
# regs_eco.tcl  Register port reset copies on the routed block
# ============================================================================

# Run inside the flow's settings on a copy of the link ECO's routed database.
# The change is made cell by cell, so that every other cell and wire of the
# block stays as it was.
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
# Netlist change
# ----------------------------------------------------------------------------

source $::env(REGS_CELLS)
set ::regs_escaped 1

global_route -start_incremental
set touched [regs_change]
global_connect

# Nets whose pins changed lose their wires and are routed again, and the old
# first stage's output, which nothing reads now, goes
foreach net [lsort -unique $touched] {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    puts "Register ECO: net [$net getName] removed"
    odb::dbNet_destroy $net
  } elseif { [$net getWire] ne "NULL" } {
    puts "Register ECO: net [$net getName] routed again"
    odb::dbWire_destroy [$net getWire]
  }
}

# Only the new cells are legalized
set statuses [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $::regs_new_cells $inst] < 0 && [$inst isPlaced] } {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $::regs_new_cells {
  puts "Register ECO: [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
}

# Every name of the flat block keeps its slashes escaped
foreach inst [$block getInsts] {
  if { [regexp {(^|[^\\])/} [$inst getName]] } {
    utl::error FLW 1045 "Instance [$inst getName] has an unescaped hierarchy separator"
  }
}

global_route -end_incremental
estimate_parasitics -global_routing
report_modes "after the register change"

# ----------------------------------------------------------------------------
# Routing and repair
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/5_regs_drc.rpt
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

# No wire may reach past the notch's edges
set die     [$block getDieArea]
set notch_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set notch_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set shape   [odb::dbShape]
set walk    [odb::dbWireShapeItr]
set intruders 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  $walk begin $wire
  while { [$walk next $shape] } {
    if { [$shape xMax] > $notch_x && [$shape yMax] > $notch_y } {
      puts "Register ECO: net [$net getName] reaches into the notch"
      incr intruders
      break
    }
  }
}
if { $intruders > 0 } {
  utl::error FLW 1046 "$intruders nets reach into the notch"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_modes "after the register ECO"
write_db $::env(RESULTS_DIR)/5_route.odb
