# ============================================================================
# cxlsa_eco.toml  Sign-off of the link clock root ECO
# ============================================================================

include = ["signoff/cxlsa.limits.toml", "signoff/cxlsa.common.toml"]
design  = "build/eco/design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The netlist is the patched RTL synthesized again, so that the ECO netlist
# is proved equal to it
[files]
synth = "build/eco/synth/cxlsa.v"
def   = "build/pnr/results/asap7/cxlsa/eco/6_final.def"
gds   = "build/pnr/results/asap7/cxlsa/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The AO22 of the test mux, u_test_mux, gives way to the NAND2 output stage of
# the same name one row above its place. The placement check counts no other
# change: the gates and the merge change master in their places, and fill is
# removed ahead of the ECO and placed again after it. The pins and outline
# stay.
[frozen]
start  = "build/pnr/results/asap7/cxlsa/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_clk_root/u_test_mux"]
reason = "u_test_mux, the AO22 of the test mux, is replaced by the NAND2 output stage of the same name, legalized one row above the AO22's place"
