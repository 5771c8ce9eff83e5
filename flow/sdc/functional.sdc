# ============================================================================
# functional.sdc  Ports and crossings of both rate modes
# ============================================================================

# ----------------------------------------------------------------------------
# Host flit ports (link clock)
# ----------------------------------------------------------------------------

set link_inputs  [get_ports -filter "direction == input"  lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]
set outside [at_mean_arrival $link_clock]
set_input_delay  {*}$outside -max $link_budget $link_inputs
set_input_delay  {*}$outside -min 0            $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0            $link_outputs

# ----------------------------------------------------------------------------
# Emulator port (eclk)
# ----------------------------------------------------------------------------

set emulator_inputs  [get_ports -filter "direction == input"  emu_*]
set emulator_outputs [get_ports -filter "direction == output" emu_*]
set outside [at_mean_arrival eclk]
set_input_delay  {*}$outside -max 1800 $emulator_inputs
set_input_delay  {*}$outside -min 0    $emulator_inputs
set_output_delay {*}$outside -max 1800 $emulator_outputs
set_output_delay {*}$outside -min 0    $emulator_outputs

# ----------------------------------------------------------------------------
# Register port (rclk)
# ----------------------------------------------------------------------------

set register_inputs  [get_ports -filter "direction == input"  cfg_*]
set register_outputs [get_ports -filter "direction == output" cfg_*]
set outside [at_mean_arrival rclk]
set_input_delay  {*}$outside -max 5500 $register_inputs
set_input_delay  {*}$outside -min 0    $register_inputs
set_output_delay {*}$outside -max 5500 $register_outputs
set_output_delay {*}$outside -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Scan ports (link clock)
# ----------------------------------------------------------------------------

# The chains shift only in test mode, so here the scan ports carry nothing.
# They take the host ports' budget on the link clock, which keeps the head
# and tail of every chain timed.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set outside [at_mean_arrival $link_clock]
set_input_delay  {*}$outside -max $link_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $link_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset asserts at once through the clear pins of its synchronizers and
# is released by them, so its port needs only a bound on the way to those
# pins: one period of the fastest clock that the reset reaches.
set_max_delay -ignore_clock_latency 1000  -from [get_ports rst_lnk_n]
set_max_delay -ignore_clock_latency 4000  -from [get_ports rst_emu_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_lnk_n rst_emu_n rst_cfg_n}]

# The link reset also clears lnk_tx_valid and lnk_ll_up, but only through its
# synchronizer's asynchronous clear, whose arc sign-off timing does not trace,
# and the scan bypass beside it is cut by test_mode. No path from the port to
# those outputs is timed, so no bound is set on it.

# ----------------------------------------------------------------------------
# Link and emulator sides
# ----------------------------------------------------------------------------

# Gray pointers, the flush handshake and viral cross through synchronizers,
# and FIFO words are read only after their pointer has crossed. One link
# period bounds every such path, which also keeps the pointer bits within a
# cycle of each other.
set_max_delay -ignore_clock_latency $link_period -from [get_clocks $link_clock] -to [get_clocks eclk]
set_false_path -hold                             -from [get_clocks $link_clock] -to [get_clocks eclk]
set_max_delay -ignore_clock_latency $link_period -from [get_clocks eclk] -to [get_clocks $link_clock]
set_false_path -hold                             -from [get_clocks eclk] -to [get_clocks $link_clock]

# emu_s2m_viral keeps its eclk budget at the port but enters a link
# synchronizer directly, so its bound is that budget plus one link period.
set_max_delay -ignore_clock_latency [expr {1800 + $link_period}] -from [get_ports emu_s2m_viral] -to [get_clocks $link_clock]

# ----------------------------------------------------------------------------
# Register port handshakes
# ----------------------------------------------------------------------------

# Requests, acknowledgments and held register values cross through
# synchronizers on the receiving side. Each path is bounded by one period
# of the faster of its two clocks.
set_max_delay -ignore_clock_latency $link_period -from [get_clocks rclk] -to [get_clocks $link_clock]
set_false_path -hold                             -from [get_clocks rclk] -to [get_clocks $link_clock]
set_max_delay -ignore_clock_latency $link_period -from [get_clocks $link_clock] -to [get_clocks rclk]
set_false_path -hold                             -from [get_clocks $link_clock] -to [get_clocks rclk]
set_max_delay -ignore_clock_latency 4000 -from [get_clocks rclk] -to [get_clocks eclk]
set_false_path -hold                     -from [get_clocks rclk] -to [get_clocks eclk]
set_max_delay -ignore_clock_latency 4000 -from [get_clocks eclk] -to [get_clocks rclk]
set_false_path -hold                     -from [get_clocks eclk] -to [get_clocks rclk]
