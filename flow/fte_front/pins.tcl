# ============================================================================
# pins.tcl: front-end pins on the west, north and south edges
# ============================================================================

# The east edge faces the notch of the die and carries no pin. The lookup
# lanes enter on the west edge straight from the top-level ports. The north
# edge faces S3, and over it S0, the mailbox and the register port. The south
# edge faces S1 and S2 and the result ports. The per-slice bits of the update
# channel go to the edge of their slice. North and south pins stand over the
# logic, west of the owner tables. The result reads come last on the south
# edge, nearest the channel between S1 and S2 that takes them down to the
# result ports.

source $::env(FLOW_COMMON_DIR)/pins.tcl
source $::env(FLOW_LEVEL_DIR)/geometry.tcl

lassign [die_edges] x0 y0 x1 y1
set logic_x1 [expr {[::front::owner_block_west] - 2.0}]

proc bits {name first last} {
  lrange [bus_pins $name] $first $last
}

# ---------------------------------------------------------------- west edge, south to north
# Lane 1, clock and reset, lane 0
set west [concat lk1_valid lk1_ready [bus_pins lk1_data] \
                 core_rst_n core_clk \
                 lk0_valid lk0_ready [bus_pins lk0_data]]
place_pin_row west [expr {$y0 + 1.0}] [expr {$y1 - 1.0}] $west

# ---------------------------------------------------------------- north edge, west to east
# Hashed lookups to the crossbar's request queues and their credits, then the
# mailbox, the register bridge, and the status of slices 0 and 3
set north [concat hl0_valid [bus_pins hl0_slice] [bus_pins hl0_data] \
                  hl1_valid [bus_pins hl1_slice] [bus_pins hl1_data] [bus_pins hc_credit] \
                  fm_valid fm_last [bus_pins fm_data] fm_credit \
                  cr_valid cr_we [bus_pins cr_addr] [bus_pins cr_wdata] cr_ack [bus_pins cr_rdata] \
                  [bits up_valid 0 0] [bits us_valid 0 0] [bits us_data 0 18] [bits sw_done 0 0] \
                  [bits up_valid 3 3] [bits us_valid 3 3] [bits us_data 57 75] [bits sw_done 3 3]]
place_pin_row north [expr {$x0 + 1.0}] $logic_x1 $north

# ---------------------------------------------------------------- south edge, west to east
# Scan controls, the update word and the status of slices 1 and 2, sweep
# done, then the result path: gather writes, buffer heads and result ports
set south [concat scan_en scan_mode [bus_pins up_data] \
                  [bits up_valid 1 1] [bits us_valid 1 1] [bits us_data 19 37] [bits sw_done 1 1] \
                  [bits up_valid 2 2] [bits us_valid 2 2] [bits us_data 38 56] [bits sw_done 2 2] \
                  init_done \
                  rw0_valid [bus_pins rw0_seq] [bus_pins rw0_data] [bus_pins rh0_head] \
                  rw1_valid [bus_pins rw1_seq] [bus_pins rw1_data] [bus_pins rh1_head] \
                  rr0_valid [bus_pins rr0_data] rr0_credit \
                  rr1_valid [bus_pins rr1_data] rr1_credit]
set south [interleave_chains $south 8]
place_pin_row south [expr {$x0 + 1.0}] $logic_x1 $south

check_pins_placed
