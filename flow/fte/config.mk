# ============================================================================
# config.mk: flow settings of the top level
# ============================================================================

export DESIGN_NAME = fte
MACRO_NAMES        =
PARTITION_NAMES    = fte_front fte_slice

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# ---------------------------------------------------------------- outline
# The outline follows from the partitions' abstracts. Each channel between
# partitions and along the die edges is at most FTE_CHANNEL_UM wide, and the
# partition origins are snapped down onto the tracks, so no channel grows
# past it.
export FTE_CHANNEL_UM     = 12
export FTE_CORE_MARGIN_UM = 0.5
export PRE_FLOORPLAN_TCL  = $(FLOW_LEVEL_DIR)/outline.tcl

# ---------------------------------------------------------------- pins
export FTE_PIN_LAYER_HORIZONTAL = M4
export FTE_PIN_LAYER_VERTICAL   = M5

# ---------------------------------------------------------------- partitions
# Rows keep 1 um from every partition, so that the top's wires reach the
# partitions' pins, and a 12 um channel keeps 10 um of rows.
export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# A port's registers are those within this many cells of its pins, and its
# region reaches this far past the end pins of the interface
export FTE_REGION_LOGIC_LEVELS   = 6

# A row cut beside S3 and S0 keeps this many sites at the west die edge,
# two for each row end
export FTE_ROW_STUB_SITES        = 4
export FTE_PORT_REGION_MARGIN_UM = 10

# ---------------------------------------------------------------- spare cells
# The top's rows are all in its channels: denser beside the port registers
# and the register bridge
export SPARE_HOT = u_res_port* u_mb_port* u_reg_bridge*

# ---------------------------------------------------------------- scan
# The top stitches its own chains alone: seven on core_clk and one on
# mgmt_clk. Chains 8 to 47 pass straight to the partitions' own.
export SCAN_CHAINS = 0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 mgmt_clk

# ---------------------------------------------------------------- power grid
export PDN_TCL      = $(FLOW_LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LEVEL_DIR)/pdn_post.tcl

# ---------------------------------------------------------------- routing
# The top routes up to M7. Partitions block M1 to M6, so the top crosses them
# on M7 alone, upright, and runs across only in the channels.
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------- placement
# The top's cells fill about a quarter of the channels' rows
export PLACE_DENSITY = 0.60

# ---------------------------------------------------------------- GDS
# The partitions' own GDS goes into the top's
export ADDITIONAL_GDS = $(foreach level,$(PARTITION_NAMES),$(PARTITION_BUILD_DIR)/$(level)/results/final.gds)

# ---------------------------------------------------------------- clock tree and repair
# The top's long wires cross the partitions, where no buffer can stand, so
# the repair after the tree cuts no wire for its length alone. With a 50 um
# limit it added 4,539 buffers, whose nearest rows turned the buses to S0
# through the west channel.
export CONTROL_MAX_WIRE_UM = 0

# The lookup lanes' ready outputs run from the front end's registers to the
# top's pins with no register between, and hold repair at a 10 ps margin
# padded them past their setup budget at SS (-2.8 ps). The top has no
# partition inside it whose hold reads worse in flat timing, so it keeps 5 ps.
export HOLD_SLACK_MARGIN = 5

# ---------------------------------------------------------------- global routing
export FASTROUTE_TCL = $(FLOW_LEVEL_DIR)/fastroute.tcl

# The repair at global routing runs in POST_GLOBAL_ROUTE_TCL, with the clock
# tree and the registers held in place
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_LEVEL_DIR)/grt_post.tcl


# ---------------------------------------------------------------- timing ECO
# After detailed routing, the clock buffers that serve one partition or one
# leaf of the top's registers change flavour, so that their registers come
# within the tolerance of the mean of the top's registers on the partitions'
# paths, as long as setup and hold keep the slack given here. Hold is then
# repaired on the extracted routes with its own margin.
export TIMING_ECO_TOLERANCE_PS   = 3
export TIMING_ECO_SLACK_PS       = 2
export TIMING_ECO_HOLD_MARGIN_PS = 4

# ---------------------------------------------------------------- slack ECO
# Both revisions (flow/common/slack_eco.tcl). The revision's top came out
# of the clock ECO with the mailbox inputs 1.7 ps from setup behind two
# hold cells.
export SLACK_ECO_SETUP_MARGIN_PS   = 10
export SLACK_ECO_HOLD_MARGIN_PS    = 4
export SLACK_ECO_BUFFER_DELAY_PS   = 12.5
export SLACK_ECO_HOLD_CELL_DELAY_PS = 30
# The scan controls' buffer trees alone get a slew repair with a 5% margin:
# the sign-off found the scan mode's tree 14 ps over the 320 ps limit at SS
# (run S20), and a full design repair at the top costs 72 ps of setup
export SLACK_ECO_SLEW_MARGIN       = 5
export SLACK_ECO_SLEW_PORTS        = scan_en scan_mode

# The mailbox port registers sit on a leaf 50 ps ahead of the top's mean
# arrival, and their inputs came out of the ECO at 11.7 ps of setup behind
# four RVT hold buffers (run R39), so hold cells change flavour on every
# path within 25 ps of setup
export SLACK_ECO_FLAVOUR_MARGIN_PS = 25
