# ============================================================================
# hold_causes.tcl: hold violations by group, with the clock skew behind them
# ============================================================================

# Runs in a level's flow environment, as its do-script stage, with HOLD_ODB
# and HOLD_SDC naming a database and its constraints in the results folder
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ODB) $::env(HOLD_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- hold buffers out
# With HOLD_STRIP set, every hold buffer is taken out again, so that the
# violations that hold repair found can be read from its result.
set stripped 0
if {[info exists ::env(HOLD_STRIP)] && $::env(HOLD_STRIP)} {
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$input eq "" || $output eq ""} continue
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
      $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr stripped
  }
  puts "hold buffers taken out: $stripped"
}

# ---------------------------------------------------------------- parasitics
# Extracted with HOLD_SPEF, from global routes with HOLD_ROUTES, else from
# the placement
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} elseif {[info exists ::env(HOLD_ROUTES)] && $::env(HOLD_ROUTES)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- violations
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set scene fast

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential]} {
    return flop
  }
  return logic
}

proc group_of {start end} {
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set end_port [expr {$end_kind eq "port" ? [get_full_name $end] : [[$end port] bus_name]}]
  if {$end_kind eq "macro"} {
    return "SRAM inputs"
  }
  if {$end_kind eq "port"} {
    return [expr {[string match scan_out* $end_port] ? "scan_out ports" : "output ports"}]
  }
  if {$end_port eq "SE"} {
    return "scan_en tree"
  }
  if {$end_port eq "SI"} {
    return [expr {$start_kind eq "port" ? "scan_in ports" : "scan links"}]
  }
  if {$start_kind eq "port"} {
    return "input ports"
  }
  if {$start_kind eq "macro"} {
    return "SRAM outputs"
  }
  return "register paths"
}

set ends [find_timing_paths -path_delay min -scene $scene -slack_max $margin \
  -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "hold endpoints below $margin ps at $scene: [llength $ends]"

# The skew is how much later the capture clock arrives than the launch
# clock, with derates and reconvergence; a port launches from no clock
set groups {}
foreach end $ends {
  set start_pin [[lindex [$end points] 0] pin]
  set end_pin [$end pin]
  set group [group_of $start_pin $end_pin]
  set slack [expr {[$end slack] * 1e12}]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set skew [expr {[pin_kind $start_pin] eq "port" ? "" : -[$end clk_skew] * 1e12}]
  dict lappend groups $group [list $slack $capture $skew [get_full_name $start_pin] [get_full_name $end_pin]]
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

foreach group [lsort [dict keys $groups]] {
  set rows [dict get $groups $group]
  set slacks [lmap row $rows { lindex $row 0 }]
  set captures [lmap row $rows { lindex $row 1 }]
  set skews [lmap row $rows { expr {[lindex $row 2] eq "" ? [continue] : [lindex $row 2]} }]
  set skew_text [expr {[llength $skews] ? [format "%6.1f ps" [mean $skews]] : "     n/a"}]
  puts [format "cause %-16s %6d endpoints  worst %7.1f ps  mean slack %7.1f ps  capture clock %6.1f ps  skew %s" \
    $group [llength $rows] [tcl::mathfunc::min {*}$slacks] [mean $slacks] [mean $captures] $skew_text]
  foreach row [lrange [lsort -real -index 0 $rows] 0 2] {
    puts [format "      %7.1f ps  %s -> %s" [lindex $row 0] [lindex $row 3] [lindex $row 4]]
  }
}
