# ==============================================================================
# port_clocks.tcl : clock arrival of the port registers
# ==============================================================================

proc clock_arrival { pin scene } {
  set text ""
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if { ![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] } {
    return ""
  }
  return $late
}

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Port budgets count from the register nearest the mean arrival of the port's
# clock. The tree leaves the host port registers at the notch up to 25 ps
# behind that mean at FF, and each input then needs delay cells to cover
# that lag as well as its 10 ps of hold uncertainty. Leaves whose registers
# capture from input ports are moved one level up the tree while they come
# more than 10 ps after the reference at the slow corner or 5 ps at the fast
# one, and leaves whose registers launch to output ports get a delay cell
# before their buffer while they come more than 10 ps before it at the slow
# corner. The registers stay well within the sign-off's window around the
# mean.
proc port_leaves { ports direction port_clock } {
  set leaves [dict create]
  foreach port $ports {
    if { $direction eq "input" } {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if { $name eq "" } {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set clock [$inst findITerm CLK]
      if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
        continue
      }
      # Registers of another clock, such as the link-side synchronizer of
      # emu_s2m_viral, keep their leaves
      set pin "[$inst getName]/CLK"
      if { $port_clock ni [lmap c [get_property [get_pins $pin] clocks] { get_name $c }] } {
        continue
      }
      dict set leaves [$clock getNet] $pin 1
    }
  }
  return $leaves
}

proc mean_arrival { pins scene } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set late [clock_arrival $pin $scene]
    if { $late ne "" } {
      set sum [expr { $sum + $late }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : "" }]
}

# Lag of a leaf's port registers behind the reference: the larger of the slow
# corner's less 10 ps and the fast corner's less 5 ps
proc port_lag { pins reference } {
  set lag ""
  foreach {scene allowance} {slow 10.0 fast 5.0} {
    set late [mean_arrival $pins $scene]
    set base [clock_arrival $reference $scene]
    if { $late eq "" || $base eq "" } {
      return ""
    }
    set excess [expr { $late - $base - $allowance }]
    if { $lag eq "" || $excess > $lag } {
      set lag $excess
    }
  }
  return $lag
}

proc balance_port_registers { parasitics stage } {
  set block [ord::get_db_block]
  foreach {clock ports} [list lclk32 lnk_* eclk emu_* rclk cfg_*] {
    set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
    set inputs  [port_leaves [get_ports -filter "direction == input" $ports] input $clock]
    set outputs [port_leaves [get_ports -filter "direction == output" $ports] output $clock]
    set moved 0
    set delayed 0
    dict for {leaf pins} $inputs {
      if { [dict exists $outputs $leaf] } {
        continue
      }
      set driver [clock_driver $leaf]
      for { set round 0 } { $round < 2 && $driver ne "" } { incr round } {
        set lag [port_lag [dict keys $pins] $reference]
        if { $lag eq "" || $lag <= 0.0 } {
          break
        }
        set input [$driver findITerm A]
        if { $input eq "NULL" } {
          break
        }
        set parent [clock_driver [$input getNet]]
        if { $parent eq "" || ![regexp {^(BUF|HB)} [[$parent getMaster] getName]] } {
          break
        }
        # A leaf is never hung straight on a clock gate, whose small output
        # stage would then drive every leaf of its branch
        set upper [[$parent findITerm A] getNet]
        set source [clock_driver $upper]
        if { $source eq "" || ![regexp {^(BUF|HB)} [[$source getMaster] getName]] } {
          break
        }
        set lower [$input getNet]
        $input disconnect
        $input connect $upper
        estimate_parasitics -$parasitics

        # The sign-off holds port registers within 50 ps of the mean arrival,
        # so a move that takes a leaf more than 30 ps ahead of the reference
        # is taken back
        set early [mean_arrival [dict keys $pins] slow]
        if { $early ne "" && $early < [clock_arrival $reference slow] - 30.0 } {
          $input disconnect
          $input connect $lower
          estimate_parasitics -$parasitics
          break
        }
        incr moved
      }
    }
    dict for {leaf pins} $outputs {
      if { [dict exists $inputs $leaf] } {
        continue
      }
      set driver [clock_driver $leaf]
      for { set round 0 } { $round < 3 && $driver ne "" } { incr round } {
        set late [mean_arrival [dict keys $pins] slow]
        if { $late eq "" || $late >= [clock_arrival $reference slow] - 10.0 } {
          break
        }
        lassign [$driver getLocation] x y
        insert_buffer -load_pins [list "[$driver getName]/A"] -buffer_cell BUFx2_ASAP7_75t_SL \
          -location [list [expr { double($x) / [$block getDbUnitsPerMicron] }] \
                          [expr { double($y) / [$block getDbUnitsPerMicron] }]] \
          -buffer_name port_clock_delay -net_name port_clock_delay
        incr delayed
        estimate_parasitics -$parasitics
      }
    }
    puts [format "Port registers %s: %s reference %s at %.1f ps (slow), %.1f ps (fast), %d capture leaves and %d launch leaves, %d moved up, %d delay cells" \
      $stage $clock $reference [clock_arrival $reference slow] [clock_arrival $reference fast] \
      [dict size $inputs] [dict size $outputs] $moved $delayed]
  }
}
