# ============================================================================
# pins.tcl: slice pins, all on the north edge
# ============================================================================

# Every slice faces the front end with its north edge. The top flips the
# slices above the front end (MX), so this one edge serves all four.

source $::env(FLOW_COMMON_DIR)/pins.tcl

lassign [die_edges] x0 y0 x1 y1

# ---------------------------------------------------------------- north edge, west to east
# Update channel from the front end and its status back
set update [concat up_valid [bus_pins up_data] us_valid [bus_pins us_data] sw_done]

# Clock and reset at the middle of the edge, where the clock tree starts
set middle {scan_en core_rst_n core_clk scan_mode}

# Lookups from the crossbar and their results
set lookup [concat rq_valid [bus_pins rq_data] rq_credit \
                   rs_valid [bus_pins rs_data] [bus_pins rs_credit]]

# Each scan chain serves one eighth of the width, with both ends over its strip
set row [interleave_chains [concat $update $middle $lookup] 8]

place_pin_row north [expr {$x0 + 1.0}] [expr {$x1 - 1.0}] $row

check_pins_placed
