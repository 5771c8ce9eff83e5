# ============================================================================
# common.sdc  Clocks, port drive and derates of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both link clocks exist in every mode, because each one clocks its own select
# synchronizers in the root mux. The mode's case analysis lets one of them, or
# neither, pass the mux to the link tree.
create_clock -name lclk32 -period 1000  [get_ports lclk32]
create_clock -name lclk16 -period 2000  [get_ports lclk16]
create_clock -name eclk   -period 4000  [get_ports eclk]
create_clock -name rclk   -period 10000 [get_ports rclk]

set_clock_uncertainty -setup  30 [get_clocks lclk32]
set_clock_uncertainty -setup  60 [get_clocks lclk16]
set_clock_uncertainty -setup 120 [get_clocks eclk]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold   10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs and checks get 10%
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Root mux select handshake
# ----------------------------------------------------------------------------

# The falling-edge enable chains on lclk32 and lclk16 read each other's last
# stage through synchronizers. These paths are bounded by one lclk32 period
# instead of being timed between unrelated edges.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks lclk32] -to [get_clocks lclk16]
set_false_path -hold                     -from [get_clocks lclk32] -to [get_clocks lclk16]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks lclk16] -to [get_clocks lclk32]
set_false_path -hold                     -from [get_clocks lclk16] -to [get_clocks lclk32]

source /opt/signoff/sdc.tcl

# pcs_rate16 changes with both clocks running and enters a synchronizer on
# each of them. Its zero delay on lclk32 only gives the timer a start.
set_input_delay {*}[at_mean_arrival lclk32] 0 [get_ports pcs_rate16]

# One lclk32 period bounds the rate select's way to both chains
set_max_delay -ignore_clock_latency 1000 -from [get_ports pcs_rate16]
set_false_path -hold                     -from [get_ports pcs_rate16]
