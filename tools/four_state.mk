# ============================================================================
# four_state.mk  Simulator commands of the four-state and scan runs
# ============================================================================

OWN_SIM         ?= poppy sim
OWN_SIM_THREADS ?= 2

# ----------------------------------------------------------------------------
# Four-state power-up run on the RTL
# ----------------------------------------------------------------------------

# Registers start unknown, the simulator's default, so that no reset is assumed
.PHONY: four-state
four-state:
	$(OWN_SIM) -f $(FOUR_STATE_FILES) --top four_state_tb --seed 1 --threads $(OWN_SIM_THREADS) \
	  $(FOUR_STATE_ARGS) > $(FOUR_STATE_LOG) 2>&1

# ----------------------------------------------------------------------------
# Scan shift on a netlist
# ----------------------------------------------------------------------------

# The kit's cell models run without their specify blocks
.PHONY: scan-shift
scan-shift:
	$(OWN_SIM) -f $(SCAN_SHIFT_FILES) --top scan_shift_tb --seed 1 --threads $(OWN_SIM_THREADS) \
	  -nospecify $(SCAN_SHIFT_ARGS) > $(SCAN_SHIFT_LOG) 2>&1
