# ============================================================================
# config.mk: flow settings of the slice partition
# ============================================================================

export DESIGN_NAME = fte_slice
MACRO_NAMES        = fakeram_256x128

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# ---------------------------------------------------------------- outline
# The row of eight way macros and the channels between the two macros of
# each way set the width, and the height holds the macros and the logic band
# at their pins. The outline meets the utilization target of 59% on the
# placed database of the frozen netlist (specification, section 7.6). At the
# first outline of 168.48 x 112.32 um the slice placed at 56.7%:
#
#   standard cells, taps and placement buffers       3085 um2
#   rows, the core less macros and halos, before     5439 um2
#   rows at 59%                                      5229 um2
#   core width less 210 um2 / 110.16 um, on the
#   2.16 um grid                                     2.16 um narrower
#   rows after                                       5201 um2
#   utilization placed                               59.3%
#
# Both sides are multiples of 2.16 um, a whole number of sites, rows and M4
# and M5 tracks, so that a copy at the top on that grid, in R0 or MX, keeps
# its pins on the tracks.
export DIE_AREA  = 0 0 166.32 112.32
export CORE_AREA = 1.08 1.08 165.24 111.24

# ---------------------------------------------------------------- placement
export PLACE_DENSITY = 0.65

# The owner revocation revision's epoch table fills the same rows to 79%
ifeq ($(REVISION),final)
export PLACE_DENSITY = 0.84
endif

# ---------------------------------------------------------------- clock tree
# The way macros hold their inputs 50 ps past the clock edge, so each macro
# is clocked one tree level ahead of its registers, which spares the hold
# buffers on its inputs and gives the read path the same time. The scan
# chains pass from late leaves to early ones, so that a shift between two
# leaves is never captured later than it is launched.
export MACRO_CLOCK_LEAD_LEVELS = 1
export SCAN_ORDER_BY_ARRIVAL   = 1

# ---------------------------------------------------------------- slack ECO
# Owner revocation revision only (flow/common/slack_eco.tcl).
ifeq ($(REVISION),final)
export SLACK_ECO_SETUP_MARGIN_PS = 2
export SLACK_ECO_HOLD_MARGIN_PS  = 4
export SLACK_ECO_BUFFER_DELAY_PS = 12.5
endif
