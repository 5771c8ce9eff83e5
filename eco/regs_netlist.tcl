# ============================================================================
# regs_netlist.tcl  Link ECO netlist with the register ECO's edits
# ============================================================================

# The netlist that sign-off's equivalence check holds the register ECO's
# block against: the link ECO's synthesis with the same cell edits.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(REGS_SOURCE)
link_design $::env(TOP)

source $::env(REGS_CELLS)
set ::regs_escaped 0
regs_change
write_verilog $::env(REGS_NETLIST)
