# ============================================================================
# pins.tcl: pin placement procedures for every level
# ============================================================================

# Pins stand on the die edge, on the tracks of the layer that leaves the edge
# at right angles: M5 on the north and south edges, M4 on the west and east.
# Each pin is 0.024 um wide and 0.096 um deep, which meets the layers' least
# area.

proc die_edges {} {
  set die [[ord::get_db_block] getDieArea]
  list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
       [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]
}

# The ports of a bus as the netlist has them, least significant bit first
proc bus_pins {name} {
  set bits {}
  foreach port [get_ports -quiet "${name}\[*\]"] {
    set port_name [get_full_name $port]
    if {[regexp {\[([0-9]+)\]$} $port_name -> bit]} {
      lappend bits [list $bit $port_name]
    }
  }
  if {![llength $bits]} {
    error "bus_pins: no bus $name"
  }
  lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

# Inserts the pins of each scan chain into a row, one chain every
# 1/count of its length, so that a chain's ends stand over its own strip
proc interleave_chains {row count} {
  set length [llength $row]
  for {set chain [expr {$count - 1}]} {$chain >= 0} {incr chain -1} {
    set at [expr {int(round(($chain + 0.5) * $length / double($count)))}]
    set row [linsert $row $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  return $row
}

# Places the pins in their order, evenly spread from start to end (microns
# along the edge, from its south or west end), each on the nearest track.
# Two pins on one track, or on neighbouring tracks, are an error.
proc place_pin_row {edge start end pins} {
  lassign [die_edges] x0 y0 x1 y1
  set pitch  0.048
  set offset 0.012
  set depth  0.096
  switch $edge {
    north { set layer M5; set size [list 0.024 $depth] }
    south { set layer M5; set size [list 0.024 $depth] }
    west  { set layer M4; set size [list $depth 0.024] }
    east  { set layer M4; set size [list $depth 0.024] }
    default { error "place_pin_row: no edge $edge" }
  }

  set count [llength $pins]
  set step  [expr {($end - $start) / double($count)}]
  if {$step < 2 * $pitch} {
    error "place_pin_row: $count pins do not fit between $start and $end on the $edge edge"
  }

  set index 0
  foreach pin $pins {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along [expr {$y1 - $depth / 2}]] }
      south { set location [list $along [expr {$y0 + $depth / 2}]] }
      west  { set location [list [expr {$x0 + $depth / 2}] $along] }
      east  { set location [list [expr {$x1 - $depth / 2}] $along] }
    }
    if {[llength [get_ports -quiet $pin]] != 1} {
      error "place_pin_row: no port $pin"
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Every port must have been placed by the level's own script
proc check_pins_placed {} {
  set open {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![llength [$bterm getBPins]]} {
      lappend open [$bterm getName]
    }
  }
  if {[llength $open]} {
    error "ports without a place: [lrange $open 0 9] ([llength $open] in all)"
  }
}
