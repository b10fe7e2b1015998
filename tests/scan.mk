# ============================================================================
# scan.mk: scan shift and four-state reset simulations
# ============================================================================

SCAN_DIR       := $(BUILD_DIR)/scan
FOUR_STATE_DIR := $(BUILD_DIR)/fourstate
SIMULATE       ?= $(TOOLS_DIR)/simulate.sh

# The netlist shifted at each level, % standing for the level. The routed
# netlist is the default. SCAN_NETLIST=$(BUILD_DIR)/scan/%/placed.v shifts
# the netlist written from the placed DEF instead.
SCAN_NETLIST ?= $(BUILD_DIR)/%/results/final.v
scan_netlist  = $(subst %,$(1),$(SCAN_NETLIST))

# The top is shifted with the partitions' netlists in place of their
# views, so that its chains 8 to 47 run through the partitions' own.
SCAN_PARTITIONS := fte_front fte_slice
SCAN_TIMEOUT    ?= 300

# The spoiled copies are of the slice, whose run is the shortest
SCAN_FAULTS      ?= scan-in scan-enable cross
SCAN_FAULT_LEVEL ?= fte_slice

FOUR_STATE_CYCLES ?= 600
FOUR_STATE_FAULTS ?= result-valid

scan_shift = SIMULATE=$(SIMULATE) $(PYTHON) tests/scripts/scan_shift.py --timeout $(SCAN_TIMEOUT)

.PHONY: scan-check scan-check-faults four-state four-state-faults
scan-check: $(addprefix scan-check-,$(LEVELS))

# ---------------------------------------------------------------- each level
# A netlist written from a placed DEF is written again for every run, and
# the DEF is not remade here, because it belongs to the level's own flow.
scan_inputs = $(if $(filter $(SCAN_DIR)/%/placed.v,$(SCAN_NETLIST)),$(addprefix scan-netlist-,$(1)))

.PHONY: $(addprefix scan-check-,$(LEVELS)) $(addprefix scan-netlist-,$(LEVELS))
$(addprefix scan-check-,$(filter-out fte,$(LEVELS))): scan-check-%: $(call scan_inputs,%)
	$(scan_shift) --level $* --netlist $(call scan_netlist,$*) --work $(SCAN_DIR)/$*/check

scan-check-fte: $(call scan_inputs,fte $(SCAN_PARTITIONS))
	$(scan_shift) --level fte --netlist $(call scan_netlist,fte) \
	  $(foreach level,$(SCAN_PARTITIONS),--partition $(call scan_netlist,$(level))) --work $(SCAN_DIR)/fte/check

# ---------------------------------------------------------------- netlist of a placed level
SCAN_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
            $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
            $(if $(filter fte,$(1)),$(foreach level,$(SCAN_PARTITIONS),$(BUILD_DIR)/$(level)/views/$(level).lef))

$(addprefix scan-netlist-,$(LEVELS)): scan-netlist-%:
	mkdir -p $(SCAN_DIR)/$*
	test -s $(BUILD_DIR)/$*/results/placed.def || { echo "no placed DEF of $*"; exit 1; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRA_LEF_FILES="$(call SCAN_LEFS,$*)" \
	  DEF_FILE=$(BUILD_DIR)/$*/results/placed.def NETLIST_FILE=$(SCAN_DIR)/$*/placed.v \
	  $(PNR_EXE) -no_splash -exit tests/scripts/def_netlist.tcl > $(SCAN_DIR)/$*/placed_netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/$*/placed_netlist.log; rm -f $(SCAN_DIR)/$*/placed.v; exit 1; }
	test -s $(SCAN_DIR)/$*/placed.v

# ---------------------------------------------------------------- spoiled copies
# The unspoiled netlist must pass first. Each spoiled copy must then fail
# the check (exit 1, not a run that could not finish) on its own chain.
scan-check-faults: $(call scan_inputs,$(SCAN_FAULT_LEVEL))
	mkdir -p $(SCAN_DIR)/faults
	$(scan_shift) --level $(SCAN_FAULT_LEVEL) --netlist $(call scan_netlist,$(SCAN_FAULT_LEVEL)) \
	  --work $(SCAN_DIR)/faults/clean \
	  > $(SCAN_DIR)/faults/clean.log 2>&1 || { tail -n 20 $(SCAN_DIR)/faults/clean.log; exit 1; }
	for fault in $(SCAN_FAULTS); do \
	  log=$(SCAN_DIR)/faults/$$fault.log; \
	  $(scan_shift) --level $(SCAN_FAULT_LEVEL) --netlist $(call scan_netlist,$(SCAN_FAULT_LEVEL)) \
	    --work $(SCAN_DIR)/faults/$$fault \
	    --mutate $$fault > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL chain 0$$' $$log; then \
	    tail -n 20 $$log; echo "scan check gave $$status on a netlist spoiled by $$fault"; exit 1; \
	  fi; \
	  grep '^spoiled copy' $$log; \
	  echo "scan check fails on the spoiled netlist as it must ($$fault)"; \
	done

# ---------------------------------------------------------------- four-state reset
four_state = SIMULATE=$(SIMULATE) $(PYTHON) tests/scripts/four_state.py --cycles $(FOUR_STATE_CYCLES) \
  --design $(SOURCE_DIR)/designs/fte.json

four-state: sources
	$(four_state) --work $(FOUR_STATE_DIR)/check

four-state-faults: sources
	mkdir -p $(FOUR_STATE_DIR)/faults
	for fault in $(FOUR_STATE_FAULTS); do \
	  log=$(FOUR_STATE_DIR)/faults/$$fault.log; \
	  $(four_state) --work $(FOUR_STATE_DIR)/faults/$$fault --mutate $$fault > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    tail -n 20 $$log; echo "four-state check gave $$status with $$fault"; exit 1; \
	  fi; \
	  grep '^fault' $$log; grep -m 1 '^X-STATE' $$log; \
	  echo "four-state check fails as it must ($$fault)"; \
	done
