# ============================================================================
# tools.mk: programs of the flow, synthesis and equivalence
# ============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ---------------------------------------------------------------- programs
SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# laypnr takes OpenROAD's command line and Tcl, so every stage of the stock
# flow runs on it through OPENROAD_EXE
export OPENROAD_EXE = $(PNR_EXE)

# ---------------------------------------------------------------- synthesis
# gatesyn writes the netlist beside its log and reports. The netlist and the
# constraints pass to the level's results only when they differ (the netlist
# below its version line), so that a rebuild of unchanged RTL leaves the
# later stages as they are.
ifdef FLOW_LEVEL_CONFIG

SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl

.PHONY: do-synthesis
do-synthesis:
	mkdir -p $(SYNTH_DIR) $(HANDOFF_DIR) $(RESULTS_DIR)
	rm -rf $(SYNTH_DIR)/1_synth.v $(SYNTH_DIR)/stages
	SYNTH_NETLIST=$(SYNTH_DIR)/1_synth.v SYNTH_REPORTS_DIR=$(SYNTH_DIR) SYNTH_STAGES_DIR=$(SYNTH_DIR)/stages \
	  $(TIME_CMD) $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	tail -n 4 $(SYNTH_DIR)/synth.log
	if ! cmp -s <(tail -n +2 $(SYNTH_DIR)/1_synth.v) <(tail -n +2 $(HANDOFF_DIR)/1_synth.v 2>/dev/null); then \
	  cp $(SYNTH_DIR)/1_synth.v $(HANDOFF_DIR)/1_synth.v; \
	  cp $(HANDOFF_DIR)/1_synth.v $(RESULTS_DIR)/1_2_yosys.v; \
	fi
	cmp -s $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc || cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

include $(TOOLS_DIR)/eqcheck.mk

endif
