# ============================================================================
# config.mk: flow settings common to every level
# ============================================================================

# A level's own config.mk sets DESIGN_NAME, MACRO_NAMES (the kit's macros
# that it instantiates) and PARTITION_NAMES (the hardened levels that it
# instantiates), includes this file, then sets its outline and anything of
# its own. The stock flow reads it as its DESIGN_CONFIG. A level's scripts
# are flow/<level>/pins.tcl and flow/<level>/macros.tcl.

export FLOW_COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR            := $(abspath $(FLOW_COMMON_DIR)/../..)
export FLOW_LEVEL_DIR  := $(PROJECT_DIR)/flow/$(DESIGN_NAME)
FLOW_LEVEL_CONFIG      := 1

export PLATFORM        = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export FLOW_VARIANT    = base

# ---------------------------------------------------------------- build folders
# Every result of a level stays below build/<level>, or build/final/<level>
# for the owner revocation revision, whose partitions' views come from the
# same revision's build folder
export LEVEL_BUILD_DIR   ?= $(PROJECT_DIR)/build/$(DESIGN_NAME)
export PARTITION_BUILD_DIR ?= $(PROJECT_DIR)/build
export WORK_HOME          = $(LEVEL_BUILD_DIR)/orfs
export SYNTH_DIR          = $(LEVEL_BUILD_DIR)/synth
export HANDOFF_DIR        = $(LEVEL_BUILD_DIR)/results
export LEVEL_REPORTS_DIR  = $(LEVEL_BUILD_DIR)/reports
export VIEWS_DIR          = $(LEVEL_BUILD_DIR)/views
export IMAGES_DIR         = $(LEVEL_BUILD_DIR)/images

# ---------------------------------------------------------------- sources and constraints
export RTL_DIR        ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES   = $(RTL_DIR)/fte_pkg.sv $(RTL_DIR)/$(DESIGN_NAME).sv
export RTL_SEARCH_DIRS = $(RTL_DIR)
export SDC_FILE        = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).func.sdc
export SIGNOFF_SDC_DIR = /opt/signoff

# ---------------------------------------------------------------- libraries and corners
# LVT comes first, so flops, clock buffers, taps and ties are LVT. RVT stays
# loaded for the cells that the RTL and the constraints name.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The kit's macros have one typical view, which serves every corner. A
# hardened level has a view per corner in its views/ folder, written by
# its views stage from its placed database.
MACRO_LEF_FILES = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIB_FILES = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
PARTITION_VIEWS = $(foreach level,$(PARTITION_NAMES),$(PARTITION_BUILD_DIR)/$(level)/views/$(level)$(1))

export ADDITIONAL_LEFS += $(MACRO_LEF_FILES) $(call PARTITION_VIEWS,.lef)
export ADDITIONAL_LIBS += $(MACRO_LIB_FILES) $(call PARTITION_VIEWS,_typ.lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(call PARTITION_VIEWS,_slow.lib)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(call PARTITION_VIEWS,_fast.lib)
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(call PARTITION_VIEWS,_typ.lib)
export GDS_ALLOW_EMPTY  = fake.*

# ---------------------------------------------------------------- cells barred
# The platform's own list, the flops that have no scan twin, latches,
# negative-edge scan flops, and every flop of another flavour than LVT, the
# synchronizers' flops included. The platform sets this variable itself, so
# the project's list overrides it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL* ICG*DC* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL \
  DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL

# ---------------------------------------------------------------- synthesis
# Synthesis maps plain flops only. Scan flops replace them after the
# floorplan, and clock gates come from the RTL's own wrapper.
export SYNTH_LIB_FILES      = $(SLOW_LIB_FILES)
export SYNTH_DONT_USE_CELLS = SDF* ICG*
export SYNTH_BLACKBOXES     = $(PARTITION_NAMES)

# ---------------------------------------------------------------- floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/dont_use.tcl

# The outline, pins and macros are the level's own. Pins are placed with the
# floorplan, so the stock pin placer and the pin-free placement are skipped.
export FOOTPRINT_TCL       = $(FLOW_LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/macros.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON_DIR)/scan_swap.tcl
export TAPCELL_TCL         = $(FLOW_COMMON_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_COMMON_DIR)/pdn.tcl

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Partitions route on M1 to M6, so the top keeps M7 for its own crossings
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# A partition's abstract blocks each layer that it uses over its whole area,
# except the layers named here, which hold only its supply pins
export ABSTRACT_OPEN_LAYERS =

# ---------------------------------------------------------------- placement
export POST_GLOBAL_PLACE_TCL            = $(FLOW_COMMON_DIR)/post_gp.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON_DIR)/dont_use.tcl
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1
export TNS_END_PERCENT                  = 100

# Spare cell islands, about 1% of the level's cell area, over the rows and
# denser over the registers that SPARE_HOT names (flow/common/spares.tcl)
export SPARE_AREA_PCT = 1.0
export SPARE_CLOCK    = core_clk
export SPARE_REPORT   = $(LEVEL_REPORTS_DIR)/spares.txt

# ---------------------------------------------------------------- clock tree
# The tree is built of LVT buffers with a bound on skew, because the port
# registers of every level must stay within 30 ps of their mean arrival, and
# the 5% derates grow with the insertion delay. Timing repair waits
# until the constraints are read again over the built tree.
export PARTITION_NAMES
export LEVEL_SDC_FILE         = $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_COMMON_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_COMMON_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 25 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Longest wire of the design repair after the tree, in um (0 is none)
export CONTROL_MAX_WIRE_UM ?= 50

# Hold repair keeps a margin for the flat timing across the levels, which
# reads hold inside a partition a few picoseconds worse than the partition
# alone, and for sign-off's own extraction, which read one SRAM input of the
# slice 6 ps worse than the flow
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ---------------------------------------------------------------- routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ---------------------------------------------------------------- reports
export SKIP_REPORT_METRICS = 1

include $(PROJECT_DIR)/tools/tools.mk
include $(FLOW_COMMON_DIR)/stages.mk
