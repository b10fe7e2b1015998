# ============================================================================
# flow.mk: implementation stages of every level
# ============================================================================

# Every level with a flow/<level>/config.mk gets the same targets, which
# tools/README.rst lists. Each stage saves its database and depends only on
# the stage before it and on its own scripts and settings, so make restarts
# from the stage whose inputs changed.

# A stage that fails loses the database that it was writing, so that a
# stage which saves its result in place is not taken as done
.DELETE_ON_ERROR:

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME   ?= /opt/orfs/flow

# ---------------------------------------------------------------- revisions
# REVISION=final builds the owner revocation revision: the base's sources
# with eco/final.patch applied, in a copy under build/final/src, and every
# level in build/final. The base builds from the sources as they stand.
REVISION ?= base

ifeq ($(REVISION),final)
BUILD_DIR      ?= $(PROJECT_DIR)/build/final
SOURCE_DIR     := $(BUILD_DIR)/src
SIGNOFF_SUFFIX := _final
SOURCE_STAMP   := $(SOURCE_DIR)/applied
else ifeq ($(REVISION),base)
BUILD_DIR      ?= $(PROJECT_DIR)/build
SOURCE_DIR     := $(PROJECT_DIR)
SIGNOFF_SUFFIX :=
SOURCE_STAMP   := $(wildcard $(PROJECT_DIR)/rtl/*.sv)
else
$(error REVISION is base or final, not $(REVISION))
endif

SLACK_ECO_LEVELS := fte_slice fte_front fte

RTL_DIR     := $(SOURCE_DIR)/rtl
SOURCE_PATH := $(patsubst $(PROJECT_DIR)/%,%,$(SOURCE_DIR))
ECO_PATCH := $(PROJECT_DIR)/eco/final.patch

# The copy is made afresh whenever the base's sources or the patch change
ifeq ($(REVISION),final)
$(SOURCE_STAMP): $(ECO_PATCH) $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv \
                $(PROJECT_DIR)/designs/*.json $(PROJECT_DIR)/ref/*.py \
                $(PROJECT_DIR)/tests/cases/*.txt $(PROJECT_DIR)/tests/cases/*.py)
	rm -rf $(@D)
	mkdir -p $(@D)/tests
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/designs $(PROJECT_DIR)/ref $(@D)/
	cp -r $(PROJECT_DIR)/tests/cases $(@D)/tests/
	patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i -E 's#"(rtl|tb|tests)/#"$(SOURCE_PATH)/\1/#' $(@D)/designs/*.json
	sed -i 's#"tests/cases/"#"$(SOURCE_PATH)/tests/cases/"#' $(@D)/tb/*.sv
	touch $@
endif

.PHONY: sources
sources: $(SOURCE_STAMP)

include $(PROJECT_DIR)/tools/tools.mk

FLOW_LEVELS  ?= $(filter-out common,$(sort $(notdir $(patsubst %/config.mk,%,$(wildcard $(FLOW_DIR)/*/config.mk)))))
FLOW_THREADS ?= 2

# The top's GDS takes in its partitions' own
PARTITIONS_OF_fte = fte_slice fte_front

# ---------------------------------------------------------------- stock flow of one level
# A level's stages run one after another even under make -j, which runs
# the levels side by side: the stock flow's goals on one command line build
# on each other.
define stock_flow
$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  LEVEL_BUILD_DIR=$(BUILD_DIR)/$(1) \
  PARTITION_BUILD_DIR=$(BUILD_DIR) \
  REVISION=$(REVISION) \
  RTL_DIR=$(RTL_DIR) \
  NUM_CORES=$(FLOW_THREADS) \
  $(FLOW_ARGS)
endef

