# ============================================================================
# cxlsa_notch.toml  Sign-off of the notch clearance and pin buffer ECO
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
# no placed cell. Fill is removed ahead of it and placed again after it. The
# supply straps cut back from the notch are not part of the placement, pins
# or outline.
[frozen]
start  = "build/pnr/results/asap7/cxlsa/match/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = "no placed cell of the start moves; the eleven pin buffers are new cells on free sites beside the scan input pins"
