# ============================================================================
# checks.mk: the project's own checks of targets beyond the sign-off
# ============================================================================

CHECK_INPUTS     ?= final
CHECK_LEVELS     := fte_slice fte_front fte
CHECKS_DIR       ?= $(BUILD_DIR)/checks
CHECK_SCRIPTS    := $(PROJECT_DIR)/tests/scripts
SIGNOFF_DIR      ?= $(PROJECT_DIR)/build/signoff
PYTHON           ?= python3

# Timer of the flat timing runs, which takes OpenROAD's command line
STA_EXE          ?= $(PNR_EXE)
STA_NAMES_TCL    ?= $(TOOLS_DIR)/sta_names.tcl
CHECK_THREADS    ?= 2

FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= slow fast
FLAT_TOP         ?= fte
PARTITION_COPIES ?= u_front:fte_front u_slice0:fte_slice u_slice1:fte_slice u_slice2:fte_slice u_slice3:fte_slice

# ---------------------------------------------------------------- libraries
# The kit's lists come from the stock flow's platform settings, read once
flow_setting = $(shell env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk print-$(2) | sed 's/^[^:]*: //')
check_macro_liberty = $(sort $(foreach level,$(CHECK_LEVELS),$(call flow_setting,$(level),MACRO_LIB_FILES)))

check_liberty = $(if $(filter %.lib %.lib.gz,$(1)),$(1),$(error the stock flow gave no Liberty list: $(1)))

CHECK_SLOW_LIBERTY = $(eval CHECK_SLOW_LIBERTY := $(call check_liberty,$(call flow_setting,$(FLAT_TOP),WC_NLDM_LIB_FILES) \
  $(check_macro_liberty)))$(CHECK_SLOW_LIBERTY)
CHECK_FAST_LIBERTY = $(eval CHECK_FAST_LIBERTY := $(call check_liberty,$(call flow_setting,$(FLAT_TOP),BC_NLDM_LIB_FILES) \
  $(check_macro_liberty)))$(CHECK_FAST_LIBERTY)

# ---------------------------------------------------------------- inputs
# Until a level is routed, CHECK_INPUTS=placed stands netlists and estimated
# parasitics written from the placed databases in for its final files. The
# placed levels have no clock tree, so their clocks are ideal.
ifeq ($(CHECK_INPUTS),placed)
check_netlist    = $(CHECKS_DIR)/placed/$(1).v
check_spef       = $(CHECKS_DIR)/placed/$(1)_$(2).spef
check_def        = $(BUILD_DIR)/$(1)/results/placed.def
FLAT_CLOCKS      ?= ideal
CHECK_IDEAL_FLAG := --allow-ideal
CHECK_PREPARE    := placed-check-inputs
else
check_netlist    = $(BUILD_DIR)/$(1)/results/final.v
check_spef       = $(BUILD_DIR)/$(1)/results/final_$(2).spef
check_def        = $(BUILD_DIR)/$(1)/results/final.def
FLAT_CLOCKS      ?= propagated
CHECK_IDEAL_FLAG :=
CHECK_PREPARE    :=
endif

# Each input can be named on make's command line, e.g. NETLIST_fte_slice=...
$(foreach level,$(CHECK_LEVELS), \
  $(eval NETLIST_$(level) ?= $(call check_netlist,$(level))) \
  $(eval DEF_$(level) ?= $(call check_def,$(level))) \
  $(eval PLACED_DEF_$(level) ?= $(BUILD_DIR)/$(level)/results/placed.def) \
  $(foreach corner,$(FLAT_CORNERS),$(eval SPEF_$(level)_$(corner) ?= $(call check_spef,$(level),$(corner)))))

FLAT_DIR = $(CHECKS_DIR)/flat_$(CHECK_INPUTS)

flat_parasitics = $(foreach corner,$(FLAT_CORNERS), \
  --parasitics $(corner) - $(SPEF_$(FLAT_TOP)_$(corner)) \
  $(foreach copy,$(PARTITION_COPIES),--parasitics $(corner) $(word 1,$(subst :, ,$(copy))) \
    $(SPEF_$(word 2,$(subst :, ,$(copy)))_$(corner))))

