# ============================================================================
# pins.tcl: top-level pins by interface and edge
# ============================================================================

# No pin stands on an edge that faces the notch. Every stretch below lies on
# the west arm's west or north edge or on the south edge.

source $::env(FLOW_COMMON_DIR)/pins.tcl
source [file join [file dirname [info script]] plan.tcl]

set ::fte_layout [fte_plan]
set block [ord::get_db_block]

lassign [dict get $::fte_layout notch] notch_x notch_y
lassign [dict get $::fte_layout u_front]  front_x front_y
lassign [dict get $::fte_layout u_slice0] column_x s0_y
lassign [dict get $::fte_layout u_slice1] s1_x s1_y
lassign [dict get $::fte_layout u_slice2] s2_x s2_y
lassign [fte_partition_size u_front]  front_w front_h
lassign [fte_partition_size u_slice0] slice_w slice_h

proc um {dbu} {
  return [fte_microns $dbu]
}

# ---------------------------------------------------------------- lookup lanes, core clock and reset
# These enter the front end's west edge straight from the die's west edge,
# so each pin takes the height of the front end's own pin of that name.
set lane_ports [concat lk0_valid lk0_ready [bus_pins lk0_data] \
                       lk1_valid lk1_ready [bus_pins lk1_data] core_clk core_rst_n]
set front_master [[$block findInst u_front] getMaster]
set pitch  0.048
set offset 0.012
set taken  {}
foreach port $lane_ports {
  set mterm [$front_master findMTerm $port]
  if {$mterm eq "NULL" || [[$mterm getBBox] xMin] != 0} {
    error "pins: the front end has no pin $port on its west edge"
  }
  set box [$mterm getBBox]
  set along [um [expr {$front_y + ([$box yMin] + [$box yMax]) / 2}]]
  set track [expr {round(($along - $offset) / $pitch)}]
  if {[dict exists $taken $track]} {
    error "pins: $port and [dict get $taken $track] meet on one track"
  }
  dict set taken $track $port
  place_pin -pin_name $port -layer $::env(FTE_PIN_LAYER_HORIZONTAL) -pin_size {0.096 0.024} \
    -location [list 0.048 [expr {$offset + $track * $pitch}]]
}

# ---------------------------------------------------------------- result lanes and test
# On the south edge: the test pins under the west half of S1, each chain's
# ends side by side, and the result lanes under its east half, over the
# result ports in the channel, lane 0 to the west. The chains of S2 have their
# pins under S2, so that their wires need no track of the channel under S1.
set south_middle [expr {[um $s1_x] + [um $slice_w] / 2}]
set test [list scan_en scan_mode]
set east_test {}
foreach scan_input [bus_pins scan_in] scan_output [bus_pins scan_out] {
  regexp {\[([0-9]+)\]} $scan_input -> chain
  if {$chain >= 32 && $chain < 40} {
    lappend east_test $scan_input $scan_output
  } else {
    lappend test $scan_input $scan_output
  }
}
place_pin_row south [expr {[um $s1_x] + 1.0}] [expr {$south_middle - 1.0}] $test
place_pin_row south [expr {[um $s2_x] + 1.0}] [expr {[um $s2_x] + [um $slice_w] / 2 - 1.0}] $east_test

set results [concat res0_valid res0_ready [bus_pins res0_data] res1_valid res1_ready [bus_pins res1_data]]
place_pin_row south [expr {$south_middle + 1.0}] [expr {[um [expr {$s1_x + $slice_w}]] - 1.0}] $results

# ---------------------------------------------------------------- mailbox and register port
# On the north edge of the west arm, the mailbox to the west. The management
# clock and reset stay with the register port they serve.
set middle [expr {[um $column_x] + [um $slice_w] / 2}]
set mailbox [concat mb_valid mb_ready mb_last [bus_pins mb_data]]
place_pin_row north [expr {[um $column_x] + 1.0}] [expr {$middle - 1.0}] $mailbox

set register [concat mgmt_clk mgmt_rst_n reg_req reg_ack reg_we [bus_pins reg_addr] \
                     [bus_pins reg_wdata] [bus_pins reg_rdata]]
place_pin_row north [expr {$middle + 1.0}] [expr {[um $notch_x] - 1.0}] $register

check_pins_placed
