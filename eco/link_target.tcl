# ============================================================================
# link_target.tcl  Scan-stitched netlist of the patched RTL
# ============================================================================

# The synthesized netlist gets the layout's scan flops and the scan chains in
# the order of link_chains.py, so that the ECO finds the scan logic of the
# routed block unchanged.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(LINK_SYNTH)
link_design $::env(TOP)
source $::env(PROJECT_ROOT)/flow/scripts/scan_swap.tcl

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Chain order, one line per flop: chain index and instance name
set chains [dict create]
set stream [open $::env(LINK_ORDER) r]
while { [gets $stream line] >= 0 } {
  set split [string first " " $line]
  dict lappend chains [string range $line 0 [expr { $split - 1 }]] [string range $line [expr { $split + 1 }] end]
}
close $stream

set stitched 0
dict for {index names} $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach name $names {
    set flop [$block findInst $name]
    if { $flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]] } {
      utl::error FLW 1011 "No scan flop $name"
    }
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_en
    set output [$flop findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "scan_link_$stitched"]
    }
    set previous [$output getNet]
    incr stitched
  }

  # The scan output keeps the buffer that synthesis put on it
  set driver ""
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    utl::error FLW 1012 "scan_out\[$index\] has no buffer"
  }
  [$driver findITerm A] connect $previous
}

foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL" } {
    utl::error FLW 1013 "Scan flop [$inst getName] is on no chain"
  }
}
puts "Link target: $stitched flops stitched"
write_verilog $::env(LINK_TARGET)
