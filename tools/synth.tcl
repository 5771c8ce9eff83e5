# ============================================================================
# synth.tcl  gatesyn script for the flat cxlsa netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# Instance paths keep the slash, so that u_clk_root/u_gate32/B in the mode
# constraints names the same pin here, in layout and in sign-off
set_flatten_separator /

# Registers keep their names and values for the equivalence check against
# the RTL and the scan swap from DFFHQN to SDFH
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------

# LVT first, as the first library sets the units, and the SRAMs last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------

# Flops with a Q output have no scan twin, and scan flops, latches and clock
# gates come only from the RTL or from scan insertion. Fractional drive cells
# are barred as in the layout flow.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    SDF*
    DHL*
    DLL*
    ICG*
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $::env(SYNTH_TOP) -parameter XFIFO_DEPTH=$::env(XFIFO_DEPTH) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A later netlist of a changed RTL builds its operators as an earlier run
# chose them, so that an ECO on that run's layout finds them again
file mkdir $::env(SYNTH_STAGES)
if { [info exists ::env(SYNTH_LIKE)] } {
    synthesize -stages $::env(SYNTH_STAGES) -like $::env(SYNTH_LIKE)
} else {
    synthesize -stages $::env(SYNTH_STAGES)
}
if { [info exists ::env(SYNTH_CHOICES)] } {
    report_choices > $::env(SYNTH_CHOICES)
}

report_results
report_cell_usage -flat
report_checks -path_count 20 -format end
report_checks -path_count 5

write_netlist $::env(SYNTH_NETLIST)