FLAT_ARGS = --tool $(STA_EXE) --names-tcl $(STA_NAMES_TCL) --top $(FLAT_TOP) \
  $(foreach level,$(CHECK_LEVELS),--netlist $(NETLIST_$(level))) \
  $(foreach mode,$(FLAT_MODES),--sdc $(mode) $(PROJECT_DIR)/constraints/$(FLAT_TOP).$(mode).sdc) \
  $(if $(filter slow,$(FLAT_CORNERS)),--liberty slow $(CHECK_SLOW_LIBERTY)) \
  $(if $(filter fast,$(FLAT_CORNERS)),--liberty fast $(CHECK_FAST_LIBERTY)) \
  $(flat_parasitics) --clocks $(FLAT_CLOCKS) $(CHECK_IDEAL_FLAG) --threads $(CHECK_THREADS) --jobs 2

.PHONY: own-checks own-checks-faults placed-check-inputs flat-runs flat-timing port-skew slvt-share \
        utilization ir-drop flat-timing-faults port-skew-faults slvt-share-faults utilization-faults ir-drop-faults

# ---------------------------------------------------------------- all checks
# Every check runs, and the target fails if any of them failed
OWN_CHECKS = flat-timing port-skew slvt-share utilization ir-drop

FLAT_RUNS ?= flat-runs

own-checks: $(CHECK_PREPARE)
	failed=""; \
	$(MAKE) --no-print-directory flat-runs CHECK_PREPARE= || failed=" flat-runs"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_PREPARE= FLAT_RUNS= || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

own-checks-faults: $(CHECK_PREPARE)
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check-faults CHECK_PREPARE= || failed="$$failed $$check-faults"; \
	done; \
	if [ -n "$$failed" ]; then echo "fault targets failed:$$failed"; exit 1; fi

# ---------------------------------------------------------------- placed stand-ins
placed-check-inputs:
	mkdir -p $(CHECKS_DIR)/placed
	@echo "writing netlists and estimated parasitics of the placed levels to $(CHECKS_DIR)/placed"
	@for level in $(CHECK_LEVELS); do \
	  PLACED_SLOW_LIBERTY="$(CHECK_SLOW_LIBERTY)" PLACED_FAST_LIBERTY="$(CHECK_FAST_LIBERTY)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLACED_LEVEL=$$level PLACED_OUT=$(CHECKS_DIR)/placed \
	  PLACED_ODB=$(BUILD_DIR)/$$level/orfs/results/asap7/$$level/base/3_6_place_repair_timing.odb \
	    $(STA_EXE) -no_splash -exit -threads $(CHECK_THREADS) $(CHECK_SCRIPTS)/placed_views.tcl \
	    > $(CHECKS_DIR)/placed/$$level.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/placed/$$level.log; exit 1; }; \
	  for corner in $(FLAT_CORNERS); do test -s $(CHECKS_DIR)/placed/$${level}_$$corner.spef || exit 1; done; \
	done

# ---------------------------------------------------------------- flat timing and skew
flat-runs: $(CHECK_PREPARE)
	$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py $(FLAT_ARGS) --out $(FLAT_DIR) --time-only

flat-timing: $(FLAT_RUNS)
	$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py $(FLAT_ARGS) --out $(FLAT_DIR) --judge-only

port-skew: $(FLAT_RUNS)
	$(PYTHON) $(CHECK_SCRIPTS)/port_skew.py --runs $(FLAT_DIR) --design $(FLAT_TOP)$(SIGNOFF_SUFFIX) $(CHECK_IDEAL_FLAG)

# ---------------------------------------------------------------- cells and area
slvt-share: $(CHECK_PREPARE)
	failed=0; \
	$(foreach level,$(CHECK_LEVELS),$(PYTHON) $(CHECK_SCRIPTS)/slvt_share.py --level $(level) \
	  --netlist $(NETLIST_$(level)) || failed=1; ) \
	exit $$failed

# The target is judged on the placed database, and the routed figure is
# printed beside it once the level is routed. A placed DEF that is missing,
# as after a routing run from a clean checkout, is written from the level's
# placed database first.
utilization_routed = $(if $(filter placed,$(CHECK_INPUTS)),,--routed-def $(DEF_$(1)))
missing_placed_defs = $(foreach level,$(1),$(if $(wildcard $(PLACED_DEF_$(level))),,$(PLACED_DEF_$(level))))

