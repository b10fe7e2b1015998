# ============================================================================
# config.mk: flow settings of the front-end partition
# ============================================================================

export DESIGN_NAME = fte_front
MACRO_NAMES        = fakeram_256x128 fakeregfile_64x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# ---------------------------------------------------------------- outline
# The owner-table macros set the height: 84 um, a row halo of 2 um and the
# core margins, so 92.88 um with a core of 90.72 um. The width meets the
# utilization target of 63% at RTL freeze. The first synthesis gave 2718 um2
# of standard cells, from RTL still being written, so the outline rests on
# the synthesis of the RTL once every unit was in:
#
#   standard cells of that synthesis                 3033 um2
#   scan flops, port buffers and placement repair     +24%   trial placement
#   clock tree and hold buffers                        +4%
#   RTL changes until freeze                           +3%
#   taps                                                64 um2
#   standard cells at freeze                         4093 um2
#   rows, the core less macros and row halos         6568 um2
#   utilization                                      62.3%
#
# Both sides are multiples of 2.16 um, a whole number of sites, rows and M4
# and M5 tracks, so that a copy at the top on that grid keeps its pins on the
# tracks.
export DIE_AREA  = 0 0 120.96 92.88
export CORE_AREA = 1.08 1.08 119.88 91.8

# ---------------------------------------------------------------- placement
export PLACE_DENSITY = 0.68

# ---------------------------------------------------------------- routing
# The front end routes its signals on M2 to M5, and its abstract leaves M6
# open but for its supply straps. The top then runs horizontal wires over it on M6, which
# the channels above and below it, full of slice and front-end ports, could
# not carry alone.
export MAX_ROUTING_LAYER = M5
export ABSTRACT_OPEN_LAYERS = M6

# ---------------------------------------------------------------- power grid
export DENSE_GRID_MACROS = fakeregfile_64x64
