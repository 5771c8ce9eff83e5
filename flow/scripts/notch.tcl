# ==============================================================================
# notch.tcl : keep-outs over the PCS notch
# ==============================================================================

# The die is the bounding box of the L, because the router marks every pin on
# the inner edges of a polygon die. The notch (top right, W/2 x H/2) is closed
# here instead: no rows, a placement blockage and an obstruction on every metal.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr { double([$die xMax] - [$die xMin]) / $dbu }]
set height [expr { double([$die yMax] - [$die yMin]) / $dbu }]
set notch_x [expr { $width / 2 }]
set notch_y [expr { $height / 2 }]
set margin  $::env(CORE_MARGIN_UM)

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
# Rows that reach above the notch line end one core margin short of the notch,
# as they do at the other die edges.
set row_limit_y [expr { round(($notch_y - $margin) * $dbu) }]
set row_limit_x [expr { round(($notch_x - $margin) * $dbu) }]
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $row_limit_y || [$box xMax] <= $row_limit_x } {
    continue
  }
  set site      [$row getSite]
  set site_w    [$site getWidth]
  lassign [$row getOrigin] x y
  set sites     [expr { ($row_limit_x - $x) / $site_w }]
  set name      [$row getName]
  set orient    [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_w
  incr shortened
}

# ------------------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------------------
# The obstructions start a small gap beyond the notch line, so that the pins
# standing on that line keep their spacing to them. The supply grid reached
# into that gap, and release 1.6 trims it by ECO. A new layout must start the
# grid's keep-out at the notch line and buffer the scan inputs at their pins.
set gap 0.20
create_blockage -region [list [expr { $notch_x - $margin }] [expr { $notch_y - $margin }] $width $height]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  create_obstruction -layer $layer \
    -region [list [expr { $notch_x + $gap }] [expr { $notch_y + $gap }] $width $height]
}

puts "Notch: $shortened rows shortened, keep-outs from x $notch_x um and y $notch_y um"
