# ==============================================================================
# mode_timing.tcl : routed timing of one mode at one corner
# ==============================================================================

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set report $::env(TIMING_REPORT)
check_setup -verbose > $report.check
report_checks -path_delay max -group_path_count 20 -format end > $report.setup
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report.setup
report_checks -path_delay min -group_path_count 20 -format end > $report.hold
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical

# Worst paths over every group, for the run records
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  > $report.setup_worst
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  > $report.hold_worst

if { [info exists ::env(TIMING_SDC_OUT)] } {
  write_sdc $::env(TIMING_SDC_OUT)
}

# ------------------------------------------------------------------------------
# Summary line
# ------------------------------------------------------------------------------
# Slacks in ps, counts of failing endpoints
set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns  [sta::total_negative_slack_cmd min]
set summary [format "TIMING %-7s %-5s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f hold_tns %10.1f" \
  $::env(TIMING_MODE) $::env(TIMING_CORNER) \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
puts $summary
set stream [open $report.summary w]
puts $stream $summary
close $stream
