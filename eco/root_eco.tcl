# ============================================================================
# root_eco.tcl  Link clock root ECO on the routed block
# ============================================================================

# Run inside the flow's settings on a copy of the routed release database.
# Only the root cells change, only the new ones are legalized, and only the
# nets on their pins are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_start.odb 5_route.sdc
source $::env(PROJECT_FLOW_DIR)/scripts/route_layers.tcl
source $::env(PROJECT_ROOT)/eco/root_cells.tcl

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# New root
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/eco/root_edit.tcl
global_connect

# The new cells start at their offsets from the old output stage, in sites
# and rows, and are legalized from there while every other cell is locked
set site_width [[[lindex [$root_block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$root_block getRows] 0] getSite] getHeight]
lassign $mux_origin origin_x origin_y
foreach inst $root_new {
  set name [string map [list $root_prefix ""] [$inst getName]]
  if { [dict exists $root_offsets $name] } {
    lassign [dict get $root_offsets $name] sites rows
    $inst setLocation [expr { $origin_x + $sites * $site_width }] [expr { $origin_y + $rows * $row_height }]
  }
}
set root_statuses [dict create]
foreach inst [$root_block getInsts] {
  if { [lsearch -exact $root_new $inst] < 0 && [$inst isPlaced] } {
    dict set root_statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $root_statuses {
  $inst setPlacementStatus $status
}
foreach inst $root_new {
  $inst setPlacementStatus FIRM
  puts "Root ECO: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net on a root pin loses its wire, since the pins changed shape or place
set root_nets {}
foreach name {u_gate32 u_gate16 u_merge u_func_gate u_scan_gate u_test_mux} {
  foreach iterm [[root_inst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      lappend root_nets $net
    }
  }
}
set root_nets [lsort -unique $root_nets]
foreach net $root_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Root ECO: net [$net getName] routed again"
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_5_root_eco_drc.rpt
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
  utl::error FLW 965 "Detailed routing of the root ECO left violations, see $drc_report"
}

# ----------------------------------------------------------------------------
# Fill and hold
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach name {u_gate32 u_gate16 u_merge u_func_gate u_scan_gate u_test_mux} {
  [root_inst $name] setDoNotTouch 1
}
foreach net $root_held_nets {
  $net setDoNotTouch 1
}

write_db $::env(RESULTS_DIR)/5_route.odb
