# ============================================================================
# cxlsa_notch.toml  Sign-off of the notch clearance, pin buffer and root match ECO
# ============================================================================

include = ["signoff/cxlsa.limits.toml", "signoff/cxlsa.common.toml"]
design  = "build/eco/design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The logic is that of the root ECO, so the netlist is again proved equal to
# the patched RTL synthesized again
[files]
synth = "build/eco/synth/cxlsa.v"
def   = "build/pnr/results/asap7/cxlsa/notch/6_final.def"
gds   = "build/pnr/results/asap7/cxlsa/notch/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The start is the matched ECO's layout of release 1.4. The ECO adds eleven
# buffers at the scan input pins (pin_buffer_1 to pin_buffer_11) and moves
# one placed cell, the first buffer of the lclk32 tree, 22 sites left in its
# row. Fill is removed ahead of it and placed again after it. The supply
# straps cut back from the notch are not part of the placement, pins or
# outline.
[frozen]
start  = "build/pnr/results/asap7/cxlsa/match/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["clkbuf_0_lclk32"]
reason = "clkbuf_0_lclk32 moves 1.188 um left, so that its input net and the lclk32 tree's first net are routed again and the rounded rise and fall delays of the link clock root agree at both corners after the supply cut at the notch changed its input net; the eleven pin buffers are new cells on free sites beside the scan input pins"
