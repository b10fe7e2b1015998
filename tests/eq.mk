# ============================================================================
# eq.mk: equivalence of every level's netlist with its RTL
# ============================================================================

# The netlist checked at each level, % standing for the level. The routed
# netlist is the default. EQUIVALENCE_NETLIST=$(BUILD_DIR)/eq/%/placed.v
# checks the netlist of the placed database instead.
EQUIVALENCE_NETLIST ?= $(BUILD_DIR)/%/results/final.v
EQUIVALENCE_DIR     := $(BUILD_DIR)/eq

# The spoiled copy is of the smallest level, whose check is the shortest
EQUIVALENCE_FAULT_LEVEL ?= fte_slice

.PHONY: eq eq-faults
eq: $(addprefix eq-,$(LEVELS))

# ---------------------------------------------------------------- each level
define equivalence_targets
$(1)_equivalence_netlist := $(abspath $(subst %,$(1),$(EQUIVALENCE_NETLIST)))

.PHONY: eq-$(1)
eq-$(1): $$($(1)_stamp) $$($(1)_equivalence_netlist)
	$(call stock_flow,$(1)) do-equivalence EQUIV_DIR=$(EQUIVALENCE_DIR)/$(1)/check \
	  EQUIV_NETLIST=$$($(1)_equivalence_netlist)

$(EQUIVALENCE_DIR)/$(1)/placed.v: $$($(1)_results)/3_6_place_repair_timing.odb $(TOOLS_DIR)/placed_netlist.tcl
	$(call stock_flow,$(1)) do-placed-netlist PLACED_NETLIST=$$@

$(BUILD_DIR)/$(1)/results/final.v: $(BUILD_DIR)/$(1)/results/final.def
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_targets,$(level))))

# ---------------------------------------------------------------- spoiled copy
# One AND2 that drives a flop's data pin becomes an OR2, and the check must
# then end with "not equal"
eq-faults: $($(EQUIVALENCE_FAULT_LEVEL)_stamp) $($(EQUIVALENCE_FAULT_LEVEL)_equivalence_netlist)
	$(call stock_flow,$(EQUIVALENCE_FAULT_LEVEL)) do-equivalence EQUIV_DIR=$(EQUIVALENCE_DIR)/$(EQUIVALENCE_FAULT_LEVEL)/faults \
	  EQUIV_NETLIST=$($(EQUIVALENCE_FAULT_LEVEL)_equivalence_netlist) EQUIV_SPOIL=1 EQUIV_EXPECT=fail
