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
set db    [ord::get_db]
remove_fillers

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1041 "No instance $name"
  }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 1042 "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc new_cell { master name location } {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Each domain's two-flop copy of its reset is rebuilt as rst_sync: flops
# cleared by the domain's reset, released through rclk, with the scan bypass.
# The second flop of the old chain stays as the copy's sample, and each
# request flop takes the copy, so that a reset clears the request at once.
# The bypass takes test_mode from its port net, which reaches no clock root
# cell, so that the root's wires stay as they are.
set ::new_cells {}
set touched   {}
set test_mode [[$block findBTerm test_mode] getNet]
lappend touched $test_mode
global_route -start_incremental

foreach domain {lnk emu} {
  set first  [find_inst "u_cfg_regs\\/u_${domain}_rst_sync\\/stage\\\[0\\\]\$_DFF_P_"]
  set second [find_inst "u_cfg_regs\\/u_${domain}_rst_sync\\/stage\\\[1\\\]\$_DFF_P_"]
  set request [find_inst "u_cfg_regs\\/${domain}_xreq\$_DFFE_PP_"]
  set copy   "u_cfg_regs\\/u_${domain}_rst_copy\\/"
  set place  [$first getLocation]

  # The old first stage drives only the inverter into the second
  set reset  [pin_net $first D]
  set staged [pin_net $first QN]
  set clock  [pin_net $first CLK]
  set loads  [$staged getITerms]
  if { [llength $loads] != 2 } {
    utl::error FLW 1043 "[$staged getName] has [expr { [llength $loads] - 1 }] loads"
  }
  foreach iterm $loads {
    if { [$iterm getInst] ne $first } {
      set turn [$iterm getInst]
    }
  }
  if { ![string match INV* [[$turn getMaster] getName]] || [pin_net $turn Y] ne [pin_net $second D] } {
    utl::error FLW 1044 "[$turn getName] is not the inverter between the stages"
  }
  odb::dbInst_destroy $first
  lappend touched $reset $staged $clock

  # Active-low clear from the domain's local reset
  set clear [new_net "regs_eco_${domain}_rst_n"]
  set cell  [new_cell INVx1_ASAP7_75t_R "regs_eco_${domain}_rst_inv" $place]
  [$cell findITerm A] connect $reset
  [$cell findITerm Y] connect $clear

  set high [new_net "regs_eco_${domain}_high"]
  set cell [new_cell TIEHIx1_ASAP7_75t_L "regs_eco_${domain}_tie" $place]
  [$cell findITerm H] connect $high

  # meta and sync, each read through an inverter from its QN
  set meta_n [new_net "regs_eco_${domain}_meta_n"]
  set meta   [new_net "regs_eco_${domain}_meta"]
  set cell   [new_cell DFFASRHQNx1_ASAP7_75t_R "${copy}meta\$_DFF_PN0_" $place]
  [$cell findITerm CLK] connect $clock
  [$cell findITerm D] connect $high
  [$cell findITerm SETN] connect $high
  [$cell findITerm RESETN] connect $clear
  [$cell findITerm QN] connect $meta_n
  set cell [new_cell INVx1_ASAP7_75t_R "regs_eco_${domain}_meta_inv" $place]
  [$cell findITerm A] connect $meta_n
  [$cell findITerm Y] connect $meta

  set sync_n [new_net "regs_eco_${domain}_sync_n"]
  set sync   [new_net "regs_eco_${domain}_sync"]
  set cell   [new_cell DFFASRHQNx1_ASAP7_75t_R "${copy}sync\$_DFF_PN0_" $place]
  [$cell findITerm CLK] connect $clock
  [$cell findITerm D] connect $meta
  [$cell findITerm SETN] connect $high
  [$cell findITerm RESETN] connect $clear
  [$cell findITerm QN] connect $sync_n
  set cell [new_cell INVx1_ASAP7_75t_R "regs_eco_${domain}_sync_inv" $place]
  [$cell findITerm A] connect $sync_n
  [$cell findITerm Y] connect $sync

  # Scan bypass, as in rst_sync
  set func [new_net "regs_eco_${domain}_func_mode"]
  set run  [new_net "regs_eco_${domain}_run"]
  set cell [new_cell INVx1_ASAP7_75t_L "${copy}u_test_inv" $place]
  [$cell findITerm A] connect $test_mode
  [$cell findITerm Y] connect $func
  set cell [new_cell AO22x2_ASAP7_75t_L "${copy}u_test_mux" $place]
  [$cell findITerm A1] connect $sync
  [$cell findITerm A2] connect $func
  [$cell findITerm B1] connect $clear
  [$cell findITerm B2] connect $test_mode
  [$cell findITerm Y] connect $run

  # The inverter into the old second stage now takes the copy, and that
  # stage becomes the copy's sample
  set iterm [$turn findITerm A]
  $iterm disconnect
  $iterm connect $run
  $second rename "u_cfg_regs\\/${domain}_rst_seen\$_DFF_P_"

  # Request flop: its next value is held low while the copy is high
  set next  [pin_net $request D]
  set gated [new_net "regs_eco_${domain}_xreq_next"]
  set cell  [new_cell AND2x2_ASAP7_75t_R "regs_eco_${domain}_xreq_and" [$request getLocation]]
  [$cell findITerm A] connect $next
  [$cell findITerm B] connect $run
  [$cell findITerm Y] connect $gated
  set iterm [$request findITerm D]
  $iterm disconnect
  $iterm connect $gated
  lappend touched $next
  puts "Register ECO: $domain reset copy built at $place, [$request getName] gated"
}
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
  if { [lsearch -exact $::new_cells $inst] < 0 && [$inst isPlaced] } {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $::new_cells {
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
