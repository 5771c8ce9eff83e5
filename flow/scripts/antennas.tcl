# ==============================================================================
# antennas.tcl : antenna repair after global route
# ==============================================================================

# The ratio margin leaves room for the longer wires of detailed routing.
repair_antennas -ratio_margin 30
check_antennas
