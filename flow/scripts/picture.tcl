# ==============================================================================
# picture.tcl : PNG of a layout from its DEF
# ==============================================================================

# Run in the GUI with -exit, under QT_QPA_PLATFORM=offscreen, with LAYOUT_DEF
# and LAYOUT_PNG set. The LEFs are the flow's where its environment names
# them, else the platform's.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
if { [info exists ::env(TECH_LEF)] } {
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
} else {
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    lappend lefs $lef_dir/$name.lef
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set notch_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set notch_y [expr { ([$die yMin] + [$die yMax]) / 2 }]

# ------------------------------------------------------------------------------
# What is drawn
# ------------------------------------------------------------------------------
# The supply grid covers the whole block at this scale, and the signal wires
# would hide the cells, so both are left out. Fill and tap cells would grey
# the whole core.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# ------------------------------------------------------------------------------
# Units by colour, in data-flow order
# ------------------------------------------------------------------------------
# Instance names keep their unit as a prefix. Synthesis names most gates
# afresh, so mainly the registers take their unit's colour. The number is the
# GUI's highlight group, whose colour the legend repeats.
set groups {
  0 {u_lnk_rx u_rx_unpack u_m2s_stage}          #00ff00 "receive"
  1 {u_q_req u_q_rwd u_wdata_buf u_xfifo_m2s}   #ffff00 "M2S queues"
  3 {u_xfifo_s2m u_rdata_buf u_q_rsp}           #ff00ff "S2M queues"
  5 {u_emu_m2s u_emu_s2m}                       #00a000 "emulator port"
  4 {u_tx_sched u_tx_pack}                      #ff0000 "transmit"
  2 {u_retry_buf}                               #00ffff "retry buffer"
  6 {u_ll_ctrl u_cfg_regs u_q_flush u_clk_root} #b000b0 "control"
  7 {}                                          #6060ff "clock nets"
}
# The legend stands in the notch
set legend_x [expr { double($notch_x) / $dbu + 24 }]
set legend_y [expr { double([$die yMax]) / $dbu - 11 }]
set line 0
foreach {group units color label} $groups {
  foreach unit $units {
    select -name "${unit}*" -type Inst -highlight $group
  }
  gui::add_label $legend_x [expr { $legend_y - 9 * $line }] $label "bottom left" $color 36
  incr line
}

foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    gui::highlight_net [$net getName] 7
  }
}
gui::clear_selections

# ------------------------------------------------------------------------------
# Pin rows
# ------------------------------------------------------------------------------
# Pins are far too thin to show at this scale, so each row of pins gets a
# ruler over its span, drawn just outside the cells, and a label.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set port [$bterm getName]
  set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if { [$box xMin] == [$die xMin] } {
    set row [expr { [regexp {^(scan|sclk|test)} $port] ? "scan" : "cfg" }]
    lappend span($row) [$box yMin] [$box yMax]
  } elseif { [$box yMin] == [$die yMin] } {
    set row [expr { [regexp {^emu_(s2m|m2s)} $port -> way] ? "emu_$way" : "eclk" }]
    lappend span($row) [$box xMin] [$box xMax]
  } elseif { [$box yMax] == $notch_y } {
    lappend span(lnk_rx) [$box xMin] [$box xMax]
  } elseif { [$box xMax] == $notch_x } {
    lappend span(lnk_tx) [$box yMin] [$box yMax]
  }
}

# Row, axis of the ruler, its line and where the label goes from it
set offset 1.5
set left   [expr { double([$die xMin]) / $dbu - $offset }]
set bottom [expr { double([$die yMin]) / $dbu - $offset }]
set rows [list \
  cfg     x $left                                        -10 \
  scan    x $left                                        -10 \
  emu_s2m y $bottom                                      -6 \
  eclk    y $bottom                                      -6 \
  emu_m2s y $bottom                                      -6 \
  lnk_rx  y [expr { double($notch_y) / $dbu + $offset }] 1 \
  lnk_tx  x [expr { double($notch_x) / $dbu + $offset }] 1]
foreach {row axis line shift} $rows {
  set low    [expr { double([tcl::mathfunc::min {*}$span($row)]) / $dbu }]
  set high   [expr { double([tcl::mathfunc::max {*}$span($row)]) / $dbu }]
  set middle [expr { ($low + $high) / 2 }]
  if { $axis eq "x" } {
    gui::add_ruler $line $low $line $high " " $row
    gui::add_label [expr { $line + $shift }] $middle $row "bottom left" white 36
  } else {
    gui::add_ruler $low $line $high $line " " $row
    gui::add_label [expr { $middle - 6 }] [expr { $line + $shift }] $row "bottom left" white 36
  }
}

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------
# Cells are drawn only above a few pixels, so the block is drawn at about
# 10 pixels per micron, with a margin for the pin labels. The make rule
# scales the image down.
set area [list [expr { double([$die xMin]) / $dbu - 12 }] [expr { double([$die yMin]) / $dbu - 8 }] \
               [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
save_image -area $area -width 3600 $::env(LAYOUT_PNG)
