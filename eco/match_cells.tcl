# ============================================================================
# match_cells.tcl  Root, tree and hold cells of the matched ECO
# ============================================================================

# Root masters and places of the set whose rounded edge sums agree at both
# corners (run 24, attempt 3). The output stage keeps its master and place,
# so the root output net and the tree input that it drives keep their wires.
# The scan gate is NAND2x2, since sclk passes two stages of the root.
set root_masters [dict create \
  u_gate32    NAND2xp67_ASAP7_75t_L \
  u_gate16    NAND2xp67_ASAP7_75t_L \
  u_merge     NAND2xp5_ASAP7_75t_SL \
  u_func_gate NAND2xp5_ASAP7_75t_L \
  u_scan_gate NAND2x2_ASAP7_75t_SL \
  u_test_mux  NAND2x1_ASAP7_75t_SL \
]

set root_places [dict create \
  u_func_gate {152.388 86.940} \
  u_scan_gate {152.712 86.400} \
  u_test_mux  {152.820 86.940} \
]

# The first tree buffer below the root is BUFx24 SLVT already. The buffer
# under it that drives 11,430 of the 16,467 link sinks is faster as BUFx16f
# at its load, and the three retry buffer clock gates, whose registers were
# the latest, are faster as ICGx2.
set tree_masters [dict create \
  clkbuf_2_0__f__022093_     BUFx16f_ASAP7_75t_SL \
  u_retry_buf/u_a_gate/u_icg  ICGx2_ASAP7_75t_SL \
  u_retry_buf/u_w1_gate/u_icg ICGx2_ASAP7_75t_SL \
  u_retry_buf/u_w2_gate/u_icg ICGx2_ASAP7_75t_SL \
]

# Input paths that missed hold in shift at the fast corner, each with over
# 390 ps of setup slack in every mode
set hold_buffers [list \
  {u_lnk_rx/r0_flit[31]$_DFF_P_/D}                 BUFx2_ASAP7_75t_R \
  {u_lnk_rx/r0_flit[72]$_DFF_P_/D}                 BUFx2_ASAP7_75t_R \
  {u_rdata_buf/near_line[30]$_DFF_P_/SI}           BUFx2_ASAP7_75t_R \
  {u_emu_s2m/g_slot[0].slot_word[51]$_DFF_P_/D}    BUFx2_ASAP7_75t_R \
  {u_emu_s2m/g_slot[2].slot_word[51]$_DFF_P_/D}    BUFx2_ASAP7_75t_R \
]
