# ============================================================================
# views.tcl: abstract and timing views of a routed partition
# ============================================================================

# One run serves one corner, because a timing model written with several
# corners loaded takes the slow clock-to-output for all of them.

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF_FILE)

# The model holds the clock's own latency in its arcs, so the source latency
# is taken off
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib

if {$corner eq "slow"} {
  set lef $::env(VIEWS_DIR)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # A layer left to the top keeps only the supply pins on it, so its
  # obstruction over the whole block is taken out
  set open_layers $::env(ABSTRACT_OPEN_LAYERS)
  if {[llength $open_layers]} {
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    set in_obs 0
    set skip 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set skip 0
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer in $open_layers}]
      }
      if {!$skip} {
        lappend kept $line
      }
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
  }
}
