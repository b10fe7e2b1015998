# ============================================================================
# pdn_post.tcl: top level after the power grid
# ============================================================================

# The obstructions that kept the top's straps off the open partitions go
foreach obstruction $::fte_open_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "pdn: [llength $::fte_open_obstructions] temporary obstructions removed"
