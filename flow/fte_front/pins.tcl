# ============================================================================
# pins.tcl: front-end pins on the west, north and south edges
# ============================================================================

# The east edge faces the notch of the die and carries no pin. The lookup
# lanes enter on the west edge straight from the top-level ports. The north
# edge faces S3, and over it S0, the mailbox and the register port. The south
# edge faces S1, the channel that leads east to S2, and the result ports.
# Each slice's request and result buses, and its bits of the update channel,
# go to the edge of their slice. North and south pins stand over the logic,
# west of the owner tables. The buses of S2 come last on the south edge,
# nearest the channel that takes them east.

source $::env(FLOW_COMMON_DIR)/pins.tcl
source $::env(FLOW_LEVEL_DIR)/geometry.tcl

lassign [die_edges] x0 y0 x1 y1
set logic_x1 [expr {[::front::owner_block_west] - 2.0}]

proc bits {name first last} {
  lrange [bus_pins $name] $first $last
}

# Request and result buses of one slice, with their credits
proc slice_bus {slice} {
  set request [expr {$slice * 181}]
  set result  [expr {$slice * 55}]
  concat [bits rq_valid $slice $slice] [bits rq_data $request [expr {$request + 180}]] \
         [bits rq_credit $slice $slice] \
         [bits rs_valid $slice $slice] [bits rs_data $result [expr {$result + 54}]] \
         [bits rs_credit [expr {2 * $slice}] [expr {2 * $slice + 1}]]
}

# Status of one slice on the update channel
proc slice_status {slice} {
  set status [expr {$slice * 19}]
  concat [bits up_valid $slice $slice] [bits us_valid $slice $slice] \
         [bits us_data $status [expr {$status + 18}]] [bits sw_done $slice $slice]
}

# Two buses of equal length bit by bit, so that both span the whole row
proc zip {first second} {
  set row {}
  foreach a $first b $second {
    lappend row $a $b
  }
  return $row
}

# ---------------------------------------------------------------- west edge, south to north
# Lane 1, clock and reset, lane 0
set west [concat lk1_valid lk1_ready [bus_pins lk1_data] \
                 core_rst_n core_clk \
                 lk0_valid lk0_ready [bus_pins lk0_data]]
place_pin_row west [expr {$y0 + 1.0}] [expr {$y1 - 1.0}] $west

# ---------------------------------------------------------------- north edge, west to east
# Status of slices 0 and 3, the mailbox and the register bridge, then the
# buses of S3 and S0 side by side, as both slices face this edge
set north [concat [slice_status 0] [slice_status 3] \
                  fm_valid fm_last [bus_pins fm_data] fm_credit \
                  cr_valid cr_we [bus_pins cr_addr] [bus_pins cr_wdata] cr_ack [bus_pins cr_rdata] \
                  [zip [slice_bus 3] [slice_bus 0]]]
place_pin_row north [expr {$x0 + 1.0}] $logic_x1 $north

# ---------------------------------------------------------------- south edge, west to east
# Scan controls, the update word and the status of slices 1 and 2, sweep
# done, the buses of S1, the in-order results, and the buses of S2
set south [concat scan_en scan_mode [bus_pins up_data] \
                  [slice_status 1] [slice_status 2] init_done \
                  [slice_bus 1] \
                  rr0_valid [bus_pins rr0_data] rr0_credit \
                  rr1_valid [bus_pins rr1_data] rr1_credit \
                  [slice_bus 2]]
set south [interleave_chains $south 8]
place_pin_row south [expr {$x0 + 1.0}] $logic_x1 $south

check_pins_placed
