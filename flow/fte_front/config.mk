# ============================================================================
# config.mk: flow settings of the front-end partition
# ============================================================================

export DESIGN_NAME = fte_front
MACRO_NAMES        = fakeram_256x128 fakeregfile_64x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# ---------------------------------------------------------------- outline
# The front end spans the west arm, whose width the slices set (166.32 um),
# and its height follows from its placed area at the utilization target of
# 63% (specification, section 7.6). The core is 164.16 um wide, and the
# macros with their halos take 4,180 um2 of it. A trial placement of the
# frozen netlist placed 8,471 um2 of standard cells, taps and the
# placement's buffers:
#
#   standard cells at freeze, placed                 8471 um2
#   rows at 63%                                     13446 um2
#   core, with 4180 um2 of macros and halos         17626 um2
#   core height, at 164.16 um                       107.4 um
#   die height, with 1.08 um margins                109.5 um
#   nearest multiple of 2.16 um                     110.16 um
#
# Both sides are multiples of 2.16 um, a whole number of sites, rows and M4
# and M5 tracks, so that a copy at the top on that grid keeps its pins on
# the tracks.
export DIE_AREA  = 0 0 166.32 110.16
export CORE_AREA = 1.08 1.08 165.24 109.08

# ---------------------------------------------------------------- placement
export PLACE_DENSITY = 0.68

# ---------------------------------------------------------------- spare cells
# Denser over the lanes' and the update's hashes, the owner table and the
# reorder buffers
export SPARE_HOT = u_lane*.u_hash.* u_update.u_*hash.* u_update.u_siphash.* u_owner.* u_rob*

# ---------------------------------------------------------------- clock tree
# The clock gate of each lane's input register takes its enable from
# lk*_valid and stands high in the tree, 115 ps before the registers' mean,
# so its setup from the port missed by 3.6 ps at SS. The SLVT gate's setup
# is 8 ps shorter. Copies of every gate by its registers met it too, but the
# equivalence check could not pair the 481 copies.
export PORT_GATE_VT = SL

# ---------------------------------------------------------------- routing
# The front end routes its signals on M2 to M5, and its abstract leaves M6
# open but for its supply straps. The top then runs horizontal wires over it on M6, which
# the channels above and below it, full of slice and front-end ports, could
# not carry alone.
export MAX_ROUTING_LAYER = M5
export ABSTRACT_OPEN_LAYERS = M6

# ---------------------------------------------------------------- power grid
export DENSE_GRID_MACROS = fakeregfile_64x64

# ---------------------------------------------------------------- slack ECO
# Both revisions (flow/common/slack_eco.tcl). Hold was repaired to 4.5 ps
# here while the flow read the slice result inputs 2.3 ps longer than the
# sign-off (+3.0 against +0.7 ps). The stage now finds the port budgets'
# register as the sign-off does, and at 4.5 ps the lane inputs of the
# base's front end stayed 2.2 ps short of setup with their hold at the
# margin, so hold is repaired to 2.5 ps. A hold buffer measured 11.4 to
# 12.2 ps at FF with its wire.
export SLACK_ECO_SETUP_MARGIN_PS = 2
export SLACK_ECO_HOLD_MARGIN_PS  = 2.5
export SLACK_ECO_BUFFER_DELAY_PS = 12.5
export SLACK_ECO_SLEW_MARGIN     = 5
export SLACK_ECO_SETUP_REPAIR    = 1

# The sign-off read the base's slice result inputs 1.1 ps shorter than the
# flow (-0.3 against +0.8 ps) with 5.5 ps of hold, so hold cells change
# flavour on every path within 5 ps of setup
export SLACK_ECO_FLAVOUR_MARGIN_PS = 5

# ---------------------------------------------------------------- port registers
# The port registers' clock nets are brought within this distance of their
# mean (flow/common/port_balance.tcl)
export SLACK_ECO_PORT_TOLERANCE_PS = 4
