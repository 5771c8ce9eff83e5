# ==============================================================================
# floorplan.tcl : L-shaped die sized from the netlist
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Area of cells and macros
# ------------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, which replace them next.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> drive vt] } {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $twin ne "NULL" } {
      set master $twin
    }
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# ------------------------------------------------------------------------------
# Height from the starting utilization
# ------------------------------------------------------------------------------
# The die is W = 2H wide with the top-right W/2 x H/2 cut away for the PCS. The
# core is the same L inset by the margin, and H is a multiple of two rows so
# that the notch edge falls on a row boundary.
set margin      $::env(CORE_MARGIN_UM)
set core_target [expr { ($cell_area + $macro_area) / ($::env(START_UTILIZATION) / 100.0) }]
set row         0.27
set step        [expr { 2 * $row }]

proc l_core_area { height margin } {
  set width [expr { 2.0 * $height }]
  set bottom [expr { ($width - 2 * $margin) * ($height / 2.0 - 2 * $margin) }]
  set upper  [expr { ($height - 2 * $margin) * ($height / 2.0) }]
  return [expr { $bottom + $upper }]
}

set height [expr { $step * ceil(sqrt($core_target / 1.5) / $step) }]
while { [l_core_area $height $margin] < $core_target } {
  set height [expr { $height + $step }]
}
set height [format %.3f $height]
set width  [format %.3f [expr { 2 * $height }]]
set half_w [format %.3f [expr { $width / 2 }]]
set half_h [format %.3f [expr { $height / 2 }]]

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------
# The die and core are the bounding box of the L; the notch is closed after
# initialization. The stock step passes these to initialize_floorplan.
set ::env(DIE_AREA)  [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [format %.3f [expr { $width - $margin }]] \
  [format %.3f [expr { $height - $margin }]]]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, L core %.0f um2 at %s%%" \
  $cell_area $macro_area [l_core_area $height $margin] $::env(START_UTILIZATION)]
puts "Floorplan: die $width x $height um, notch $half_w x $half_h um at the top right"
