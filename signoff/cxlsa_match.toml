# ============================================================================
# cxlsa_match.toml  Sign-off of the matched root and tree ECO
# ============================================================================

include = ["signoff/cxlsa.limits.toml", "signoff/cxlsa.common.toml"]
design  = "build/eco/design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The root's logic is that of the first ECO, so the netlist is again proved
# equal to the patched RTL synthesized again
[files]
synth = "build/eco/synth/cxlsa.v"
def   = "build/pnr/results/asap7/cxlsa/match/6_final.def"
gds   = "build/pnr/results/asap7/cxlsa/match/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The start is the root ECO's layout, which integration holds. Fill is
# removed ahead of the ECO and placed again after it. The placement check
# counts only moved start cells and refuses names that match no change, so
# the cells that change master in place (u_gate32, u_gate16, u_merge,
# clkbuf_2_0__f__022093_ and the w2 stage's clock gate) and the five new hold
# buffers (match_hold_*) are not listed.
[frozen]
start  = "build/pnr/results/asap7/cxlsa/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_clk_root/u_func_gate", "u_clk_root/u_scan_gate", "u_retry_buf.u_a_gate.u_icg",
          "u_retry_buf.u_w1_gate.u_icg"]
reason = "u_func_gate and u_scan_gate take the places where the root set with equal rounded edge sums at both corners was routed and measured, and the clock gates of the retry buffer's a and w1 stages, now ICGx2 to bring the link tree's insertion under release 1.3's, were legalized beside their old places because ICGx2 is wider"
