# ============================================================================
# model.mk: protocol model checking with rumur
# ============================================================================

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

MODEL_NAMES   := fte_update_messages fte_lock_pipeline fte_epoch_scrub

.PHONY: model model-findings
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).pass)

$(MODEL_BUILD):
	mkdir -p $@

# ---------------------------------------------------------------- verifiers
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	cp $< $@

# A run passes only with exit status 0, the verifier's own verdict and a
# state count. A run past the limit fails like any other.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, ran past $(MODEL_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "$*: FAIL, exit status $$status"; \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$*.log; exit 1; \
	fi; \
	grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "$*: FAIL, no verdict in the log"; exit 1; }; \
	grep -Eq '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log || { echo "$*: FAIL, no state count in the log"; exit 1; }; \
	echo "$*: PASS, $$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_BUILD)/$*.log)"
	@touch $@

# ---------------------------------------------------------------- findings
# Each finding is reproduced by setting one rule choice back to the
# specification's wording. The run must fail with the named property.
define model-finding
$(MODEL_BUILD)/finding_$(1).m: $(MODEL_SOURCE)/$(2).m | $(MODEL_BUILD)
	sed 's/^\(  $(3) *: \)[A-Za-z0-9_]*;/\1$(4);/' $$< > $$@
	grep -q '^  $(3) *: $(4);' $$@

$(MODEL_BUILD)/finding_$(1).found: $(MODEL_BUILD)/finding_$(1).bin
	@rm -f $$@
	@status=0; timeout $(MODEL_LIMIT) $$< > $(MODEL_BUILD)/finding_$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -ne 1 ]; then \
	  echo "finding_$(1): FAIL, exit status $$$$status where a counterexample was expected"; exit 1; \
	fi; \
	grep -q '$(5)' $(MODEL_BUILD)/finding_$(1).log || { echo "finding_$(1): FAIL, another property failed"; exit 1; }; \
	echo "finding_$(1): counterexample found, $(5)"
	@touch $$@

model-findings: $(MODEL_BUILD)/finding_$(1).found
endef

$(eval $(call model-finding,refusal_sequence,fte_update_messages,REFUSAL_TAKES_SEQUENCE,false,message leaves its sequence number open to a copy))
$(eval $(call model-finding,waiting_beat,fte_update_messages,WAITING_BEAT_INTERRUPTED,false,message discarded although its sender expected an outcome))
$(eval $(call model-finding,issue_in_order,fte_lock_pipeline,ISSUE_RULE,ISSUE_IN_ORDER,lookup starved while its lane holds a credit))
$(eval $(call model-finding,issue_any_credit,fte_lock_pipeline,ISSUE_RULE,ISSUE_ANY_CREDIT,lookup starved while its lane holds a credit))
$(eval $(call model-finding,lookup_priority,fte_lock_pipeline,UPDATE_PRIORITY,false,update waited for the SRAM port))
$(eval $(call model-finding,ack_order,fte_epoch_scrub,ACK_MARKED,false,status taken as the answer of another operation))
