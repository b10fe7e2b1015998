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

# The owner revocation revision's epoch table filled the same rows to 79%
# with the plan's macro halos of 2 um, and its first layout took a density
# of 0.84. Its slice now takes halos of 1 um, which add 830 um2 of rows,
# mostly in the channels between the two macros of a way beside the read
# registers, and places at 67.1% (runs/final_revision.rst, section 5). The
# grid over the macros keeps the same halo (flow/common/pdn.tcl).
ifeq ($(REVISION),final)
export PLACE_DENSITY     = 0.84
export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
endif

# ---------------------------------------------------------------- spare cells
# Denser over the compare, mask and update path
export SPARE_HOT = u_compare.* u_update.*

# ---------------------------------------------------------------- clock tree
# The way macros hold their inputs 50 ps past the clock edge, so each macro
# is clocked one tree level ahead of its registers, which spares the hold
# buffers on its inputs and gives the read path the same time. The scan
# chains pass from late leaves to early ones, so that a shift between two
# leaves is never captured later than it is launched.
export MACRO_CLOCK_LEAD_LEVELS = 1
export SCAN_ORDER_BY_ARRIVAL   = 1

# In the revision's wider channels the tree builder aimed its leaves at
# 37.5 ps and built eight levels, 263 to 273 ps deep against 196 to 216 ps,
# and the 5% derates on the deeper tree cost the port registers their setup
# and hold (run R33). Leaves aimed at 45 ps, the slew that the revision's
# first tree reached, give six levels.
ifeq ($(REVISION),final)
export CTS_ARGS += -max_slew 45
endif

# ---------------------------------------------------------------- slack ECO
# Both revisions (flow/common/slack_eco.tcl). In the revision, hold repair
# at global routing keeps 10 ps of hold, and on the extracted routes the
# request inputs then carried two hold buffers with about 20 ps of hold and
# no setup to spare, so every path within 15 ps of setup gives up the hold
# buffers that its hold can spare, down to 4 ps. The base has the setup to
# keep its hold at the 10 ps of global routing: at 4 ps the sign-off read
# its hold 6 ps below release 1.0's +7.7 ps.
ifeq ($(REVISION),final)
export SLACK_ECO_SETUP_MARGIN_PS = 15
export SLACK_ECO_HOLD_MARGIN_PS  = 4
else
export SLACK_ECO_SETUP_MARGIN_PS = 10
export SLACK_ECO_HOLD_MARGIN_PS  = 10
endif
export SLACK_ECO_BUFFER_DELAY_PS = 12.5

# The input ports' hold is repaired to 7 ps, which the sign-off reads about
# 3 ps shorter
export SLACK_ECO_INPUT_HOLD_MARGIN_PS = 7

# The scan enable's buffer tree is held by case analysis in the flow, so
# repair never saw its slews: the sign-off found eleven pins on it 2 ps over
# the 320 ps limit at SS once the spare cells were in. The tree alone is
# repaired with a 5% margin.
export SLACK_ECO_SLEW_MARGIN = 5
export SLACK_ECO_SLEW_PORTS  = scan_en scan_mode
