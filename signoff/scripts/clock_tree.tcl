# ============================================================================
# clock_tree.tcl  Clock tree insertion, skew and mode matching
# ============================================================================

set insertion_limit_ps 350.0
set skew_limit_ps      80.0
set mode_limit_ps      25.0

set modes   {func32 func16 shift}
set corners {slow fast}

# Tree roots and the clock that each mode sends through them
set roots {
  link u_clk_root/u_test_mux
  eclk u_eclk_mux/u_test_mux
  rclk u_rclk_mux/u_test_mux
}
set expected_clock {
  func32,link lclk32  func16,link lclk16  shift,link sclk
  func32,eclk eclk    func16,eclk eclk    shift,eclk sclk
  func32,rclk rclk    func16,rclk rclk    shift,rclk sclk
}

proc fail_run {message} {
  puts "ERROR $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail_run "$name is not set"
  }
  return $default
}

proc need_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail_run "cannot read $file"
    }
  }
}

# ----------------------------------------------------------------------------
# Session for one mode and corner
# ----------------------------------------------------------------------------

# A flat netlist keeps hierarchical names whole, with '/' or '.' between
# levels, so the root is looked up under either separator.
proc find_root {name} {
  foreach candidate [list $name [string map {/ .} $name]] {
    set cell [get_cells -quiet $candidate]
    if {[llength $cell] == 1} {
      return $cell
    }
  }
  return ""
}

proc output_nets {cell} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Clock gates, buffers and inverters pass the clock on. Their own clock pins
# are register clocks to the timer, so they are tested first.
proc passes_clock {cell} {
  return [regexp {^(ICG|BUF|INV|CKINV|HB)} [get_property $cell ref_name]]
}

# Macro clock pins with checks alone (fakeregfile wclk) are no register clocks
# to the timer, so the Liberty clock attribute counts too.
proc is_clock_pin {pin} {
  if {[get_property $pin is_register_clock]} {
    return 1
  }
  set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {$lib_cell eq ""} {
    return 0
  }
  set lib_pin [get_lib_pins -quiet [get_full_name $lib_cell]/[get_property $pin lib_pin_name]]
  return [expr {$lib_pin ne "" && [get_property $lib_pin is_clock]}]
}

proc tree_sinks {root} {
  set sinks {}
  set ::data_loads {}
  set front [output_nets $root]
  set seen [dict create]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[passes_clock $cell]} {
        lappend front {*}[output_nets $cell]
      } elseif {[is_clock_pin $pin]} {
        lappend sinks $pin
      } else {
        lappend ::data_loads $pin
      }
    }
  }
  return $sinks
}

proc is_register {cell} {
  if {[passes_clock $cell]} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# Registers that a port reaches through port buffers alone
proc port_registers {port direction} {
  set registers {}
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set front [get_nets -quiet [[$bterm getNet] getName]]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach pin [get_pins -quiet -of_objects $net] {
        set pin_direction [get_property $pin direction]
        if {[get_property $pin is_port]} {
          continue
        }
        if {($direction eq "forward") != ($pin_direction eq "input")} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[is_register $cell]} {
          lappend registers $cell
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
          foreach other [get_pins -quiet -of_objects $cell] {
            set other_direction [get_property $other direction]
            if {$other_direction ne $pin_direction && $other_direction in {input output}} {
              set other_net [get_nets -quiet -of_objects $other]
              if {$other_net ne "" && $other_net ne "NULL"} {
                lappend next $other_net
              }
            }
          }
        }
      }
    }
    set front $next
  }
  return $registers
}

