# ============================================================================
# macros.tcl: owner tables and reorder buffers of the front end
# ============================================================================

# Both owner-table macros stand upright at the east end of the core with their
# pins facing west, the eastern one across a channel from the back of the
# other. The two reorder buffers stand just west of them near the south edge,
# pins facing west, above the result ports.
#
#   logic   < RB0   < RB1   < owner   < owner |     < marks the pin edge

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]

proc macros_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

set owners  [macros_of $block fakeram_256x128]
set buffers [macros_of $block fakeregfile_64x64]
if {[llength $owners] != 2 || [llength $buffers] != 2} {
  error "macros.tcl: expected two owner tables and two reorder buffers"
}

# The macros' M4 pins lie on a 0.048 um grid from their origin, offset like
# the M4 tracks, so an origin on that grid puts every pin on a track
set y [expr {ceil($core_y0 / 0.048) * 0.048}]

set x [expr {$core_x1 - $::front::owner_width}]
foreach owner [lreverse $owners] {
  place_macro -macro_name $owner -location [list [format %.3f $x] [format %.3f $y]] -orientation R0 -exact
  set x [expr {$x - $::front::macro_channel - $::front::owner_width}]
}

set x [expr {[::front::owner_block_west] - $::front::macro_channel - $::front::buffer_width}]
set y [expr {$y + round($::front::buffer_lift / 0.048) * 0.048}]
foreach buffer [lreverse $buffers] {
  place_macro -macro_name $buffer -location [list [format %.3f $x] [format %.3f $y]] -orientation R0 -exact
  set x [expr {$x - $::front::macro_channel - $::front::buffer_width}]
}
