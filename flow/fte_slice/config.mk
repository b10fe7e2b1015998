# ============================================================================
# config.mk: flow settings of the slice partition
# ============================================================================

export DESIGN_NAME = fte_slice
MACRO_NAMES        = fakeram_256x128

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# ---------------------------------------------------------------- outline
# The row of eight way macros sets the width, with 8 x 16.72 um of macros and
# a channel of 8.14 um between the two macros of each way. The height meets
# the utilization target of 59% at RTL freeze:
#
#   standard cells of the first synthesis            2216 um2
#   scan flops, port buffers and placement repair     +32%   trial placement
#   clock tree and hold buffers                        +4%
#   RTL changes until freeze                           +3%
#   taps                                                88 um2
#   standard cells at freeze                         3221 um2
#   rows, the core less macros and row halos         5411 um2
#   utilization                                      59.5%
#
# Both sides are multiples of 2.16 um, a whole number of sites, rows and M4
# and M5 tracks, so that a copy at the top on that grid, in R0 or MX, keeps
# its pins on the tracks.
export DIE_AREA  = 0 0 168.48 112.32
export CORE_AREA = 1.08 1.08 167.4 111.24

# ---------------------------------------------------------------- placement
export PLACE_DENSITY = 0.65

# ---------------------------------------------------------------- clock tree
# The way macros hold their inputs 50 ps past the clock edge, so each macro
# is clocked one tree level ahead of its registers, which spares the hold
# buffers on its inputs and gives the read path the same time. The scan
# chains pass from late leaves to early ones, so that a shift between two
# leaves is never captured later than it is launched.
export MACRO_CLOCK_LEAD_LEVELS = 1
export SCAN_ORDER_BY_ARRIVAL   = 1