proc run_session {mode corner} {
  global roots expected_clock

  set def    [setting TREE_DEF]
  set lefs   [setting TREE_LEFS]
  set libs   [setting TREE_LIBS_[string toupper $corner]]
  set sdc    [file join [setting TREE_SDC_DIR] $mode.sdc]
  set out    [setting TREE_OUT]
  need_files [concat $def $lefs $libs $sdc]

  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  foreach lib $libs {
    read_liberty $lib
  }

  # Parasitics
  # Without extracted parasitics the wires are estimated from placement,
  # which serves before routing and never for sign-off figures.
  set spef [setting TREE_SPEF_[string toupper $corner] none]
  if {$spef ne "none"} {
    need_files $spef
    read_spef $spef
  } else {
    set rc_script [setting TREE_RC_SCRIPT $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
    need_files $rc_script
    source $rc_script
    set parasitics_estimated 1
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[info exists parasitics_estimated]} {
    estimate_parasitics -placement
  }

  # Pin properties read the timing graph, which the first report builds
  report_worst_slack -max

  set table [open [file join $out ${mode}_$corner.tsv] w]

  # Arrivals at every sink of each tree
  # Every arrival is a late one, with the mode's OCV derates, so that skew is
  # exactly latest minus earliest and errs on the safe side.
  dict for {tree root_name} $roots {
    set root [find_root $root_name]
    if {$root eq ""} {
      fail_run "root cell $root_name of the $tree tree is not in the layout"
    }
    set clock_name [dict get $expected_clock $mode,$tree]
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
      fail_run "mode $mode defines no clock $clock_name"
    }
    set port [lindex [get_property $clock sources] 0]
    set port_arrival [get_property $port arrival_max_rise]
    set sinks [tree_sinks $root]
    if {[llength $sinks] == 0} {
      fail_run "the $tree tree has no register or macro clock pin"
    }
    foreach pin $::data_loads {
      puts $table [format "data\t%s\t%s" $tree [get_full_name $pin]]
    }
    foreach pin $sinks {
      set name [get_full_name $pin]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
        fail_run "$name of the $tree tree is reached by {[lmap c $clocks {get_name $c}]}, not $clock_name alone"
      }
      set arrival [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
      puts $table [format "%s\t%s\t%.2f" $tree $name $arrival]
    }
  }

  # Host port registers
  set host [dict create]
  foreach port [get_ports -quiet lnk_rx_*] {
    foreach cell [port_registers $port forward] {
      dict set host [get_full_name $cell] R0
    }
  }
  foreach port [get_ports -quiet lnk_tx_*] {
    if {[get_property $port direction] eq "output"} {
      foreach cell [port_registers $port backward] {
        dict set host [get_full_name $cell] T3
      }
    }
  }
  dict for {inst stage} $host {
    puts $table [format "host\t%s\t%s" $inst $stage]
  }
  close $table
}

# ----------------------------------------------------------------------------
# Sessions and figures
# ----------------------------------------------------------------------------

proc read_table {file} {
  set arrivals [dict create]
  set host [dict create]
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] kind name value
    if {$kind eq "host"} {
      dict set host $name $value
    } elseif {$kind eq "data"} {
      dict lappend ::data_pins $name $value
    } else {
      dict set arrivals $kind $name $value
    }
  }
  close $stream
  return [list $arrivals $host]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted end] [lindex $sorted 0]]
}

proc figure {name value limit} {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "FIGURE %s %.1f %g %s" $name $value $limit $verdict]
  if {$verdict eq "FAIL"} {
    incr ::failed
  }
}

proc finish_session {running out table_var} {
  upvar $table_var tables
  lassign $running channel mode corner
  set log [file join $out ${mode}_$corner.log]
  if {[catch {close $channel}]} {
    foreach {other - -} [lrange $running 3 end] {
      catch {exec kill {*}[pid $other]}
      catch {close $other}
    }
    set stream [open $log r]
    set reason [lindex [regexp -all -inline -line {^.*(?:ERROR|Error).*$} [read $stream]] 0]
    close $stream
    fail_run "mode $mode at the $corner corner did not load: $reason (see $log)"
  }
  set tables($mode,$corner) [read_table [file join $out ${mode}_$corner.tsv]]
  return [lrange $running 3 end]
}

