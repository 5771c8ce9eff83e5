# ==============================================================================
# scan_swap.tcl : replace plain flops by scan flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Reset synchronizers and the root mux's enable flops stay plain.
set keep_plain {u_lnk_rst_sync u_emu_rst_sync u_cfg_rst_sync u_clk_root}

# ------------------------------------------------------------------------------
# Swap by recreation
# ------------------------------------------------------------------------------
# SDFH has the pins of DFFHQN plus SE and SI, so the instance is rebuilt under
# its own name with its nets. SE and SI stay open until the chains are stitched.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt] } {
    continue
  }
  set plain 0
  foreach pattern $keep_plain {
    if { [string first $pattern $name] >= 0 } {
      set plain 1
    }
  }
  if { $plain } {
    incr skipped
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $twin eq "NULL" } {
    utl::error FLW 911 "No scan twin SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH, $skipped kept plain"
