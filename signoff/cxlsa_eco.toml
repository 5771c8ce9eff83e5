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

# The root cells change master or give way to new ones, and fill is removed
# ahead of the ECO and placed again after it, so the fill next to the root
# differs. Every other cell keeps its place, and the pins and outline stay.
[frozen]
start  = "build/pnr/results/asap7/cxlsa/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_clk_root/u_gate32", "u_clk_root/u_gate16", "u_clk_root/u_merge", "u_clk_root/u_test_mux",
          "FILLER_*"]
reason = "u_gate32, u_gate16 and u_merge become NAND2 cells in their places, the AO22 u_test_mux becomes the NAND2 output stage of the test mux in its place, and fill cells are placed again around the two new NAND2 cells"
