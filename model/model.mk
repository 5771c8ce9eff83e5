# ============================================================================
# model.mk : Murphi model checks of the link layer
# ============================================================================

MODEL_SRC     := model
MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -std=c11
MODEL_RUMUR   := --threads $(MODEL_THREADS) --value-type int16_t \
                 --deadlock-detection stuck --colour off

# The Recovery run of the message model trades CRC errors for one Recovery
# with flit loss, because both together run far past the time limit.
MODEL_RECOVERY_EDIT := -e 's/^  MAX_ERRORS   : 2;/  MAX_ERRORS   : 0;/' \
                       -e 's/^  MAX_RECOVERY : 0;/  MAX_RECOVERY : 1;/'

# The wrap run shrinks the sequence number until stale acknowledgments
# alias into the window, which needs an LLCRD threshold of 1 to fit.
MODEL_WRAP_EDIT := -e 's/^  SEQ_COUNT    : 8; .*/  SEQ_COUNT    : 4;/' \
                   -e 's/^  WINDOW       : 4; .*/  WINDOW       : 3;/' \
                   -e 's/^  ACK_FORCE    : 2; .*/  ACK_FORCE    : 1;/'

MODEL_RUNS := link_msg link_msg_recovery link_msg_wrap ll_pipe

.PHONY: model model-tools
.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

model: model-tools $(MODEL_RUNS:%=$(MODEL_OUT)/%.log)
	@for run in $(MODEL_RUNS); do \
	  grep -h "states, .* rules fired" $(MODEL_OUT)/$$run.log | sed "s/^/$$run: /"; \
	done

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: no C compiler ($(MODEL_CC))"; exit 1; }
	@mkdir -p $(MODEL_OUT)

# ---------------------------------------------------------------------------
# Sources per run
# ---------------------------------------------------------------------------

$(MODEL_OUT)/link_msg.m: $(MODEL_SRC)/link_msg.m | model-tools
	cp $< $@

$(MODEL_OUT)/link_msg_recovery.m: $(MODEL_SRC)/link_msg.m | model-tools
	sed $(MODEL_RECOVERY_EDIT) $< > $@
	grep -q "^  MAX_RECOVERY : 1;" $@

$(MODEL_OUT)/link_msg_wrap.m: $(MODEL_SRC)/link_msg.m | model-tools
	sed $(MODEL_WRAP_EDIT) $< > $@
	grep -q "^  SEQ_COUNT    : 4;" $@
	grep -q "^  ACK_FORCE    : 1;" $@

$(MODEL_OUT)/ll_pipe.m: $(MODEL_SRC)/ll_pipe.m | model-tools
	cp $< $@

# ---------------------------------------------------------------------------
# Generate, compile, run
# ---------------------------------------------------------------------------

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) $(MODEL_RUMUR) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that times out has no "No error found" line, so it fails as well.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $* undecided after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
	    grep -A3 "error trace for the error" $@.tmp | head -4; echo "model: $* failed, see $@.tmp"; exit 1; fi
	mv $@.tmp $@
