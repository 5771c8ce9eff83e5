# ============================================================================
# root_sizing.tcl  Rise and fall arrival of the link root by master
# ============================================================================

foreach lib $::env(SIZING_LIBS) {
  read_liberty $lib
}
read_db $::env(SIZING_ODB)
read_spef $::env(SIZING_SPEF)

# Clocks and port drive as the netlist run's delays are written, with no case
# analysis, so that every clock reaches the root output
set ::clock_tree_built 1
read_sdc flow/sdc/common.sdc
create_clock -name sclk -period 10000 [get_ports sclk]
set_propagated_clock [all_clocks]

# The enables switch the gates too, on the falling edge through the chains;
# only the clock's own way through the root counts here
proc hold_enables {} {
  set_disable_timing [get_pins {u_clk_root/u_gate32/B u_clk_root/u_gate16/B}]
}
hold_enables

# The slow corner's run takes the late delays, the fast corner's the early ones
set column [expr { $::env(SIZING_CORNER) eq "slow" ? "max" : "min" }]

# Rise and fall arrival at a pin from one clock, in ps
proc edge_arrivals { pin clock } {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  set rise ""
  set fall ""
  foreach line [split $text "\n"] {
    if { [regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> low high] } {
      set rise [expr { $::column eq "max" ? $high : $low }]
    }
    if { [regexp "^\\($clock v\\) r \[-:\]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $line -> low high] } {
      set fall [expr { ($::column eq "max" ? $high : $low) - [get_property [get_clocks $clock] period] / 2.0 }]
    }
  }
  if { $rise eq "" || $fall eq "" } {
    utl::error FLW 964 "No $clock arrival at $pin:\n$text"
  }
  return [list $rise $fall]
}

# ----------------------------------------------------------------------------
# Root with trial masters
# ----------------------------------------------------------------------------

set root_pin u_clk_root/u_test_mux/Y
set report [open $::env(SIZING_OUT) w]
foreach clock {lclk32 lclk16 sclk} {
  puts $report "base\t$clock\t[join [edge_arrivals $root_pin $clock] \t]"
}

# The new cells start beside the output stage; the ECO legalizes them there
set root_masters [dict create]
foreach name {u_gate32 u_gate16 u_merge u_func_gate u_scan_gate u_test_mux} {
  dict set root_masters $name NAND2x1_ASAP7_75t_SL
}
source eco/root_edit.tcl
hold_enables
set row_height [[lindex $root_new 0] getBBox]
set row_height [expr { [$row_height yMax] - [$row_height yMin] }]
lassign [[root_inst u_test_mux] getLocation] mux_x mux_y
[root_inst u_func_gate] setLocation $mux_x [expr { $mux_y + $row_height }]
[root_inst u_scan_gate] setLocation $mux_x [expr { $mux_y - $row_height }]

# Each line of the trial list gives the masters of the two gates, the merge,
# the function gate and the output stage, and optionally the scan gate
set trials [open $::env(SIZING_TRIALS)]
set current [dict create]
while { [gets $trials line] >= 0 } {
  if { [string trim $line] eq "" } {
    continue
  }
  set scan NAND2x1_ASAP7_75t_SL
  lassign $line gate merge func mux scan_master
  if { $scan_master ne "" } {
    set scan $scan_master
  }
  foreach {name master} [list u_gate32 $gate u_gate16 $gate u_merge $merge u_func_gate $func \
                              u_test_mux $mux u_scan_gate $scan] {
    if { ![dict exists $current $name] || [dict get $current $name] ne $master } {
      replace_cell [get_cells u_clk_root/$name] $master
      dict set current $name $master
    }
  }
  set row [list $gate $merge $func $mux $scan]
  foreach clock {lclk32 sclk} {
    lappend row {*}[edge_arrivals $root_pin $clock]
  }
  puts $report [join $row \t]
}
close $trials
close $report
