# ============================================================================
# views.tcl: abstract and timing views of a placed partition
# ============================================================================

# One run serves one corner, because a timing model written with several
# corners loaded takes the slow clock-to-output for all of them.

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(VIEW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model holds the clock's own latency in its arcs, so the source latency
# is taken off
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}
