# ==============================================================================
# notch_picture.tcl : PNG of the notch's lower edge
# ==============================================================================

# Run in the GUI with -exit, under QT_QPA_PLATFORM=offscreen, with LAYOUT_DEF
# and LAYOUT_PNG set.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach name {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
              asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $lef_dir/$name.lef
}
read_def $::env(LAYOUT_DEF)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set notch_x [expr { double([$die xMin] + [$die xMax]) / 2 / $dbu }]
set notch_y [expr { double([$die yMin] + [$die yMax]) / 2 / $dbu }]

# ------------------------------------------------------------------------------
# What is drawn
# ------------------------------------------------------------------------------
# Only the layers of the grid at the edge: the M5 straps, their vias and the
# M6 strap under the edge. Cells and signal wires are left out.
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 V6 M7 V7 M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false

# The notch edges as rulers, labelled
set low_x  [expr { $notch_x - 4.0 }]
set high_x [expr { $notch_x + 6.0 }]
set low_y  [expr { $notch_y - 1.5 }]
set high_y [expr { $notch_y + 1.5 }]
gui::add_ruler $notch_x $notch_y $high_x $notch_y "lower edge" notch_lower
gui::add_ruler $notch_x $notch_y $notch_x $high_y "left edge" notch_left
gui::add_label [expr { $notch_x + 0.3 }] [expr { $notch_y + 0.8 }] "notch" "bottom left" white 24
gui::add_label [expr { $low_x + 0.2 }] [expr { $notch_y - 0.5 }] "M6 VSS strap" "bottom left" white 18
gui::add_label [expr { $notch_x + 3.6 }] [expr { $low_y + 0.2 }] "M5 VSS strap" "bottom left" white 18

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

save_image -area [list $low_x $low_y $high_x $high_y] -width 1200 $::env(LAYOUT_PNG)
