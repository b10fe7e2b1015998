# ============================================================================
# handoff_sdc.tcl: stand-alone constraints of a routed level
# ============================================================================

# Both corners of the flow are loaded, so that the reference pin of each
# port budget is the one that the flow closed timing with
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read over the built tree and written out with the
# reference pin that the routed level gives them
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]

set written $::env(HANDOFF_SDC_FILE).tmp
write_sdc -no_timestamp $written

# The driving cells are written without their library, so that the
# constraints load with the views of any corner
set handle [open $written]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set handle [open $::env(HANDOFF_SDC_FILE) w]
puts -nonewline $handle $text
close $handle
file delete $written
