# ==============================================================================
# macros.tcl : SRAM rows along the legs of the L
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w  [expr { double([$die xMax]) / $dbu }]
set die_h  [expr { double([$die yMax]) / $dbu }]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set margin  [expr { $core_x0 - double([$die xMin]) / $dbu }]
set notch_x [expr { $die_w / 2 - $margin }]

# ------------------------------------------------------------------------------
# Macros by master and use
# ------------------------------------------------------------------------------
# Instance paths tell the buffers apart: read data and the response queue
# serve the S2M side, the rest the M2S side.
proc macros_of { master_name pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set retry   [macros_of fakeram_256x128    *]
set rdata   [macros_of fakeram7_64x256    *rdata*]
set wdata   [macros_of fakeram7_64x256    *wdata*]
set q_rsp   [macros_of fakeregfile_128x64 *rsp*]
set q_req   [macros_of fakeregfile_128x64 *req*]
set q_rwd   [macros_of fakeregfile_128x64 *rwd*]

foreach {group expected} [list retry 4 rdata 2 wdata 2 q_rsp 2 q_req 2 q_rwd 2] {
  if { [llength [set $group]] != $expected } {
    utl::error FLW 921 "Expected $expected macros for $group, found [llength [set $group]]"
  }
}

# ------------------------------------------------------------------------------
# Placement on the pin tracks
# ------------------------------------------------------------------------------
# Locations are the lower left corner of the placed outline in microns. R0 has
# the pins on the west edge, MY on the east edge. The M4 pins lie on the 48 nm
# track grid only if the macro's y is a multiple of the pitch. The SRAMs cover
# their pins with their own M4 obstruction and want an M5 track across each
# pin. The register file's obstruction stops short of its pins, beside its M4
# supply bars, so a via dropped on a pin breaks spacing to them; its pins are
# put between M5 tracks, and the router reaches them on M4 from outside. The
# macro is moved toward the side given (1 east, -1 west) so that it never
# closes on the macro placed before it.
proc place_macro_on_tracks { inst x y orient side } {
  set pitch 0.048
  set width [macro_width $inst]
  set offset [expr { [[$inst getMaster] getName] eq "fakeregfile_128x64" ? 0.024 : 0.0 }]
  set y [expr { round($y / $pitch) * $pitch }]
  set edge [expr { ($orient eq "MY" ? $x + $width - 0.024 : $x) - $offset }]
  set steps [expr { $edge / $pitch }]
  set steps [expr { $side > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6) }]
  set x [expr { $steps * $pitch + $offset + ($orient eq "MY" ? 0.024 - $width : 0.0) }]
  set location [list [format %.3f $x] [format %.3f $y]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return $x
}

proc macro_width { inst } {
  set master [$inst getMaster]
  return [expr { double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# ------------------------------------------------------------------------------
# Retry buffer along the top of the left leg
# ------------------------------------------------------------------------------
# Pins face east toward tx_pack. Each macro keeps its pin channel on its east
# side, and the first stands against the west edge of the core.
set retry_channel 12.0
set x $core_x0
foreach inst $retry {
  set height [expr { double([[$inst getMaster] getHeight]) / $dbu }]
  set top [expr { floor(($core_y1 - $height) / 0.048) * 0.048 }]
  set x [place_macro_on_tracks $inst $x $top MY 1]
  set x [expr { $x + [macro_width $inst] + $retry_channel }]
}

# ------------------------------------------------------------------------------
# Data buffers and header queues along the bottom leg
# ------------------------------------------------------------------------------
# The row stands above a strip for the eclk logic and the emulator pins. The
# S2M macros fill the west end with their pins facing east, and the M2S macros
# the east end with their pins facing west, so that both groups face the
# middle under the notch corner. Each queue pair faces a shared channel, and
# the backs of the request and write queues stand a micron apart, which keeps
# their obstructions apart and leaves no row between them.
set strip   24.0
set channel 16.0
set back_gap 1.0
set row_y   [expr { $core_y0 + $strip }]

set x $core_x0
foreach inst $rdata {
  set x [place_macro_on_tracks $inst $x $row_y MY 1]
  set x [expr { $x + [macro_width $inst] + $channel }]
}
lassign $q_rsp first second
set x [place_macro_on_tracks $first $x $row_y MY 1]
set x [expr { $x + [macro_width $first] + $channel }]
place_macro_on_tracks $second $x $row_y R0 1

set x $core_x1
foreach inst [lreverse $wdata] {
  set x [place_macro_on_tracks $inst [expr { $x - [macro_width $inst] }] $row_y R0 -1]
  set x [expr { $x - $channel }]
}
foreach pair [list $q_rwd $q_req] {
  lassign $pair first second
  set x [place_macro_on_tracks $second [expr { $x - [macro_width $second] }] $row_y R0 -1]
  set x [expr { $x - $channel - [macro_width $first] }]
  set x [place_macro_on_tracks $first $x $row_y MY -1]
  set x [expr { $x - $back_gap }]
}

puts "Macros: 14 placed"
