# ============================================================================
# root_cells.tcl  Masters and places of the NAND2 link clock root
# ============================================================================

# Both gates and the merge stay in the places of the AND2 and OR2 cells, so
# their masters are no wider. The three cells of the test mux start at the
# given offsets from the AO22, in sites and rows. With these masters and
# places the timer puts the two edges of lclk32 at the root output 0.002 ps
# apart at the slow corner and 0.061 ps at the fast corner, and the link
# tree's insertion stays under 350 ps (run 24). The scan gate is NAND2x2,
# since sclk passes two stages here where it passed one AO22, and with a
# NAND2x1 there shift hold from the eclk tree into the link tree missed by
# 0.5 ps at the fast corner.
set root_masters [dict create \
  u_gate32    NAND2x1_ASAP7_75t_L \
  u_gate16    NAND2x1_ASAP7_75t_L \
  u_merge     NAND2xp67_ASAP7_75t_SL \
  u_func_gate NAND2x1_ASAP7_75t_SL \
  u_scan_gate NAND2x2_ASAP7_75t_SL \
  u_test_mux  NAND2x1_ASAP7_75t_SL \
]

set root_offsets [dict create \
  u_test_mux  {-2 0} \
  u_func_gate {-2 1} \
  u_scan_gate {-2 -1} \
]
