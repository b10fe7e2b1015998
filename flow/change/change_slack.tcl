# ============================================================================
# change_slack.tcl: worst slack at every endpoint, one corner and mode
# ============================================================================

# Writes one line an endpoint: its pin, setup and hold slack in ps, and
# whether a path to it runs through a net of the change (none for a start).

if {[info exists ::env(STA_NAMES_TCL)]} {
  source $::env(STA_NAMES_TCL)
}
foreach lib $::env([string toupper $::env(SLACK_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SLACK_ODB)

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SLACK_SPEF)

# The sign-off's derates, 5% either way on cells and wires
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ---------------------------------------------------------------- changed paths
# 1 marks a path through a changed net, 2 one through a neighbour whose
# coupling to the new wires changed its parasitics
proc net_names {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return {}
  }
  set handle [open $::env($variable)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

set touched {}
foreach {variable mark} {COUPLED_NETS 2 CHANGE_NETS 1} {
  set pins {}
  foreach name [net_names $variable] {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins $pin
    }
  }
  if {[llength $pins]} {
    foreach pin [all_fanout -from $pins -endpoints_only] {
      dict set touched [get_full_name $pin] $mark
    }
  }
}

# ---------------------------------------------------------------- endpoints
proc picoseconds {value} {
  if {$value eq "" || [string match *INF* $value] || abs($value) > 1e20} {
    return -
  }
  format %.2f $value
}

set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach macro [get_cells -quiet -hierarchical -filter "is_memory"] {
  foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
    lappend endpoints $pin
  }
}
set handle [open $::env(SLACK_OUT) w]
set seen {}
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  set mark [expr {[dict exists $touched $name] ? [dict get $touched $name] : 0}]
  puts $handle "$name [picoseconds $setup] [picoseconds $hold] $mark"
}
close $handle
puts "change slack: [dict size $seen] endpoints, [dict size $touched] on changed paths"
