# ============================================================================
# handoff.mk: views of every routed level for chip integration
# ============================================================================

# A level's folder follows its final files and views, so a level that was
# not routed again keeps its folder. The top's views come from the same
# views stage as the partitions'.

HANDOFF_ROOT    := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# ---------------------------------------------------------------- corners
# The flow's name of each kit corner
handoff_view_ss := slow
handoff_view_tt := typ
handoff_view_ff := fast

# ---------------------------------------------------------------- one level
define level_handoff
$(1)_handoff_dir   := $(HANDOFF_ROOT)/$(1)
$(1)_handoff_final := $(BUILD_DIR)/$(1)/results/final.def
$(1)_handoff_views := $(BUILD_DIR)/$(1)/views/views.done
$(1)_handoff_files := $(1).gds $(1).v $(1).lef $(1).spef $(1).def $(1).odb $(1).spares.txt \
                      $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_handoff_dir)/SHA256SUMS

$$($(1)_handoff_dir)/SHA256SUMS: $$(addprefix $$($(1)_handoff_dir)/,$$($(1)_handoff_files))
	cd $$(@D) && sha256sum $$($(1)_handoff_files) > $$(@F)

# layout, netlist and parasitics
$$($(1)_handoff_dir)/$(1).gds: $$($(1)_handoff_final)
	mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/results/final.gds $$@

$$($(1)_handoff_dir)/$(1).v: $$($(1)_handoff_final)
	mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/results/final.v $$@

$$($(1)_handoff_dir)/$(1).spef: $$($(1)_handoff_final)
	mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/results/final.spef $$@

# The routed DEF and database are the start of a later metal-only change,
# and the spare inventory lists the cells that such a change can take
$$($(1)_handoff_dir)/$(1).def: $$($(1)_handoff_final)
	mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/results/final.def $$@

$$($(1)_handoff_dir)/$(1).odb: $$($(1)_handoff_final)
	mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/6_final.odb $$@

$$($(1)_handoff_dir)/$(1).spares.txt: $$($(1)_handoff_final)
	mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/reports/spares.txt $$@

# The kit has one set of extraction rules, so every corner's name points to
# the one extraction
$$($(1)_handoff_dir)/$(1)_%.spef: $$($(1)_handoff_dir)/$(1).spef
	ln -sfn $(1).spef $$@

# abstract, cut to the outline, and timing models
$$($(1)_handoff_dir)/$(1).lef: $$($(1)_handoff_views) $$($(1)_handoff_final) $(FLOW_DIR)/common/handoff_lef.tcl
	mkdir -p $$(@D) $(HANDOFF_ROOT)/logs
	HANDOFF_LEF_SOURCE=$(BUILD_DIR)/$(1)/views/$(1).lef HANDOFF_LEF_FILE=$$@ \
	  $(call stock_flow,$(1)) do-script RUN_SCRIPT=$(FLOW_DIR)/common/handoff_lef.tcl \
	  > $(HANDOFF_ROOT)/logs/$(1).lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_ROOT)/logs/$(1).lef.log; exit 1; }
	test -s $$@

$$($(1)_handoff_dir)/$(1)_%.lib: $$($(1)_handoff_views)
	mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/views/$(1)_$$(handoff_view_$$*).lib $$@

# constraints of each mode, read over the routed level and written out
$$($(1)_handoff_dir)/$(1).%.sdc: $$($(1)_handoff_final) $(PROJECT_DIR)/constraints/$(1).%.sdc \
                $(FLOW_DIR)/common/handoff_sdc.tcl
	mkdir -p $$(@D) $(HANDOFF_ROOT)/logs
	HANDOFF_SDC_SOURCE=$(PROJECT_DIR)/constraints/$(1).$$*.sdc HANDOFF_SDC_FILE=$$@ \
	  $(call stock_flow,$(1)) do-script RUN_SCRIPT=$(FLOW_DIR)/common/handoff_sdc.tcl \
	  > $(HANDOFF_ROOT)/logs/$(1).$$*.sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_ROOT)/logs/$(1).$$*.sdc.log; exit 1; }
	test -s $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_handoff,$(level))))

# ---------------------------------------------------------------- every level
.PHONY: handoff
handoff: $(addprefix handoff-,$(LEVELS))