utilization: $(call missing_placed_defs,$(CHECK_LEVELS))
	failed=0; \
	$(foreach level,$(CHECK_LEVELS),FTE_BUILD_DIR=$(BUILD_DIR) $(PYTHON) $(CHECK_SCRIPTS)/utilization.py --level $(level) --revision $(REVISION) \
	  --placed-def $(PLACED_DEF_$(level)) $(call utilization_routed,$(level)) || failed=1; ) \
	exit $$failed

# ---------------------------------------------------------------- IR drop
ir-drop:
	$(PYTHON) $(CHECK_SCRIPTS)/ir_drop.py --reports $(SIGNOFF_DIR) --top $(FLAT_TOP)$(SIGNOFF_SUFFIX) \
	  $(foreach copy,$(PARTITION_COPIES),--copy $(subst :,=,$(copy))$(SIGNOFF_SUFFIX))

# ---------------------------------------------------------------- spoiled inputs
# Each fault target passes only where its check fails on a spoiled input, by
# a judged item rather than by a run that could not read its inputs
FAULTS_DIR = $(CHECKS_DIR)/faults

define expect_failure
	@mkdir -p $(FAULTS_DIR)
	@if $(1) > $(FAULTS_DIR)/$(2).log 2>&1; then \
	  cat $(FAULTS_DIR)/$(2).log; echo "$(2): the check passed a spoiled input"; exit 1; \
	fi; \
	if ! grep '^FAIL' $(FAULTS_DIR)/$(2).log | grep -qv '^FAIL  run '; then \
	  cat $(FAULTS_DIR)/$(2).log; echo "$(2): the check did not run on the spoiled input"; exit 1; \
	fi; \
	echo "$(2): fails as it must"; grep '^FAIL' $(FAULTS_DIR)/$(2).log | head -n 3
endef

# The timing faults are judged in one mode and corner
flat-timing-faults: FLAT_MODES := func
flat-timing-faults: FLAT_CORNERS := slow
flat-timing-faults: $(CHECK_PREPARE)
	$(call expect_failure,$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py $(FLAT_ARGS) --out $(FAULTS_DIR)/heavy_wires \
	  --mutate heavy-wires,flat_heavy_wires)
	$(call expect_failure,$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py $(FLAT_ARGS) --out $(FAULTS_DIR)/no_parasitics \
	  --mutate no-parasitics,flat_no_parasitics)

port-skew-faults: $(FLAT_RUNS)
	$(call expect_failure,$(PYTHON) $(CHECK_SCRIPTS)/port_skew.py --runs $(FLAT_DIR) --design $(FLAT_TOP)$(SIGNOFF_SUFFIX) $(CHECK_IDEAL_FLAG) \
	  --mutate late-partition,port_skew_late_partition)

slvt-share-faults: $(CHECK_PREPARE)
	$(call expect_failure,$(PYTHON) $(CHECK_SCRIPTS)/slvt_share.py --level fte_slice --netlist $(NETLIST_fte_slice) \
	  --mutate slvt,slvt_share_slvt)

utilization-faults: $(call missing_placed_defs,fte_slice)
	$(call expect_failure,FTE_BUILD_DIR=$(BUILD_DIR) $(PYTHON) $(CHECK_SCRIPTS)/utilization.py --level fte_slice \
	  --placed-def $(PLACED_DEF_fte_slice) $(call utilization_routed,fte_slice) --mutate outline,utilization_outline)

# The committed case stands in for the sign-off's reports: it must pass as
# it is and fail once spoiled
IR_CASE = $(PROJECT_DIR)/tests/cases/ir_drop

ir-drop-faults:
	mkdir -p $(FAULTS_DIR)
	$(PYTHON) $(CHECK_SCRIPTS)/ir_drop.py --reports $(IR_CASE) --pending /dev/null > $(FAULTS_DIR)/ir_drop_case.log 2>&1 \
	  || { cat $(FAULTS_DIR)/ir_drop_case.log; echo "ir_drop_case: the check fails the unspoiled case"; exit 1; }
	$(call expect_failure,$(PYTHON) $(CHECK_SCRIPTS)/ir_drop.py --reports $(IR_CASE) --mutate partition-drop,ir_drop_partition)