proc run_all {} {
  global modes corners insertion_limit_ps skew_limit_ps mode_limit_ps
  set out [setting TREE_OUT]
  file mkdir $out
  # Inputs of every session
  set inputs [concat [setting TREE_DEF] [setting TREE_LEFS] [setting TREE_LIBS_SLOW] [setting TREE_LIBS_FAST]]
  foreach mode $modes {
    lappend inputs [file join [setting TREE_SDC_DIR] $mode.sdc]
  }
  foreach corner {SLOW FAST} {
    if {[setting TREE_SPEF_$corner none] ne "none"} {
      lappend inputs [setting TREE_SPEF_$corner]
    }
  }
  need_files $inputs

  set threads [setting TREE_THREADS 1]
  set jobs    [setting TREE_JOBS 3]

  # Sessions run a few at a time, each writing its own log, so that no pipe
  # fills up and stalls a session.
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      lappend sessions $mode $corner
    }
  }
  set running {}
  foreach {mode corner} $sessions {
    set ::env(TREE_MODE) $mode
    set ::env(TREE_CORNER) $corner
    set log [file join $out ${mode}_$corner.log]
    file delete -force [file join $out ${mode}_$corner.tsv]
    set command [list [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script]]
    lappend running [open "|$command >& $log" w] $mode $corner
    if {[llength $running] >= 3 * $jobs} {
      set running [finish_session $running $out tables]
    }
  }
  while {[llength $running] > 0} {
    set running [finish_session $running $out tables]
  }
  unset ::env(TREE_MODE) ::env(TREE_CORNER)

  if {[info exists ::data_pins]} {
    dict for {tree pins} $::data_pins {
      puts "INFO the $tree tree also reaches [llength [lsort -unique $pins]] data pins, such as [lindex $pins 0]"
    }
  }
  if {[setting TREE_SPEF_SLOW none] eq "none" || [setting TREE_SPEF_FAST none] eq "none"} {
    puts "INFO no SPEF for a corner: its wires are estimated from placement"
  }

  set ::failed 0
  foreach corner $corners {
    foreach mode $modes {
      lassign $tables($mode,$corner) arrivals host
      foreach tree {link eclk rclk} {
        set values [dict values [dict get $arrivals $tree]]
        lassign [spread $values] latest earliest
        set skew [expr {$latest - $earliest}]
        set prefix clock_${mode}_${corner}_$tree
        if {$mode eq "shift"} {
          puts [format "INFO %s latest %.1f earliest %.1f skew %.1f ps over %d pins" \
                  $prefix $latest $earliest $skew [llength $values]]
        } elseif {$tree eq "link"} {
          figure ${prefix}_latest_ps $latest $insertion_limit_ps
          figure ${prefix}_earliest_ps $earliest $insertion_limit_ps
          figure ${prefix}_skew_ps $skew $skew_limit_ps
        } else {
          figure ${prefix}_skew_ps $skew $skew_limit_ps
        }
      }
    }

    # Host port registers, func32 against func16
    lassign $tables(func32,$corner) arrivals32 host
    lassign $tables(func16,$corner) arrivals16
    if {[dict size $host] == 0} {
      fail_run "no register is fed by lnk_rx_* or drives lnk_tx_*"
    }
    set worst 0.0
    set count 0
    foreach {pin arrival32} [dict get $arrivals32 link] {
      set inst [file dirname $pin]
      if {![dict exists $host $inst]} {
        continue
      }
      if {![dict exists $arrivals16 link $pin]} {
        fail_run "$pin is in the func32 tree and not in the func16 tree"
      }
      set difference [expr {abs($arrival32 - [dict get $arrivals16 link $pin])}]
      set worst [expr {max($worst, $difference)}]
      incr count
    }
    if {$count != [dict size $host]} {
      fail_run "[expr {[dict size $host] - $count}] host port registers are not on the link tree"
    }
    puts [format "INFO %d host port registers at the %s corner" $count $corner]
    figure clock_${corner}_host_mode_difference_ps $worst $mode_limit_ps
  }
  exit [expr {$::failed ? 1 : 0}]
}

if {[info exists ::env(TREE_MODE)]} {
  run_session $::env(TREE_MODE) $::env(TREE_CORNER)
} else {
  run_all
}
