# ============================================================================
# root_edit.tcl  NAND2 link clock root in place of AND-OR cells
# ============================================================================

# Masters of the new root, one per instance, from root_cells.tcl
set root_block  [ord::get_db_block]
set root_prefix "u_clk_root\\/"

proc root_inst { name } {
  set inst [$::root_block findInst "$::root_prefix$name"]
  if { $inst == "NULL" } {
    utl::error FLW 961 "No root instance $name"
  }
  return $inst
}

proc root_master { name } {
  set master [[ord::get_db] findMaster [dict get $::root_masters $name]]
  if { $master == "NULL" } {
    utl::error FLW 962 "No master [dict get $::root_masters $name] for $name"
  }
  return $master
}

proc root_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 963 "[$inst getName]/$pin is not connected"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Clock gates and merge
# ----------------------------------------------------------------------------

# AND2 and OR2 become NAND2 with the same pins, so the gates keep their
# names and nets, and the merge of two inverted gates is the OR of the gates.
# The root cells are dont_touch in the layout, and are held so again once
# the ECO is routed.
set root_held_nets {}
foreach name {u_gate32 u_gate16 u_merge u_test_mux} {
  set inst [root_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend root_held_nets $net
    }
  }
}
set root_held_nets [lsort -unique $root_held_nets]
foreach name {u_gate32 u_gate16 u_merge} {
  [root_inst $name] swapMaster [root_master $name]
}

# ----------------------------------------------------------------------------
# Test mux
# ----------------------------------------------------------------------------

# The AO22 gives way to three NAND2 cells. The output stage keeps the name
# u_test_mux and the place of the AO22.
set old_mux     [root_inst u_test_mux]
set merged_net  [root_net $old_mux A1]
set func_net    [root_net $old_mux A2]
set sclk_net    [root_net $old_mux B1]
set test_net    [root_net $old_mux B2]
set lclk_net    [root_net $old_mux Y]
set mux_origin  [$old_mux getLocation]
set mux_orient  [$old_mux getOrient]
odb::dbInst_destroy $old_mux

# The new nets carry the clock, as the other nets inside the root do
set func_n_net [odb::dbNet_create $root_block "${root_prefix}func_n"]
set scan_n_net [odb::dbNet_create $root_block "${root_prefix}scan_n"]
$func_n_net setSigType CLOCK
$scan_n_net setSigType CLOCK

set root_new {}
foreach {name a_net b_net y_net} [list \
    u_func_gate $merged_net $func_net   $func_n_net \
    u_scan_gate $sclk_net   $test_net   $scan_n_net \
    u_test_mux  $func_n_net $scan_n_net $lclk_net] {
  set inst [odb::dbInst_create $root_block [root_master $name] "$root_prefix$name"]
  [$inst findITerm A] connect $a_net
  [$inst findITerm B] connect $b_net
  [$inst findITerm Y] connect $y_net
  $inst setOrient $mux_orient
  $inst setLocation {*}$mux_origin
  $inst setPlacementStatus PLACED
  lappend root_new $inst
}
