# ============================================================================
# geometry.tcl: macro block of the front end, for pins and macros
# ============================================================================

# The two owner tables and the channel between them fill the east end of the
# core. Pins on the north and south edges stay west of that block, over the
# logic, and the reorder buffers stand west of it, raised off the south edge
# so that the result path can pass beneath them. The stock flow sources its
# hooks inside a procedure, so the figures live in a namespace.

namespace eval ::front {
  variable owner_width   16.72
  variable buffer_width  8.36
  variable macro_channel 8.0
  variable buffer_lift   5.4

  proc owner_block_west {} {
    variable owner_width
    variable macro_channel
    set core [[ord::get_db_block] getCoreArea]
    expr {[ord::dbu_to_microns [$core xMax]] - 2 * $owner_width - $macro_channel}
  }
}
