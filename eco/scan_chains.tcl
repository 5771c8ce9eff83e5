# ============================================================================
# scan_chains.tcl  Scan chain order of a routed database
# ============================================================================

read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]

# Source of a net through buffers and inverter pairs, with the parity of the
# inverters passed on the way
proc chain_source { net } {
  set inverted 0
  for { set hop 0 } { $hop < 16 } { incr hop } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      utl::error FLW 1001 "Net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if { [string match SDFH* $master] } {
      return [list flop [$driver getName] $inverted]
    }
    if { [regexp {^INV} $master] } {
      set inverted [expr { 1 - $inverted }]
    } elseif { ![regexp {^(BUF|HB)} $master] } {
      utl::error FLW 1002 "Scan path through [$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 1003 "Scan path from [$net getName] is longer than 16 cells"
}

set stream [open $::env(CHAIN_OUT) w]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    puts $stream [join [concat [list scan_in [$inst getName]] [chain_source [[$inst findITerm SI] getNet]]] "\t"]
  }
}
for { set index 0 } { $index < $::env(SCAN_CHAINS) } { incr index } {
  set port "scan_out\[$index\]"
  puts $stream [join [concat [list scan_out $port] [chain_source [[$block findBTerm $port] getNet]]] "\t"]
}
close $stream
