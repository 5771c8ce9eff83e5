# ============================================================================
# mutant_proof.mk  gatesyn and eqcheck commands of the mutant proofs
# ============================================================================

# Called from tests/mutant_proofs.py with the settings below. PROOF_DIR is a
# real folder, not a link, because eqcheck refuses paths through links and
# inputs in its own folder.
#   PROOF_DIR     folder of one proof, inputs in PROOF_DIR/in
#   PROOF_TOP     module under proof
#   PROOF_RTL     its sources as written
#   PROOF_MUTANT  the same sources with the mutant
#   PROOF_LIBS    Liberty files of the kit cells that the sources instantiate
#   PROOF_CLOCKS  clock inputs of the module

PROOF_THREADS ?= 2

lib_flags  = $(foreach l,$(PROOF_LIBS),--lib $(l))
comma     := ,
quoted     = $(subst ' ','$(comma) ',$(strip $(foreach w,$(1),'$(w)')))
job        = sed -e 's|@TOP@|$(PROOF_TOP)|g' -e 's|@GOLDEN@|$(1)|g' -e "s|@LIBS@|$(call quoted,$(PROOF_LIBS))|" \
                 -e "s|@CLOCKS@|$(call quoted,$(PROOF_CLOCKS))|" tools/eqcheck_module.yaml > $(PROOF_DIR)/$(2)

# ----------------------------------------------------------------------------
# References and the mutant's netlist
# ----------------------------------------------------------------------------

.PHONY: mutant-inputs
mutant-inputs:
	rm -rf $(PROOF_DIR)/in && mkdir -p $(PROOF_DIR)/in
	gatesyn ref --top $(PROOF_TOP) $(lib_flags) -o $(PROOF_DIR)/in/rtl.v $(PROOF_RTL) \
	  > $(PROOF_DIR)/rtl_ref.log 2>&1
	gatesyn ref --top $(PROOF_TOP) $(lib_flags) -o $(PROOF_DIR)/in/mutant.v $(PROOF_MUTANT) \
	  > $(PROOF_DIR)/mutant_ref.log 2>&1
	gatesyn --top $(PROOF_TOP) $(lib_flags) --same-polarity --registers keep --threads $(PROOF_THREADS) \
	  --stages $(PROOF_DIR)/in/stages -o $(PROOF_DIR)/in/netlist.v $(PROOF_MUTANT) \
	  > $(PROOF_DIR)/synthesis.log 2>&1
	$(call job,rtl.v,against_rtl.yaml)
	$(call job,mutant.v,against_mutant.yaml)

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# The exit status goes to a file of its own (0 equivalent, 1 not, 2 no
# answer, 3 and up refused or not run), so that make itself passes.
.PHONY: against-rtl against-mutant
against-rtl:
	rm -f $(PROOF_DIR)/against_rtl.status
	cd $(PROOF_DIR) && { eqcheck --config against_rtl.yaml > against_rtl.log 2>&1; echo $$? > against_rtl.status; }

against-mutant:
	rm -f $(PROOF_DIR)/against_mutant.status
	cd $(PROOF_DIR) && { eqcheck --config against_mutant.yaml > against_mutant.log 2>&1; echo $$? > against_mutant.status; }
