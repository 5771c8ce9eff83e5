# ============================================================================
# timing_models.tcl  Port slacks of the routed block or its model
# ============================================================================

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

proc need_file {path} {
  if {![file readable $path]} {
    fail_run "missing $path"
  }
  return $path
}

set role [setting MODELS_ROLE]
set out  [setting MODELS_OUT]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The routed block is read from its DEF and parasitics under the mode's own
# constraints. The model stands alone in a top of its own under the boundary
# constraints that are handed over with it.
if {$role eq "flat"} {
  foreach lef [setting MODELS_LEFS] {
    read_lef [need_file $lef]
  }
  foreach lib [setting MODELS_LIBS] {
    read_liberty [need_file $lib]
  }
  read_def [need_file [setting MODELS_DEF]]
  read_spef [need_file [setting MODELS_SPEF]]
  set ::clock_tree_built 1
  read_sdc [need_file [setting MODELS_SDC]]
  set_propagated_clock [all_clocks]
} elseif {$role eq "model"} {
  foreach lib [setting MODELS_LIBS] {
    read_liberty [need_file $lib]
  }
  read_liberty [need_file [setting MODELS_LIB]]
  read_verilog [need_file [setting MODELS_TOP]]
  link_design [setting MODELS_TOP_NAME]
  read_sdc [need_file [setting MODELS_BOUNDARY]]
} else {
  fail_run "unknown role $role"
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# The worst setup and hold slack of every path through each port. A path
# of the block that ends on an unclocked inner pin, such as a multiplexer
# input that the mode's case analysis turns off, has no counterpart in a
# model, so such an input is judged by its clocked ends and the rest is
# listed.
proc clocked_slack {port side} {
  set worst ""
  set others {}
  foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end target_clk_edge] eq "NULL" && ![$end is_output_delay]} {
      lappend others [get_full_name [$end pin]]
      continue
    }
    if {$worst eq "" || [$end slack] < $worst} {
      set worst [$end slack]
    }
  }
  return [list [expr {$worst eq "" ? "INF" : [sta::time_sta_ui $worst]}] $others]
}

# Inputs whose paths end on unclocked pins
set unclocked_starts {}
if {$role eq "flat"} {
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end target_clk_edge] ne "NULL" || [$end is_output_delay]} {
        continue
      }
      set start [get_full_name [[[$end path] start_path] pin]]
      if {[llength [get_ports -quiet $start]]} {
        dict set unclocked_starts $start,$side 1
      }
    }
  }
}

set stream [open $out.ports.tsv w]
set unclocked [open $out.unclocked.tsv w]
foreach port [lsort [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set slacks {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {[dict exists $unclocked_starts $name,$side]} {
      lassign [clocked_slack $port $side] clocked others
      puts $unclocked "$name\t$side\t$slack\t$clocked\t[join $others { }]"
      set slack $clocked
    }
    lappend slacks $slack
  }
  puts $stream "$name\t$direction\t[join $slacks \t]"
}
close $stream
close $unclocked

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------

# The block gives the earliest and latest arrival of the clock's rising edge
# at its register clock pins; the model gives the arrival and slew at its
# clock pins, to which its clock tree path tables are added. Registers of
# both edges count, as in the model's tables, because the falling-edge enable
# chains of the root multiplexer are the earliest pins of the link clock that
# a mode does not select.
set stream [open $out.clocks.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  if {$role eq "flat"} {
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock $name -clock_pins] {
      sta::redirect_string_begin
      report_arrival -digits 4 $pin
      set text [sta::redirect_string_end]
      if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
      }
    }
    if {$earliest ne ""} {
      puts $stream "$name\tregisters\t$earliest\t$latest"
    }
  } else {
    set pin [get_pins u_block/[get_full_name $source]]
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail_run "no rising $name arrival at the model pin:\n$text"
    }
    puts $stream "$name\tpin\t[get_full_name $source]\t$early\t$late\t[get_property $pin slew_min_rise]\t[get_property $pin slew_max_rise]"
  }
}
close $stream
puts "wrote $out.ports.tsv and $out.clocks.tsv"
