# ============================================================================
# triage.mk: setup reserve for metal-only changes, both revisions
# ============================================================================

TRIAGE_REVISIONS  ?= base final
TRIAGE_LEVELS     ?= fte_slice fte_front fte
TRIAGE_DIR        ?= $(PROJECT_DIR)/build/triage
TRIAGE_DOCUMENT   ?= $(PROJECT_DIR)/runs/timing_triage.rst
TRIAGE_SCRIPTS    := $(PROJECT_DIR)/tests/scripts
TRIAGE_THREADS    ?= 4

# One spare gate and an island's pitch of wire at SS
TRIAGE_RESERVE_PS ?= 30

# ---------------------------------------------------------------- inputs
# Each level's routed netlist and its one SPEF, which serves every corner.
# Any of them can be named on make's command line, e.g.
# TRIAGE_SPEF_final_fte_slice=...
triage_build = $(PROJECT_DIR)/build$(if $(filter final,$(1)),/final)

$(foreach revision,$(TRIAGE_REVISIONS),$(foreach level,$(TRIAGE_LEVELS), \
  $(eval TRIAGE_NETLIST_$(revision)_$(level) ?= $(call triage_build,$(revision))/$(level)/results/final.v) \
  $(eval TRIAGE_SPEF_$(revision)_$(level) ?= $(call triage_build,$(revision))/$(level)/results/final.spef)))

TRIAGE_PAIRS = $(foreach revision,$(TRIAGE_REVISIONS),$(foreach level,$(TRIAGE_LEVELS),$(revision)-$(level)))

# ---------------------------------------------------------------- one level at SS
# The timer runs in the level's flow environment, which gives the slow
# libraries, the kit's macros and, for the top, the partitions' slow views
# of the same revision
define triage_run
.PHONY: triage-run-$(1)-$(2)
triage-run-$(1)-$(2):
	mkdir -p $(TRIAGE_DIR)
	rm -f $(TRIAGE_DIR)/$(1)_$(2).txt
	TRIAGE_OUT=$(TRIAGE_DIR)/$(1)_$(2).txt TRIAGE_RESERVE_PS=$(TRIAGE_RESERVE_PS) \
	  TRIAGE_NETLIST=$(TRIAGE_NETLIST_$(1)_$(2)) TRIAGE_SPEF=$(TRIAGE_SPEF_$(1)_$(2)) \
	  TRIAGE_SDC=$(PROJECT_DIR)/constraints/$(2).func.sdc \
	  $(MAKE) --no-print-directory REVISION=$(1) FLOW_THREADS=$(TRIAGE_THREADS) script-$(2) \
	    RUN_SCRIPT=$(TRIAGE_SCRIPTS)/timing_triage.tcl > $(TRIAGE_DIR)/$(1)_$(2).log 2>&1 \
	  || { grep -iE 'error' $(TRIAGE_DIR)/$(1)_$(2).log | tail -n 5; exit 1; }
endef

$(foreach revision,$(TRIAGE_REVISIONS),$(foreach level,$(TRIAGE_LEVELS), \
  $(eval $(call triage_run,$(revision),$(level)))))

# ---------------------------------------------------------------- all levels
# Every level is timed even when an earlier one fails. The document is
# written only when every level gives its figure.
.PHONY: timing-triage
timing-triage:
	status=0; \
	for pair in $(TRIAGE_PAIRS); do \
	  $(MAKE) --no-print-directory triage-run-$$pair || { echo "timing triage: the run of $$pair failed"; status=1; }; \
	done; \
	$(PYTHON) $(TRIAGE_SCRIPTS)/timing_triage.py --reserve $(TRIAGE_RESERVE_PS) --out $(TRIAGE_DOCUMENT) \
	  $(foreach pair,$(TRIAGE_PAIRS),--run $(subst -, ,$(pair)) $(TRIAGE_DIR)/$(subst -,_,$(pair)).txt) \
	  || status=1; \
	exit $$status
