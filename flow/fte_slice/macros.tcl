# ============================================================================
# macros.tcl: way macros in one row along the south edge
# ============================================================================

# The eight way macros stand upright in one row on the south edge of the core,
# and the logic fills the band between them and the pins on the north edge.
# The two macros of a way face each other across a channel, pins inward, so
# that their read data meet in the channel on the way to the band. Neighbouring
# ways stand back to back.
#
#   | way 0 >  < way 0 | way 1 >  < way 1 | ...     > and < mark the pin edge

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] % 2} {
  error "macros.tcl: an odd number of way macros ([llength $macros])"
}

set ways    [expr {[llength $macros] / 2}]
set width   16.72
set pitch   [expr {($core_x1 - $core_x0) / $ways}]
set channel [expr {$pitch - 2 * $width}]
puts "way macros: [llength $macros], pitch of a way [format %.2f $pitch] um, channel [format %.2f $channel] um"

# The macros' M4 pins lie on a 0.048 um grid from their origin, offset like
# the M4 tracks, so an origin on that grid puts every pin on a track
set y [expr {ceil($core_y0 / 0.048) * 0.048}]

for {set way 0} {$way < $ways} {incr way} {
  set left  [expr {$core_x0 + $way * $pitch}]
  set right [expr {$left + $width + $channel}]
  place_macro -macro_name [lindex $macros [expr {2 * $way}]] \
    -location [list [format %.3f $left] [format %.3f $y]] -orientation MY -exact
  place_macro -macro_name [lindex $macros [expr {2 * $way + 1}]] \
    -location [list [format %.3f $right] [format %.3f $y]] -orientation R0 -exact
}
