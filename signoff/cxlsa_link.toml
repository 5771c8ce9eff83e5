# ============================================================================
# cxlsa_link.toml  Sign-off of the link-layer ECO layout of release 1.7
# ============================================================================

include = ["signoff/cxlsa.limits.toml", "signoff/cxlsa.common.toml"]
design  = "build/fix/design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The RTL is the frozen source with the root patch and the link patch, and
# the routed netlist is proved equal to it synthesized again
[files]
synth = "build/fix/synth/cxlsa.v"
def   = "build/pnr/results/asap7/cxlsa/link/6_final.def"
gds   = "build/pnr/results/asap7/cxlsa/link/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The start is the notch ECO's layout of release 1.6. Ports, pins, their
# order and the outline stay. The placement does not: the new logic is placed
# on free sites beside its neighbours, and legalization shifts cells next to
# it within their rows.
[frozen]
start  = "build/pnr/results/asap7/cxlsa/notch/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the link-layer change adds about a thousand cells among the existing ones, and legalization moves neighbouring cells within their rows to make room; the clock root cells and nets keep their places and wires, which the ECO holds"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# The first scan flop of the final netlist loses its scan input
[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/cut_scan_chain.py build/pnr/results/asap7/cxlsa/link/6_final.v"
command = "OWN_RESULTS=build/pnr/results/asap7/cxlsa/link OWN_ONLY=own_scan_shift signoff/scripts/run_own.sh"
says    = "broken FAIL"
needs   = ["build/pnr/results/asap7/cxlsa/link/6_final.v"]

# The clock gate of prefetch line 3 loses its test enable, so the line
# shifts only on the cycles when its load enable happens to be high
[[fault]]
name    = "prefetch_gate_test_enable_low"
build   = "python3 tests/faults/tie_gate_test_enable.py build/pnr/results/asap7/cxlsa/link/6_final.v"
command = "OWN_RESULTS=build/pnr/results/asap7/cxlsa/link OWN_ONLY=own_scan_shift signoff/scripts/run_own.sh"
says    = "shift_cycles none"
needs   = ["build/pnr/results/asap7/cxlsa/link/6_final.v"]

# cfg_ack also takes a net that nothing drives
[[fault]]
name    = "cfg_ack_undriven"
patch   = "tests/faults/cfg_ack_undriven.patch"
command = "python3 signoff/scripts/four_state.py"
says    = "cfg_ack=x"

# One leaf net of the link tree, the one that clocks ll_up, carries 200 fF
# more on each node
[[fault]]
name    = "link_leaf_loaded"
build   = "python3 tests/faults/load_clock_net.py build/pnr/results/asap7/cxlsa/link/6_final.spef build/pnr/results/asap7/cxlsa/link/6_final.v ll_up"
command = "OWN_RESULTS=build/pnr/results/asap7/cxlsa/link OWN_ONLY=own_clock_tree signoff/scripts/run_own.sh"
says    = "80 FAIL"
needs   = ["build/pnr/results/asap7/cxlsa/link/6_final.def", "build/pnr/results/asap7/cxlsa/link/6_final.spef",
           "build/pnr/results/asap7/cxlsa/link/6_final.v"]
release = true

# Every LVT and RVT cell of the placed block turns SLVT
[[fault]]
name    = "slvt_everywhere"
build   = "sed -i 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' build/pnr/results/asap7/cxlsa/base/3_3_place_gp.def"
command = "OWN_ONLY=own_area_vt signoff/scripts/run_own.sh"
says    = "28 FAIL"
needs   = ["build/pnr/results/asap7/cxlsa/base/3_3_place_gp.def"]

# The lclk32 enable chain of the root multiplexer runs on the rising edge
[[fault]]
name    = "clk_root_rising_enable"
patch   = "tests/faults/clk_root_rising_enable.patch"
command = "sh tests/run_clk_root.sh"
says    = "CLK_ROOT FAIL"

# One late clock-to-output arc of the func32 slow timing view is 20 ps faster
[[fault]]
name    = "model_arc_faster"
build   = "python3 tests/faults/speed_model_arc.py build/views/lib/cxlsa_func32_slow.lib 'lnk_tx_flit[7]' 20"
command = "MODELS_ONLY=func32_slow MODELS_PORTS='lnk_tx_*' OWN_PENDING=/dev/null OWN_ONLY=own_timing_models OWN_RESULTS=build/pnr/results/asap7/cxlsa/link signoff/scripts/run_own.sh"
says    = "1.0 FAIL  lnk_tx_flit[7] setup"
needs   = ["build/views/lib/cxlsa_func32_slow.lib", "build/views/lib/cxlsa_func32_slow.sdc",
           "build/pnr/results/asap7/cxlsa/link/6_final.def", "build/pnr/results/asap7/cxlsa/link/6_final.spef"]

# One signal pin of the abstract moves by a routing track along its edge
[[fault]]
name    = "lef_pin_moved"
build   = "python3 tests/faults/move_lef_pin.py build/views/cxlsa.lef"
command = "python3 signoff/scripts/abstract_check.py --lef build/views/cxlsa.lef --def build/pnr/results/asap7/cxlsa/link/6_final.def --gds build/views/cxlsa.gds"
says    = "abstract_pin_rect_mismatches 1 0 FAIL"
needs   = ["build/views/cxlsa.lef", "build/views/cxlsa.gds", "build/pnr/results/asap7/cxlsa/link/6_final.def"]

# One M4 rectangle drawn inside the notch of the hand-off GDS
[[fault]]
name    = "notch_shape_drawn"
build   = "python3 tests/faults/draw_in_notch.py build/views/cxlsa.gds"
command = "python3 signoff/scripts/abstract_check.py --lef build/views/cxlsa.lef --def build/pnr/results/asap7/cxlsa/link/6_final.def --gds build/views/cxlsa.gds"
says    = "gds_notch_shapes 1 0 FAIL"
needs   = ["build/views/cxlsa.lef", "build/views/cxlsa.gds", "build/pnr/results/asap7/cxlsa/link/6_final.def"]
