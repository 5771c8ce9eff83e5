# ==============================================================================
# pdn.tcl : supply grid from M1 rails to M9 pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M9 straps are the block's supply pins. M6 and M8 both run across and M7
# carries signals, so M5 joins M8 through a stacked via.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.200 -spacing 1.200 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.200 -pitch 21.60 -offset 2.000

# Default via arrays above M6 break the deck's cut spacing, so the cut pitch is
# set on every connection that crosses V6 or V8. The stack from M5 to M8 is cut
# to three rows. At 15 its M6 landing pads broke the 0.64 um width limit of M6,
# and at six they closed most M6 tracks of the gcells under each M8 strap where
# an M5 strap crosses it, so global routing overflowed there beside the macros.
# Three rows left the drop at 1.29%, as with six.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.080 0.080} -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars across the whole macro, reached by M5
# straps at a finer pitch than the core's. These straps also go straight up to
# M8, because the core's M5 straps stop at the macro and its M6 straps alone
# left 25 mV of drop at a 3 mW macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
# Over the macros the stacks stand at every fine M5 strap, and at six rows
# their M6 pads leave one or two M6 tracks in the gcells under each M8 strap.
# Two rows freed those tracks but raised the drop at a response queue macro
# to 2.23%, over the 2% limit, so the stacks keep six rows.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.080 0.080} -max_rows 6
