# ============================================================================
# change.mk: metal-only changes on spare cells
# ============================================================================

# make change CHANGE=NAME [REVISION=final] applies tests/cases/change_NAME.txt
# to the routed level that the list names, in $(BUILD_DIR)/change/NAME. The
# level's routed database and DEF are copied there once, as the change's
# start, and kept when the level is built again. CHANGE_SOURCE_DIR names
# another routed level folder to start from. The list's lines and the 30 um
# reach of a spare are given in the record of the metal-only changes
# (section 1).

CHANGE         ?=
CHANGE_LIST     = $(PROJECT_DIR)/tests/cases/change_$(CHANGE).txt
CHANGE_ROOT     = $(BUILD_DIR)/change
CHANGE_DIR      = $(CHANGE_ROOT)/$(CHANGE)
CHANGE_LEVEL    = $(shell awk '$$1 == "level" { print $$2; exit }' $(CHANGE_LIST) 2>/dev/null)
CHANGE_RESULTS  = $(CHANGE_DIR)/orfs/results/asap7/$(CHANGE_LEVEL)/base
CHANGE_START    = $(CHANGE_DIR)/start
CHANGE_SOURCE_DIR ?= $(BUILD_DIR)/$(CHANGE_LEVEL)
CHANGE_SOURCE_ODB  = $(CHANGE_SOURCE_DIR)/orfs/results/asap7/$(CHANGE_LEVEL)/base/6_final.odb

# A top's partitions are copied with its start, views and GDS, and a
# 'partition LEVEL CHANGE' line of the list takes one from that change
CHANGE_PARTITION_SOURCE_DIR ?= $(BUILD_DIR)
CHANGE_PARTITION_LINES = $(shell awk '$$1 == "partition" { print $$2 ":" $$3 }' $(CHANGE_LIST) 2>/dev/null)
change_partition = $(or $(patsubst $(1):%,$(CHANGE_ROOT)/%,$(filter $(1):%,$(CHANGE_PARTITION_LINES))),$(CHANGE_START)/partitions/$(1))

# The stock flow's environment, with the change's folder as the level's
# and $(1) as the folder of its partitions
define change_flow
$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(CHANGE_LEVEL)/config.mk \
  LEVEL_BUILD_DIR=$(CHANGE_DIR) \
  PARTITION_BUILD_DIR=$(or $(1),$(CHANGE_DIR)/partitions) \
  REVISION=$(REVISION) \
  RTL_DIR=$(RTL_DIR) \
  NUM_CORES=$(FLOW_THREADS)
endef

change_check = CHANGE_MODE=check CHANGE_LIST=$(CHANGE_LIST) CHANGE_START_ODB=$(1) \
  $(PNR_EXE) -exit -no_init -no_splash $(FLOW_DIR)/change/change.tcl

CHANGE_SCRIPTS = $(FLOW_DIR)/change/change.tcl $(FLOW_DIR)/change/change_route.tcl \
                 $(FLOW_DIR)/change/change_splice.py $(FLOW_DIR)/change/change_final.tcl

.PHONY: change change-clean change-slack change-refusal change-trials

# ---------------------------------------------------------------- refusals
# Each list of tests/cases/change_bad_*.txt must be refused before anything
# is copied, with the message that its '# refused:' line gives
CHANGE_BAD_LISTS = $(sort $(wildcard $(PROJECT_DIR)/tests/cases/change_bad_*.txt))

