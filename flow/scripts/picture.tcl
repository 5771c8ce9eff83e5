# ==============================================================================
# picture.tcl : PNG of a layout from its DEF
# ==============================================================================

# Run under QT_QPA_PLATFORM=offscreen with LAYOUT_DEF and LAYOUT_PNG set; the
# LEF lists are those of the flow's environment.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply grid covers the whole block at this scale, so it is left out.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(LAYOUT_PNG)
