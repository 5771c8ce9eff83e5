# ==============================================================================
# clock_root.tcl : link root mux fixed at the notch corner
# ==============================================================================

# The root mux cells stand just inside the inner corner, beside the clock pins,
# so that the link tree starts there in both rates. They are fixed after the
# taps, in free sites of the rows nearest the corner, because taps placed later
# skip the sites that fixed cells hold and leave long rows without a tap.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set corner_x [expr { [$die xMax] / 2 - round($::env(CORE_MARGIN_UM) * $dbu) }]
set corner_y [expr { [$die yMax] / 2 - round($::env(CORE_MARGIN_UM) * $dbu) }]
set reach    [expr { round(24.0 * $dbu) }]

set root_cells {}
foreach inst [$block getInsts] {
  if { [string first u_clk_root [$inst getName]] >= 0 && ![[$inst getMaster] isBlock] } {
    lappend root_cells $inst
  }
}

# Rows under the corner, nearest first
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $corner_y && [$box xMax] >= $corner_x - $reach && [$box xMin] < $corner_x } {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap item [lsort -integer -decreasing -index 0 $rows] { lindex $item 1 }]

# Right to left through each row, around the taps
set pending $root_cells
foreach row $rows {
  if { [llength $pending] == 0 } {
    break
  }
  set box    [$row getBBox]
  set site_w [[$row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if { [$inst isPlaced] && [$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] } {
      lappend taken [list [$ibox xMin] [$ibox xMax]]
    }
  }
  set right [expr { min($corner_x, [$box xMax]) - 4 * $site_w }]
  while { [llength $pending] > 0 } {
    set inst  [lindex $pending 0]
    set width [[$inst getMaster] getWidth]
    set left  [expr { $right - $width }]
    set left  [expr { [$box xMin] + (($left - [$box xMin]) / $site_w) * $site_w }]
    if { $left < $corner_x - $reach || $left < [$box xMin] } {
      break
    }
    set clash ""
    foreach span $taken {
      if { [lindex $span 0] < $left + $width + $site_w && [lindex $span 1] > $left - $site_w } {
        set clash $span
      }
    }
    if { $clash ne "" } {
      set right [expr { [lindex $clash 0] - $site_w }]
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $left [expr { $left + $width }]]
    set right [expr { $left - $site_w }]
    set pending [lrange $pending 1 end]
  }
}
if { [llength $pending] > 0 } {
  utl::error FLW 951 "No room at the notch corner for [llength $pending] link root cells"
}
puts "Clock root: [llength $root_cells] cells fixed at the notch corner"
