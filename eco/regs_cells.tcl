# ============================================================================
# regs_cells.tcl  Cell edits of the register reset copies
# ============================================================================

# The register ECO's edits, made on the routed block and on the netlist that
# sign-off's equivalence check reads. A routed block keeps the slashes and
# brackets of flat names escaped, and a netlist just read does not, so the
# caller sets ::regs_escaped.

proc regs_name { name } {
  if { $::regs_escaped } {
    return [regsub -all {([/\[\]])} $name {\\\1}]
  }
  return $name
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [regs_name $name]]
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

# A new cell starts on its neighbour's place, for legalization to move
proc new_cell { master name neighbour } {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [regs_name $name]]
  if { [$neighbour isPlaced] } {
    $cell setLocation {*}[$neighbour getLocation]
    $cell setPlacementStatus PLACED
  }
  lappend ::regs_new_cells $cell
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
# cell, so that the root's wires stay as they are. Returns the nets whose
# pins changed.
proc regs_change { } {
  set ::regs_new_cells {}
  set test_mode [[[ord::get_db_block] findBTerm test_mode] getNet]
  set touched   [list $test_mode]

  foreach domain {lnk emu} {
    set first   [find_inst "u_cfg_regs/u_${domain}_rst_sync/stage\[0\]\$_DFF_P_"]
    set second  [find_inst "u_cfg_regs/u_${domain}_rst_sync/stage\[1\]\$_DFF_P_"]
    set request [find_inst "u_cfg_regs/${domain}_xreq\$_DFFE_PP_"]
    set copy    "u_cfg_regs/u_${domain}_rst_copy/"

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
    set place [$first getLocation]
    lappend touched $reset $staged $clock

    # Active-low clear from the domain's local reset
    set clear [new_net "regs_eco_${domain}_rst_n"]
    set cell  [new_cell INVx1_ASAP7_75t_R "regs_eco_${domain}_rst_inv" $first]
    [$cell findITerm A] connect $reset
    [$cell findITerm Y] connect $clear

    set high [new_net "regs_eco_${domain}_high"]
    set cell [new_cell TIEHIx1_ASAP7_75t_L "regs_eco_${domain}_tie" $first]
    [$cell findITerm H] connect $high

    # meta and sync, each read through an inverter from its QN
    set meta_n [new_net "regs_eco_${domain}_meta_n"]
    set meta   [new_net "regs_eco_${domain}_meta"]
    set cell   [new_cell DFFASRHQNx1_ASAP7_75t_R "${copy}meta\$_DFF_PN0_" $first]
    [$cell findITerm CLK] connect $clock
    [$cell findITerm D] connect $high
    [$cell findITerm SETN] connect $high
    [$cell findITerm RESETN] connect $clear
    [$cell findITerm QN] connect $meta_n
    set cell [new_cell INVx1_ASAP7_75t_R "regs_eco_${domain}_meta_inv" $first]
    [$cell findITerm A] connect $meta_n
    [$cell findITerm Y] connect $meta

    set sync_n [new_net "regs_eco_${domain}_sync_n"]
    set sync   [new_net "regs_eco_${domain}_sync"]
    set cell   [new_cell DFFASRHQNx1_ASAP7_75t_R "${copy}sync\$_DFF_PN0_" $first]
    [$cell findITerm CLK] connect $clock
    [$cell findITerm D] connect $meta
    [$cell findITerm SETN] connect $high
    [$cell findITerm RESETN] connect $clear
    [$cell findITerm QN] connect $sync_n
    set cell [new_cell INVx1_ASAP7_75t_R "regs_eco_${domain}_sync_inv" $first]
    [$cell findITerm A] connect $sync_n
    [$cell findITerm Y] connect $sync

    # Scan bypass, as in rst_sync
    set func [new_net "regs_eco_${domain}_func_mode"]
    set run  [new_net "regs_eco_${domain}_run"]
    set cell [new_cell INVx1_ASAP7_75t_L "${copy}u_test_inv" $first]
    [$cell findITerm A] connect $test_mode
    [$cell findITerm Y] connect $func
    set cell [new_cell AO22x2_ASAP7_75t_L "${copy}u_test_mux" $first]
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
    $second rename [regs_name "u_cfg_regs/${domain}_rst_seen\$_DFF_P_"]

    # Request flop: its next value is held low while the copy is high
    set next  [pin_net $request D]
    set gated [new_net "regs_eco_${domain}_xreq_next"]
    set cell  [new_cell AND2x2_ASAP7_75t_R "regs_eco_${domain}_xreq_and" $request]
    [$cell findITerm A] connect $next
    [$cell findITerm B] connect $run
    [$cell findITerm Y] connect $gated
    set iterm [$request findITerm D]
    $iterm disconnect
    $iterm connect $gated
    lappend touched $next

    odb::dbInst_destroy $first
    puts "Register ECO: $domain reset copy built at $place, [$request getName] gated"
  }
  return $touched
}