# ---------------------------------------------------------------- stages of one level
define level_stages
$(1)_results  := $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base
$(1)_settings := $(FLOW_DIR)/common/config.mk $(FLOW_DIR)/common/stages.mk $(FLOW_DIR)/$(1)/config.mk \
                 $(wildcard $(FLOW_DIR)/$(1)/*.tcl)
$(1)_synth    := $(BUILD_DIR)/$(1)/results/1_synth.v
$(1)_stamp    := $(BUILD_DIR)/$(1)/synth/synth.done
$(1)_scripts  := $(wildcard $(FLOW_DIR)/$(1)/*.tcl)
$(1)_gds_inputs := $(foreach level,$(PARTITIONS_OF_$(1)),$(BUILD_DIR)/$(level)/results/final.gds)
$(1)_views    := $(foreach level,$(PARTITIONS_OF_$(1)),$(BUILD_DIR)/$(level)/views/$(level).lef \
                   $(foreach corner,slow fast typ,$(BUILD_DIR)/$(level)/views/$(level)_$(corner).lib))

.PHONY: synth-$(1) floorplan-$(1) place-$(1) repair-$(1) report-$(1) def-$(1) image-$(1) views-$(1) clean-$(1) \
        cts-$(1) grt-$(1) route-$(1) final-$(1) routed-image-$(1) spares-image-$(1) script-$(1)

synth-$(1): $$($(1)_results)/1_synth.odb
floorplan-$(1): $$($(1)_results)/2_floorplan.odb
place-$(1): $$($(1)_results)/3_6_place_repair_timing.odb
repair-$(1): $$($(1)_results)/3_6_place_repair_timing.odb
cts-$(1): $$($(1)_results)/4_cts.odb
grt-$(1): $$($(1)_results)/5_1_grt.odb
route-$(1): $$($(1)_results)/5_route.odb
final-$(1): $(BUILD_DIR)/$(1)/results/final.def
routed-image-$(1): $(BUILD_DIR)/$(1)/images/$(1)_routed.png
spares-image-$(1): $(BUILD_DIR)/$(1)/images/$(1)_spares.png
report-$(1): $(BUILD_DIR)/$(1)/reports/placed.txt
def-$(1): $(BUILD_DIR)/$(1)/results/placed.def
image-$(1): $(BUILD_DIR)/$(1)/images/$(1)_placed.png
views-$(1): $(BUILD_DIR)/$(1)/views/$(1).lef

# synthesis: the netlist keeps its date when a rebuild gives the same one
$$($(1)_stamp): $(SOURCE_STAMP) $(PROJECT_DIR)/constraints/$(1).func.sdc \
                $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $$($(1)_settings) $$($(1)_views)
	$(call stock_flow,$(1)) do-synthesis
	touch $$@

$$($(1)_synth): $$($(1)_stamp) ;

# Synthesis times the partitions by their slow views, and the database
# takes in their abstracts, so both follow the partitions' views
$$($(1)_results)/1_synth.odb: $$($(1)_synth) $$($(1)_views)
	$(call stock_flow,$(1)) do-1_synth

# floorplan: outline and pins, scan flops, macros, taps, power grid
$$($(1)_results)/2_1_floorplan.odb: $$($(1)_results)/1_synth.odb $$($(1)_settings) \
                $(FLOW_DIR)/common/dont_use.tcl $(FLOW_DIR)/common/pins.tcl $(FLOW_DIR)/common/scan_swap.tcl \
                $$($(1)_scripts)
	$(call stock_flow,$(1)) do-2_1_floorplan

$$($(1)_results)/2_2_floorplan_macro.odb: $$($(1)_results)/2_1_floorplan.odb $$($(1)_scripts)
	$(call stock_flow,$(1)) do-2_2_floorplan_macro

$$($(1)_results)/2_3_floorplan_tapcell.odb: $$($(1)_results)/2_2_floorplan_macro.odb $(FLOW_DIR)/common/tapcell.tcl
	$(call stock_flow,$(1)) do-2_3_floorplan_tapcell

$$($(1)_results)/2_floorplan.odb: $$($(1)_results)/2_3_floorplan_tapcell.odb $(FLOW_DIR)/common/pdn.tcl
	$(call stock_flow,$(1)) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement: global, scan chains, repair, legal. The clock tree starts from
# the stock flow's 3_place.odb, which is made the repaired database here.
$$($(1)_results)/3_2_place_iop.odb: $$($(1)_results)/2_floorplan.odb
	$(call stock_flow,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop

$$($(1)_results)/3_3_place_gp.odb: $$($(1)_results)/3_2_place_iop.odb $(FLOW_DIR)/common/scan_stitch.tcl \
                $(FLOW_DIR)/common/spares.tcl $(FLOW_DIR)/common/post_gp.tcl
	$(call stock_flow,$(1)) do-3_3_place_gp

$$($(1)_results)/3_4_place_resized.odb: $$($(1)_results)/3_3_place_gp.odb
	$(call stock_flow,$(1)) do-3_4_place_resized

$$($(1)_results)/3_5_place_dp.odb: $$($(1)_results)/3_4_place_resized.odb
	$(call stock_flow,$(1)) do-3_5_place_dp do-3_place.sdc

$$($(1)_results)/3_6_place_repair_timing.odb: $$($(1)_results)/3_5_place_dp.odb $(FLOW_DIR)/common/dont_use.tcl
	$(call stock_flow,$(1)) do-3_6_place_repair_timing
	cp $$@ $$($(1)_results)/3_place.odb

$(BUILD_DIR)/$(1)/reports/placed.txt: $$($(1)_results)/3_6_place_repair_timing.odb $(FLOW_DIR)/common/report.tcl
	$(call stock_flow,$(1)) do-placed-report

# clock tree, with the port budgets read again before timing repair
$$($(1)_results)/4_cts.odb: $$($(1)_results)/3_6_place_repair_timing.odb \
                $(FLOW_DIR)/common/cts_pre.tcl $(FLOW_DIR)/common/cts_post.tcl $(FLOW_DIR)/common/scan_reorder.tcl
	$(call stock_flow,$(1)) do-4_1_cts do-4_cts

# routing: global with repair, detailed, fillers
$$($(1)_results)/5_1_grt.odb: $$($(1)_results)/4_cts.odb
	$(call stock_flow,$(1)) do-5_1_grt

# A level with partitions then balances their clocks and repairs hold on
# the extracted routes (flow/common/timing_eco.tcl). Every level then takes
# hold buffers out of paths short of setup and repairs hold again
# (flow/common/slack_eco.tcl). A scripted ECO then
# reroutes the nets of any faults that detailed routing left.
$(1)_latency  := $(foreach level,$(PARTITIONS_OF_$(1)),$(foreach corner,slow fast,$(BUILD_DIR)/$(level)/views/$(level)_$(corner).latency))

$$($(1)_results)/5_2_route.odb: $$($(1)_results)/5_1_grt.odb $(FLOW_DIR)/common/route_eco.tcl $$($(1)_latency) \
                $(if $(PARTITIONS_OF_$(1)),$(FLOW_DIR)/common/timing_eco.tcl) \
                $(if $(filter $(1),$(SLACK_ECO_LEVELS)),$(FLOW_DIR)/common/slack_eco.tcl $(FLOW_DIR)/common/port_balance.tcl)
	$(call stock_flow,$(1)) do-5_2_route $(if $(PARTITIONS_OF_$(1)),do-timing-eco) \
	  $(if $(filter $(1),$(SLACK_ECO_LEVELS)),do-slack-eco) do-route-eco

$$($(1)_results)/5_route.odb: $$($(1)_results)/5_2_route.odb
	$(call stock_flow,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, netlist, DEF, parasitics and GDS
$$($(1)_results)/6_final.odb: $$($(1)_results)/5_route.odb
	$(call stock_flow,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_results)/6_final.gds: $$($(1)_results)/6_final.odb $$($(1)_gds_inputs)
	$(call stock_flow,$(1)) do-gds

$(BUILD_DIR)/$(1)/results/final.def: $$($(1)_results)/6_final.gds $(FLOW_DIR)/common/route_report.tcl
	$(call stock_flow,$(1)) do-final-files do-routed-report

# views of the placed level, for the early check
$(BUILD_DIR)/$(1)/results/placed.def: $$($(1)_results)/3_6_place_repair_timing.odb $(FLOW_DIR)/common/write_def.tcl
	$(call stock_flow,$(1)) do-placed-def

$(BUILD_DIR)/$(1)/images/$(1)_placed.png: $(BUILD_DIR)/$(1)/results/placed.def $(FLOW_DIR)/common/image.tcl
	$(call stock_flow,$(1)) do-image IMAGE_STAGE=placed

$(BUILD_DIR)/$(1)/images/$(1)_routed.png: $(BUILD_DIR)/$(1)/results/final.def $(FLOW_DIR)/common/image.tcl
	$(call stock_flow,$(1)) do-image IMAGE_STAGE=routed

# the routed level's cells, with the spare cells highlighted
$(BUILD_DIR)/$(1)/images/$(1)_spares.png: $(BUILD_DIR)/$(1)/results/final.def $(FLOW_DIR)/common/image.tcl
	$(call stock_flow,$(1)) do-image IMAGE_STAGE=spares

# views of the routed partition, for the top
$(BUILD_DIR)/$(1)/views/views.done: $(BUILD_DIR)/$(1)/results/final.def \
                $(PROJECT_DIR)/constraints/$(1).func.sdc $(FLOW_DIR)/common/views.tcl
	$(call stock_flow,$(1)) do-views
	touch $$@

$(BUILD_DIR)/$(1)/views/$(1).lef: $(BUILD_DIR)/$(1)/views/views.done ;
$(foreach corner,slow fast typ,$(BUILD_DIR)/$(1)/views/$(1)_$(corner).lib): $(BUILD_DIR)/$(1)/views/views.done ;
$(BUILD_DIR)/$(1)/views/$(1)_slow.latency $(BUILD_DIR)/$(1)/views/$(1)_fast.latency: $(BUILD_DIR)/$(1)/views/views.done ;

# An analysis script in the level's flow environment
script-$(1):
	$(call stock_flow,$(1)) do-script RUN_SCRIPT=$(abspath $(RUN_SCRIPT))

clean-$(1):
	rm -rf $(addprefix $(BUILD_DIR)/$(1)/,orfs synth results reports views images)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_stages,$(level))))
