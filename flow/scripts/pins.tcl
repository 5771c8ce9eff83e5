# ==============================================================================
# pins.tcl : port placement on the L outline
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr { double([$die xMax] - [$die xMin]) / $dbu }]
set height [expr { double([$die yMax] - [$die yMin]) / $dbu }]
set notch_x [expr { $width / 2 }]
set notch_y [expr { $height / 2 }]

# ------------------------------------------------------------------------------
# Layer tracks and pin sizes
# ------------------------------------------------------------------------------
# Offset and pitch across the pin, as the platform's tracks give them.
# The flow sources this file inside a procedure, so these are global by name.
set ::pin_track(M4) {0.012 0.048}
set ::pin_track(M5) {0.012 0.048}
set ::pin_track(M6) {0.016 0.064}
set ::pin_track(M7) {0.016 0.064}
set ::pin_width(M4) 0.024
set ::pin_width(M5) 0.024
set ::pin_width(M6) 0.032
set ::pin_width(M7) 0.032
set ::pin_length    0.40

# ------------------------------------------------------------------------------
# Ports in edge order
# ------------------------------------------------------------------------------
# Buses are expanded lowest bit first. A port that no list names stops the run,
# so that a new port is given a place before it reaches the layout.
proc expand_ports { names } {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if { $port eq $name } {
        lappend bits [list -1 $port]
      } elseif { [regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name } {
        lappend bits [list $index $port]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

set notch_corner_h [expand_ports {lclk32 lclk16 pcs_rate16}]
set notch_h        [expand_ports {lnk_rx_valid lnk_rx_flit}]
set notch_corner_v [expand_ports {rst_lnk_n lnk_retrain lnk_rate16_sel}]
set notch_v        [expand_ports {lnk_tx_valid lnk_tx_ready lnk_ll_up lnk_retrain_req lnk_tx_flit}]
set bottom_left    [expand_ports {
  emu_s2m_hdr_valid emu_s2m_hdr_ready emu_s2m_hdr_poison emu_s2m_hdr_data
  emu_s2m_dat_valid emu_s2m_dat_ready emu_s2m_dat_poison emu_s2m_dat_data emu_s2m_viral}]
set bottom_middle  [expand_ports {eclk rst_emu_n}]
set bottom_right   [expand_ports {
  emu_m2s_hdr_valid emu_m2s_hdr_ready emu_m2s_hdr_poison emu_m2s_hdr_data
  emu_m2s_dat_valid emu_m2s_dat_ready emu_m2s_dat_poison emu_m2s_dat_data emu_m2s_viral}]
set left_upper     [expand_ports {
  rclk rst_cfg_n cfg_req cfg_write cfg_ack cfg_addr cfg_wdata cfg_rdata}]
set left_lower     [expand_ports {sclk test_mode scan_en scan_in scan_out}]

set placed [concat $notch_corner_h $notch_h $notch_corner_v $notch_v \
  $bottom_left $bottom_middle $bottom_right $left_upper $left_lower]
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 901 "Ports without a place on the outline: $unplaced"
}

# ------------------------------------------------------------------------------
# Placement along one edge
# ------------------------------------------------------------------------------
# Pins are spread evenly from begin to end along the edge, alternating between
# the two layers, and lie wholly inside the die against the edge line. The
# inward direction is +1 or -1 across the edge.
proc place_edge { ports layers edge_line inward along begin end } {
  set count [llength $ports]
  if { $count == 0 } {
    return
  }
  set step [expr { ($end - $begin) / double($count) }]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    lassign $::pin_track($layer) offset pitch
    set position [expr { $begin + ($index + 0.5) * $step }]
    set position [expr { $offset + round(($position - $offset) / $pitch) * $pitch }]
    set across [expr { $edge_line + $inward * $::pin_length / 2 }]
    if { $along eq "x" } {
      set location [list $position $across]
      set size [list $::pin_width($layer) $::pin_length]
    } else {
      set location [list $across $position]
      set size [list $::pin_length $::pin_width($layer)]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

# ------------------------------------------------------------------------------
# Notch edges toward the PCS
# ------------------------------------------------------------------------------
# Clock, rate and reset pins sit within a few microns of the inner corner, where
# the link clock root is placed.
set corner_span 3.0
place_edge $notch_corner_h {M5} $notch_y -1 x \
  [expr { $notch_x + 0.5 }] [expr { $notch_x + $corner_span }]
place_edge $notch_h {M5 M7} $notch_y -1 x \
  [expr { $notch_x + $corner_span }] [expr { $width - 2.0 }]
place_edge $notch_corner_v {M4} $notch_x -1 y \
  [expr { $notch_y + 0.5 }] [expr { $notch_y + $corner_span }]
place_edge $notch_v {M4 M6} $notch_x -1 y \
  [expr { $notch_y + $corner_span }] [expr { $height - 2.0 }]

# ------------------------------------------------------------------------------
# Emulator port on the bottom edge
# ------------------------------------------------------------------------------
place_edge $bottom_left   {M5 M7} 0.0 1 x 2.0 [expr { $notch_x - 4.0 }]
place_edge $bottom_middle {M5}    0.0 1 x [expr { $notch_x - 2.0 }] [expr { $notch_x + 2.0 }]
place_edge $bottom_right  {M5 M7} 0.0 1 x [expr { $notch_x + 4.0 }] [expr { $width - 2.0 }]

# ------------------------------------------------------------------------------
# Register port and scan on the left edge
# ------------------------------------------------------------------------------
place_edge $left_lower {M4 M6} 0.0 1 y 2.0 [expr { $height * 0.4 }]
place_edge $left_upper {M4 M6} 0.0 1 y [expr { $height * 0.45 }] [expr { $height - 2.0 }]
