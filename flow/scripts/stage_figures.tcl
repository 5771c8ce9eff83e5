# ==============================================================================
# stage_figures.tcl : cells, area and power of one stage's database
# ==============================================================================

foreach lib $::env(FIGURE_LIBS) {
  read_liberty $lib
}
read_db $::env(FIGURE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FIGURE_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Cell count and area
# ------------------------------------------------------------------------------
# Taps, fillers and decaps carry no function and are left out
set cells 0
set hold_cells 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  incr cells
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold_cells
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The timer's default activity, so only for comparing stages of one block
set text ""
with_output_to_variable text { report_power }
if { ![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> power] } {
  puts "ERROR no total in the power report"
  exit 1
}

puts [format "FIGURES cells %d hold_cells %d cell_area_um2 %.1f power_mw %.2f" \
  $cells $hold_cells $area [expr { $power * 1000.0 }]]
