# ============================================================================
# check_placed.tcl  laypnr checks of the placed block in one mode
# ============================================================================

read_db $::env(PLACED_ODB)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_sdc $::env(CHECK_SDC)

# Under --run-record the run fails on an illegal cell or macro, a supply net
# in pieces, an unclocked register or an untimed endpoint, and --no-guess
# stops it at a constraint that matches nothing
check_run -last {placement power_grid clocked timed}
