# ============================================================================
# shift.sdc  Constraints of the scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode: the test muxes of the link, eclk and rclk roots pass sclk
set_case_analysis 1 [get_ports test_mode]

# Both rate enables are held off. The test mux already blocks the merge, and
# this keeps lclk32 and lclk16 off its functional input as well.
set_case_analysis 0 [get_pins u_clk_root/u_gate32/B]
set_case_analysis 0 [get_pins u_clk_root/u_gate16/B]

# scan_en is left free, so that shift and capture paths are both timed on
# sclk. Held high, it left the scan_en tree untimed in every mode, and repair
# sized its buffers down past the slew limit; the clock gates' test enables
# would also stop their clocks in the timer.

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 300 [get_clocks sclk]

source flow/sdc/common.sdc

# ----------------------------------------------------------------------------
# Ports (sclk)
# ----------------------------------------------------------------------------

# The tester drives and strobes every port on sclk and is given a fifth of
# the period at each end. Functional ports take the same budget, so that no
# path is left untimed while the tester holds them.
set timed_inputs  [get_ports -filter "direction == input"  {lnk_* emu_* cfg_* scan_*}]
set timed_outputs [get_ports -filter "direction == output" {lnk_* emu_* cfg_* scan_*}]
set outside [at_mean_arrival sclk]
set_input_delay  {*}$outside -max 2000 $timed_inputs
set_input_delay  {*}$outside -min 0    $timed_inputs
set_output_delay {*}$outside -max 2000 $timed_outputs
set_output_delay {*}$outside -min 0    $timed_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In test mode each reset bypasses its synchronizer and drives its domain's
# registers directly. The tester holds the resets during shift, so one sclk
# period bounds them. The input delay gives the paths a start point, since
# the bypass leaves some register inputs (the reset-level synchronizers of the
# register port) with this port as their only source. The bound counts the
# tester's 2000 ps at the input, and at an output its 2000 ps there too, so
# half a period would leave 1000 ps for the emulator port's valids and
# readies that the bypassed reset clears (3130 ps at the slow corner).
set_input_delay  {*}$outside -max 2000 [get_ports {rst_lnk_n rst_emu_n rst_cfg_n}]
set_input_delay  {*}$outside -min 0    [get_ports {rst_lnk_n rst_emu_n rst_cfg_n}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_lnk_n rst_emu_n rst_cfg_n}]
# The tester holds the resets through shift, so no hold check applies
set_false_path -hold                     -from [get_ports {rst_lnk_n rst_emu_n rst_cfg_n}]

# ----------------------------------------------------------------------------
# Root mux chains
# ----------------------------------------------------------------------------

# lnk_rate16_sel is registered on the link tree, here sclk, from the lclk16
# enable chain. The path ends in a plain register whose value the tester
# does not use in shift, and is bounded by one lclk16 period.
set_max_delay -ignore_clock_latency 2000 -from [get_clocks lclk16] -to [get_clocks sclk]
# The two clocks are unrelated, so no hold check applies across them
set_false_path -hold                     -from [get_clocks lclk16] -to [get_clocks sclk]
