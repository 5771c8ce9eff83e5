# ============================================================================
# root_edges.tcl  Rise and fall arrival of lclk32 at the link root
# ============================================================================

# With a source of exactly 50% duty, lclk keeps both phases at half the
# period only if both edges pass the root in the same time. The bound is one
# time step of the netlist run.
set difference_limit_ps 0.1

set root_pin  u_clk_root/u_test_mux/Y
set host_pins {u_tx_pack/tx_flit[0]$_DFF_P_/CLK u_lnk_rx/r0_flit[0]$_DFF_P_/CLK}
set corners   {slow fast}

proc fail_run {message} {
  puts "ERROR $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Session for one corner
# ----------------------------------------------------------------------------

# Rise and fall arrival of lclk32 at a pin, the fall taken from the falling
# source edge. The slow corner reads late arrivals, the fast one early ones.
proc edge_arrivals {pin corner} {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] != 1} {
    fail_run "no pin $pin"
  }
  sta::redirect_string_begin
  report_arrival -digits 3 $pins
  set text [sta::redirect_string_end]
  set rise ""
  set fall ""
  foreach line [split $text "\n"] {
    if {[regexp {^\(lclk32 \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      set rise [expr {$corner eq "slow" ? $late : $early}]
    }
    if {[regexp {^\(lclk32 v\) r [-:]+ f ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      set fall [expr {($corner eq "slow" ? $late : $early) - 500.0}]
    }
  }
  if {$rise eq "" || $fall eq ""} {
    fail_run "no lclk32 rise and fall at $pin:\n$text"
  }
  return [list $rise $fall]
}

proc run_session {corner} {
  set upper [string toupper $corner]
  foreach lef [setting TREE_LEFS] {
    read_lef $lef
  }
  read_def [setting TREE_DEF]
  foreach lib [setting TREE_LIBS_$upper] {
    read_liberty $lib
  }
  read_spef [setting TREE_SPEF_$upper]
  set ::clock_tree_built 1
  read_sdc [file join [setting TREE_SDC_DIR] func32.sdc]
  set_propagated_clock [all_clocks]

  # The netlist run annotates the delays without the 5% derate, and the
  # target is set on the same delays
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # The enables and mode inputs of the root never pass an edge, since each
  # changes only while its clock is low or between runs. The timer still
  # takes the slew of their arcs at the gate outputs where a pin is held by
  # case analysis, so their arcs are cut to time the clock's own edges.
  foreach {cell pins} {
    u_clk_root/u_gate32    B
    u_clk_root/u_gate16    B
    u_clk_root/u_func_gate B
    u_clk_root/u_scan_gate B
    u_clk_root/u_test_mux  {A2 B2}
  } {
    foreach pin $pins {
      if {[llength [get_pins -quiet $cell/$pin]] == 1} {
        set_disable_timing -from $pin -to Y [get_cells $cell]
      }
    }
  }
  foreach pin [concat [list $::root_pin] $::host_pins] {
    lassign [edge_arrivals $pin $corner] rise fall
    puts [format "EDGES %s %s %.3f %.3f" $corner $pin $rise $fall]
  }
}

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------

proc run_all {} {
  set failed 0
  foreach corner $::corners {
    set ::env(EDGES_CORNER) $corner
    set command [list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script]]
    if {[catch {exec {*}$command 2>@1} text]} {
      fail_run "the $corner session failed:\n$text"
    }
    set seen 0
    foreach line [split $text "\n"] {
      if {[string match "ERROR *" $line]} {
        fail_run [string range $line 6 end]
      }
      if {![regexp {^EDGES (\S+) (\S+) (\S+) (\S+)$} $line -> - pin rise fall]} {
        continue
      }
      incr seen
      set difference [expr {$rise - $fall}]
      if {$pin eq $::root_pin} {
        set verdict [expr {abs($difference) <= $::difference_limit_ps ? "PASS" : "FAIL"}]
        puts [format "FIGURE root_edge_difference_%s_ps %.3f %g %s" $corner $difference $::difference_limit_ps $verdict]
        puts [format "INFO %s rise %.3f fall %.3f ps at the %s corner" $pin $rise $fall $corner]
        if {$verdict eq "FAIL"} {
          incr failed
        }
      } else {
        puts [format "INFO %s rise %.3f fall %.3f difference %.3f ps at the %s corner" \
                $pin $rise $fall $difference $corner]
      }
    }
    if {$seen != 1 + [llength $::host_pins]} {
      fail_run "the $corner session gave $seen of [expr {1 + [llength $::host_pins]}] pins"
    }
  }
  unset ::env(EDGES_CORNER)
  exit [expr {$failed ? 1 : 0}]
}

if {[info exists ::env(EDGES_CORNER)]} {
  run_session $::env(EDGES_CORNER)
} else {
  run_all
}
