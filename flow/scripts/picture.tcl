# ==============================================================================
# picture.tcl : PNG of a layout from its DEF
# ==============================================================================

# Run under QT_QPA_PLATFORM=offscreen with LAYOUT_DEF and LAYOUT_PNG set. The
# LEFs are the flow's where its environment names them, else the platform's.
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

# The supply grid covers the whole block at this scale, so it is left out,
# and so are the signal wires, which would take the picture past 300 kB.
# Macros, pins, the notch and the clock nets remain.
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(LAYOUT_PNG)
