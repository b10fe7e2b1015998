# ============================================================================
# placed_views.tcl: netlist and estimated parasitics of a placed level
# ============================================================================

# Stands in for the routed netlist and extracted SPEF until a level is
# routed. The estimate has one set of layer values, so both corners get the
# same wires.

define_corners slow fast
foreach lib $::env(PLACED_SLOW_LIBERTY) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PLACED_FAST_LIBERTY) {
  read_liberty -corner fast $lib
}
read_db $::env(PLACED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(PLACED_OUT)
set level $::env(PLACED_LEVEL)
write_verilog $out/$level.v
estimate_parasitics -placement -spef_file $out/$level.spef
