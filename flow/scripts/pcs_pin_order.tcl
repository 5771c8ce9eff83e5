# ==============================================================================
# pcs_pin_order.tcl : PCS pin order read from the routed block
# ==============================================================================

read_db $::env(ORDER_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The notch is the top-right quarter of the bounding box
set notch_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set notch_y [expr { ([$die yMin] + [$die yMax]) / 2 }]

# ------------------------------------------------------------------------------
# Pins on the two inner edges of the notch
# ------------------------------------------------------------------------------
set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set port  [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] != 1 } {
    utl::error FLW 971 "Port $port has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  if { [$box yMax] == $notch_y && $x > $notch_x } {
    set edge notch_horizontal
    set along $x
  } elseif { [$box xMax] == $notch_x && $y > $notch_y } {
    set edge notch_vertical
    set along $y
  } else {
    continue
  }
  lappend rows [list $edge $along $port [[$box getTechLayer] getName] \
    [expr { $x / $dbu }] [expr { $y / $dbu }]]
}

# ------------------------------------------------------------------------------
# Checks against the pin plan
# ------------------------------------------------------------------------------
# Every PCS port must face the notch and nothing else may, so that a moved pin
# stops the run instead of leaving the PCS with a short list.
set pcs_ports {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { [regexp {^(lnk_|lclk32$|lclk16$|pcs_rate16$|rst_lnk_n$)} $port] } {
    lappend pcs_ports $port
  }
}
set on_notch [lmap row $rows { lindex $row 2 }]
foreach port $pcs_ports {
  if { [lsearch -exact $on_notch $port] < 0 } {
    utl::error FLW 972 "PCS port $port is not on an inner edge of the notch"
  }
}
foreach port $on_notch {
  if { [lsearch -exact $pcs_ports $port] < 0 } {
    utl::error FLW 973 "Port $port lies on the notch but does not face the PCS"
  }
}

# ------------------------------------------------------------------------------
# Order file
# ------------------------------------------------------------------------------
set rows [lsort -real -index 1 $rows]
set rows [lsort -index 0 $rows]

set order [open $::env(ORDER_CSV) w]
puts $order "# PCS pin order of cxlsa, generated from the routed block by flow/scripts/pcs_pin_order.tcl"
puts $order "port,edge,layer,x_um,y_um"
foreach row $rows {
  lassign $row edge along port layer x y
  puts $order [format "%s,%s,%s,%.3f,%.3f" $port $edge $layer $x $y]
}
close $order
puts "PCS pin order: [llength $rows] pins"