change-refusal:
	mkdir -p $(CHANGE_ROOT)/refusal
	for list in $(CHANGE_BAD_LISTS); do \
	  name=$$(basename $$list .txt); name=$${name#change_}; \
	  expected=$$(sed -n 's/^# refused: //p' $$list); \
	  log=$(CHANGE_ROOT)/refusal/$$name.log; \
	  test -n "$$expected" || { echo "$$list gives no refusal"; exit 1; }; \
	  if $(MAKE) --no-print-directory -s change CHANGE=$$name > $$log 2>&1; then \
	    echo "change $$name was not refused"; exit 1; \
	  fi; \
	  grep -F "change refused: " $$log | grep -qF "$$expected" \
	    || { tail -n 5 $$log; echo "change $$name was not refused with: $$expected"; exit 1; }; \
	  test ! -e $(CHANGE_ROOT)/$$name || { echo "change $$name left $(CHANGE_ROOT)/$$name behind"; exit 1; }; \
	  grep -h "change refused: " $$log; \
	done
	echo "change refusal: every bad list was refused with its own message"

# ---------------------------------------------------------------- trials
# The revision's two trial changes: a spare buffer in the slice, carried
# through the top, and a functional change of the front end with a spare
# flop stitched into its chain. The slice change gets a whole sign-off run,
# which the top's levels check reads; the others run the checks that a
# metal-only change is judged by. Every step runs, and the target fails at
# the end if any did.
CHANGE_CHECKS      ?= frozen,equiv,rtl,routing,slack,placement
CHANGE_TOP_CHECKS   = $(CHANGE_CHECKS),levels
CHANGE_FLAG_CHECKS  = $(CHANGE_CHECKS),goals
CHANGE_SIGNOFF_DIR  = $(PROJECT_DIR)/build/signoff

change_signoff = signoff run signoff/change_$(1).toml $(2) --out $(CHANGE_SIGNOFF_DIR)/change_$(1)

change-trials:
	failed=""; \
	for change in slice_buffer top_slice_buffer front_flag; do \
	  $(MAKE) --no-print-directory change change-slack CHANGE=$$change || failed="$$failed $$change"; \
	done; \
	$(call change_signoff,slice_buffer,) || failed="$$failed signoff:slice_buffer"; \
	$(call change_signoff,top_slice_buffer,--only $(CHANGE_TOP_CHECKS)) || failed="$$failed signoff:top_slice_buffer"; \
	$(PYTHON) -c 'import json, sys; figure = json.load(open(sys.argv[1]))["figures"]["nets_rerouted"]; \
	  value = figure["value"] if isinstance(figure, dict) else figure; print(f"top nets_rerouted {value}"); sys.exit(value != 0)' \
	  $(CHANGE_SIGNOFF_DIR)/change_top_slice_buffer/report.json || failed="$$failed top_slice_buffer:nets_rerouted"; \
	$(call change_signoff,front_flag,--only $(CHANGE_FLAG_CHECKS)) || failed="$$failed signoff:front_flag"; \
	$(scan_shift) --level fte_front --netlist $(CHANGE_ROOT)/front_flag/results/final.v \
	  --work $(CHANGE_ROOT)/front_flag/scan || failed="$$failed scan:front_flag"; \
	if [ -n "$$failed" ]; then echo "change trials failed:$$failed"; exit 1; fi; \
	echo "change trials: both trials and their sign-off runs passed"

ifneq ($(CHANGE),)
CHANGE_VIEWS = $(if $(filter fte,$(CHANGE_LEVEL)),,$(CHANGE_DIR)/views/views.done)

# A functional change names an RTL patch. These are set ahead of the
# change's own rule, whose prerequisites make expands as it reads them.
CHANGE_PATCH = $(shell awk '$$1 == "patch" { print $$2; exit }' $(CHANGE_LIST) 2>/dev/null)
CHANGE_SOURCE_PATH = $(patsubst $(PROJECT_DIR)/%,%,$(CHANGE_DIR)/src)
CHANGE_SYNTH = $(if $(CHANGE_PATCH),$(CHANGE_DIR)/results/1_synth.v $(CHANGE_DIR)/src/applied)

change: $(CHANGE_DIR)/results/final.def $(CHANGE_VIEWS) $(CHANGE_SYNTH)
	cat $(CHANGE_DIR)/reports/change.txt
	grep -E 'setup WNS' $(CHANGE_DIR)/reports/routed.txt

# ---------------------------------------------------------------- changed sources
# A functional change names an RTL patch, which is applied to a copy of the
# revision's sources in the change's folder and synthesized there

$(CHANGE_DIR)/src/applied: $(PROJECT_DIR)/$(CHANGE_PATCH) $(SOURCE_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(SOURCE_DIR)/designs $(SOURCE_DIR)/ref $(SOURCE_DIR)/tests $(@D)/
	patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $(PROJECT_DIR)/$(CHANGE_PATCH)
	sed -i 's#"$(SOURCE_PATH)/#"$(CHANGE_SOURCE_PATH)/#' $(@D)/designs/*.json
	sed -i 's#"$(SOURCE_PATH)/tests/cases/"#"$(CHANGE_SOURCE_PATH)/tests/cases/"#' $(@D)/tb/*.sv
	touch $@

$(CHANGE_DIR)/results/1_synth.v: $(CHANGE_DIR)/src/applied
	mkdir -p $(CHANGE_DIR)/logs
	$(change_flow) RTL_DIR=$(CHANGE_DIR)/src/rtl do-synthesis > $(CHANGE_DIR)/logs/synthesis.log 2>&1 \
	  || { tail -n 20 $(CHANGE_DIR)/logs/synthesis.log; exit 1; }
	tail -n 4 $(CHANGE_DIR)/logs/synthesis.log

# ---------------------------------------------------------------- start
# The list is checked against the level before anything is copied, so a
# refused list leaves no folder behind
$(CHANGE_START)/6_final.odb:
	test -s $(CHANGE_LIST) || { echo "change refused: no change list $(CHANGE_LIST)"; exit 1; }
	test -n "$(CHANGE_LEVEL)" || { echo "change refused: $(CHANGE_LIST) names no level"; exit 1; }
	test -s $(CHANGE_SOURCE_ODB) || { echo "change refused: no routed database $(CHANGE_SOURCE_ODB)"; exit 1; }
	$(call change_check,$(CHANGE_SOURCE_ODB)) > /tmp/change_$(CHANGE)_$$$$.log 2>&1; \
	  status=$$?; grep -h '^change' /tmp/change_$(CHANGE)_$$$$.log || tail -n 5 /tmp/change_$(CHANGE)_$$$$.log; rm -f /tmp/change_$(CHANGE)_$$$$.log; exit $$status
	mkdir -p $(CHANGE_START).copy
	cp $(CHANGE_SOURCE_ODB) $(CHANGE_START).copy/6_final.odb
	cp $(CHANGE_SOURCE_DIR)/results/final.def $(CHANGE_SOURCE_DIR)/results/final.v \
	   $(CHANGE_SOURCE_DIR)/results/final.spef $(CHANGE_SOURCE_DIR)/results/final.sdc \
	   $(CHANGE_SOURCE_DIR)/results/final.gds $(CHANGE_START).copy/
	cp $(CHANGE_SOURCE_DIR)/reports/spares.txt $(CHANGE_START).copy/ 2>/dev/null || true
	$(foreach level,$(PARTITIONS_OF_$(CHANGE_LEVEL)),mkdir -p $(CHANGE_START).copy/partitions/$(level)/results && \
	  cp -r $(CHANGE_PARTITION_SOURCE_DIR)/$(level)/views $(CHANGE_START).copy/partitions/$(level)/ && \
	  cp $(CHANGE_PARTITION_SOURCE_DIR)/$(level)/results/final.gds $(CHANGE_START).copy/partitions/$(level)/results/ &&) true
	echo "$(realpath $(CHANGE_SOURCE_DIR))" > $(CHANGE_START).copy/source.txt
	mv $(CHANGE_START).copy $(CHANGE_START)

# ---------------------------------------------------------------- partitions
$(CHANGE_DIR)/partitions/partitions.done: $(CHANGE_START)/6_final.odb $(CHANGE_LIST)
	$(foreach line,$(CHANGE_PARTITION_LINES),test -f $(CHANGE_ROOT)/$(lastword $(subst :, ,$(line)))/views/views.done \
	  || { echo "change refused: change $(lastword $(subst :, ,$(line))) has no views yet"; exit 1; };)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(foreach level,$(PARTITIONS_OF_$(CHANGE_LEVEL)),ln -sfn $(call change_partition,$(level)) $(@D)/$(level);)
	touch $@

# ---------------------------------------------------------------- rewiring
$(CHANGE_RESULTS)/6_1_change.def: $(CHANGE_START)/6_final.odb $(CHANGE_LIST) $(CHANGE_SCRIPTS) \
                $(CHANGE_DIR)/partitions/partitions.done
	mkdir -p $(CHANGE_RESULTS) $(CHANGE_DIR)/logs
	$(call change_check,$(CHANGE_START)/6_final.odb) > $(CHANGE_DIR)/logs/check.log 2>&1 \
	  || { grep -h '^change' $(CHANGE_DIR)/logs/check.log || tail -n 5 $(CHANGE_DIR)/logs/check.log; exit 1; }
	cp $(CHANGE_START)/final.sdc $(CHANGE_RESULTS)/6_final.sdc
	CHANGE_MODE=apply CHANGE_LIST=$(CHANGE_LIST) CHANGE_START_ODB=$(CHANGE_START)/6_final.odb \
	  RESULTS_DIR=$(CHANGE_RESULTS) LEVEL_REPORTS_DIR=$(CHANGE_DIR)/reports \
	  $(PNR_EXE) -exit -no_init -no_splash $(FLOW_DIR)/change/change.tcl > $(CHANGE_DIR)/logs/change.log 2>&1 \
	  || { tail -n 20 $(CHANGE_DIR)/logs/change.log; exit 1; }
	grep '^change:' $(CHANGE_DIR)/logs/change.log

# ---------------------------------------------------------------- routing
# With no changed net the patched DEF passes on as it is
$(CHANGE_RESULTS)/6_2_spliced.def: $(CHANGE_RESULTS)/6_1_change.def
	if [ -s $(CHANGE_RESULTS)/change_nets.txt ]; then \
	  CHANGE_PATCHED_DEF=$(CHANGE_RESULTS)/6_1_change.def CHANGE_NETS=$(CHANGE_RESULTS)/change_nets.txt \
	  CHANGE_ROUTED_DEF=$(CHANGE_RESULTS)/6_2_routed.def CHANGE_DRC_REPORT=$(CHANGE_DIR)/reports/change_drc.rpt \
	    $(change_flow) do-script RUN_SCRIPT=$(FLOW_DIR)/change/change_route.tcl > $(CHANGE_DIR)/logs/route.log 2>&1 \
	    || { grep -E '^change route|ERROR' $(CHANGE_DIR)/logs/route.log; tail -n 20 $(CHANGE_DIR)/logs/route.log; exit 1; }; \
	  grep '^change route' $(CHANGE_DIR)/logs/route.log; \
	  $(PYTHON) $(FLOW_DIR)/change/change_splice.py --patched $(CHANGE_RESULTS)/6_1_change.def \
	    --routed $(CHANGE_RESULTS)/6_2_routed.def --nets $(CHANGE_RESULTS)/change_nets.txt --out $@; \
	else \
	  cp $(CHANGE_RESULTS)/6_1_change.def $@; \
	fi

# ---------------------------------------------------------------- final files
$(CHANGE_RESULTS)/6_final.odb: $(CHANGE_RESULTS)/6_2_spliced.def
	CHANGE_SPLICED_DEF=$< $(change_flow) do-script RUN_SCRIPT=$(FLOW_DIR)/change/change_final.tcl \
	  > $(CHANGE_DIR)/logs/final.log 2>&1 || { tail -n 20 $(CHANGE_DIR)/logs/final.log; exit 1; }
	grep '^change final' $(CHANGE_DIR)/logs/final.log

# The flow's merge, whose technology file finds the LEFs beside the DEF
$(CHANGE_RESULTS)/6_final.gds: $(CHANGE_RESULTS)/6_final.odb
	mkdir -p $(CHANGE_DIR)/orfs/logs/asap7/$(CHANGE_LEVEL)/base
	$(change_flow) do-gds > $(CHANGE_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(CHANGE_DIR)/logs/gds.log; exit 1; }

$(CHANGE_DIR)/results/final.def: $(CHANGE_RESULTS)/6_final.gds
	$(change_flow) do-final-files do-routed-report > $(CHANGE_DIR)/logs/files.log 2>&1 \
	  || { tail -n 20 $(CHANGE_DIR)/logs/files.log; exit 1; }

# A partition's LEF and Liberty, one corner a run
$(CHANGE_DIR)/views/views.done: $(CHANGE_DIR)/results/final.def
	$(change_flow) do-views > $(CHANGE_DIR)/logs/views.log 2>&1 || { tail -n 20 $(CHANGE_DIR)/logs/views.log; exit 1; }
	touch $@

# ---------------------------------------------------------------- slack against the start
# Every endpoint in every mode at each corner, on the start and on the
# change, each with its own partitions' views
CHANGE_SLACK_MODES   ?= func shift
CHANGE_SLACK_CORNERS ?= slow typ fast
CHANGE_SLACK_DIR      = $(CHANGE_DIR)/slack

change_slack = SLACK_CORNER=$(3) SLACK_SDC=$(PROJECT_DIR)/constraints/$(CHANGE_LEVEL).$(2).sdc \
  SLACK_OUT=$(CHANGE_SLACK_DIR)/$(1)_$(2)_$(3).txt STA_NAMES_TCL=$(TOOLS_DIR)/sta_names.tcl

change-slack: $(CHANGE_DIR)/results/final.def
	mkdir -p $(CHANGE_SLACK_DIR)
	$(PYTHON) $(FLOW_DIR)/change/change_slack.py coupled --start $(CHANGE_START)/final.spef \
	  --change $(CHANGE_DIR)/results/final.spef --nets $(CHANGE_RESULTS)/change_nets.txt --out $(CHANGE_SLACK_DIR)/coupled.txt
	for mode in $(CHANGE_SLACK_MODES); do \
	  for corner in $(CHANGE_SLACK_CORNERS); do \
	    $(call change_slack,start,$${mode},$${corner}) SLACK_ODB=$(CHANGE_START)/6_final.odb SLACK_SPEF=$(CHANGE_START)/final.spef \
	      $(call change_flow,$(CHANGE_START)/partitions) do-script RUN_SCRIPT=$(FLOW_DIR)/change/change_slack.tcl \
	      > $(CHANGE_SLACK_DIR)/start_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(CHANGE_SLACK_DIR)/start_$${mode}_$$corner.log; exit 1; }; \
	    $(call change_slack,change,$${mode},$${corner}) SLACK_ODB=$(CHANGE_RESULTS)/6_final.odb SLACK_SPEF=$(CHANGE_DIR)/results/final.spef \
	      CHANGE_NETS=$(CHANGE_RESULTS)/change_nets.txt COUPLED_NETS=$(CHANGE_SLACK_DIR)/coupled.txt \
	      $(change_flow) do-script RUN_SCRIPT=$(FLOW_DIR)/change/change_slack.tcl \
	      > $(CHANGE_SLACK_DIR)/change_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(CHANGE_SLACK_DIR)/change_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) $(FLOW_DIR)/change/change_slack.py compare \
	  $(foreach mode,$(CHANGE_SLACK_MODES),$(foreach corner,$(CHANGE_SLACK_CORNERS),\
	    $(mode)/$(corner):$(CHANGE_SLACK_DIR)/start_$(mode)_$(corner).txt:$(CHANGE_SLACK_DIR)/change_$(mode)_$(corner).txt)) \
	  | tee $(CHANGE_DIR)/reports/slack.txt
	grep -q 'change slack: PASS' $(CHANGE_DIR)/reports/slack.txt

change-clean:
	rm -rf $(CHANGE_DIR)
endif
