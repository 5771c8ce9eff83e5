# ==============================================================================
# modes.tcl : every mode's constraints in one timing session
# ==============================================================================

# The three modes close on one layout, so repair must see all of them at both
# corners at once. The first mode takes the place of the one that the step
# loaded, with its slow and fast scenes. Each other mode gets its two scenes
# before its constraints are read, so that the port delays in them find that
# mode's clock arrivals. A second call reads the constraints again.
proc load_modes { } {
  set ::clock_tree_built 1
  set modes $::env(MODES)
  set first [lindex $modes 0]
  read_sdc -mode $first $::env(MODE_SDC_DIR)/$first.sdc

  set scenes [lmap scene [get_scenes] { get_name $scene }]
  foreach mode [lrange $modes 1 end] {
    set_mode $mode
    if { "${mode}_slow" ni $scenes } {
      define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
      define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    }
    read_sdc -mode $mode $::env(MODE_SDC_DIR)/$mode.sdc
  }

  # The stage writes its SDC from the mode of commands, so the main mode is
  # left in place for the steps that follow.
  set_mode $first
}

# Worst setup and hold slack of every scene, in ps
proc report_modes { title } {
  foreach scene [get_scenes] {
    puts [format "Modes %-12s %-14s setup %8.1f hold %8.1f" $title [get_name $scene] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
