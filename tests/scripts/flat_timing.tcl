# ============================================================================
# flat_timing.tcl: one mode and corner of the whole hierarchy
# ============================================================================

if {[info exists ::env(FLAT_NAMES_TCL)] && $::env(FLAT_NAMES_TCL) ne ""} {
  source $::env(FLAT_NAMES_TCL)
}
set out $::env(FLAT_OUT)

# ---------------------------------------------------------------- design
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
set_cmd_units -time ps -capacitance fF

# ---------------------------------------------------------------- parasitics
# Every partition is a netlist here, not its timing view, so its own file
# is read once under each copy's path. The top's file has no path.
foreach {path file} $::env(FLAT_PARASITICS) {
  if {$path eq "-"} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# ---------------------------------------------------------------- constraints
# As in the sign-off, the SDC is read with the tree built, so that the port
# budgets count from the registers' mean clock arrival
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- slack
set summary [open $out/summary.txt w]
puts $summary "clocks $::env(FLAT_CLOCKS)"
puts $summary "setup_wns [worst_slack -max]"
puts $summary "setup_tns [total_negative_slack -max]"
puts $summary "hold_wns [worst_slack -min]"
puts $summary "hold_tns [total_negative_slack -min]"

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format json > $out/worst_max.json
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format json > $out/worst_min.json

# ---------------------------------------------------------------- parasitics read
# Nets driven by a tie cell have no wire to annotate and are left out
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend missing $name
    continue
  }
  if {[string first / $name] >= 0} {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
    if {$cell ne "" && ![llength [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]]} continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
puts $summary "unannotated [llength $missing]"
set file [open $out/unannotated.txt w]
puts $file [join $missing \n]
close $file

# ---------------------------------------------------------------- partition boundaries
# For each copy: its worst paths through its pins, and the registers at
# either end of a path that crosses them
set quiet $::env(FLAT_QUIET_PORTS)
set boundary [open $out/boundary.txt w]

proc boundary_pins {scope quiet} {
  set kept {}
  foreach pin [get_pins -quiet $scope/*] {
    if {[lsearch -exact $quiet [regsub {^.*/} [get_full_name $pin] {}]] < 0} {
      lappend kept $pin
    }
  }
  return $kept
}

# The registers at both ends of the worst path to each endpoint through the
# given pins, or from the given inputs and to the given outputs. The timer's
# fan-in and fan-out searches stop where a net leaves one partition's
# netlist for another's, which the paths do not.
proc ends_of {args} {
  set found {}
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
      lappend found [regsub {/[^/]*$} [get_full_name $point] {}]
    }
  }
  return [lsort -unique $found]
}

foreach {path file} $::env(FLAT_PARASITICS) {
  if {$path eq "-"} continue
  set pins [boundary_pins $path $quiet]
  if {![llength $pins]} {
    error "$path has no pins to time across"
  }
  report_checks -through $pins -path_delay max -group_path_count 3 -endpoint_path_count 1 -format json \
    > $out/crossing_${path}_max.json
  report_checks -through $pins -path_delay min -group_path_count 3 -endpoint_path_count 1 -format json \
    > $out/crossing_${path}_min.json
  foreach name [ends_of -through $pins] {
    puts $boundary "$path $name"
  }
}

set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $quiet [get_full_name $port]] < 0} {
    lappend inputs $port
  }
}
foreach name [lsort -unique [concat [ends_of -from $inputs] [ends_of -to [all_outputs]]]] {
  puts $boundary "ports $name"
}
close $boundary

# ---------------------------------------------------------------- clock arrivals
# Each edge-triggered register's arrival of its active clock edge, early and
# late. Clock gates and memories are no registers of the tree and are left
# out, as in the sign-off.
set arrivals [open $out/arrivals.txt w]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} continue
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> clock early late]} {
      puts $arrivals "[get_full_name [get_cells -of_objects $pin]] $clock $early $late"
    }
  }
}
close $arrivals

set file [open $out/clocks.txt w]
foreach clock [all_clocks] {
  puts $file "[get_full_name $clock] [get_property $clock period]"
}
close $file

puts $summary "done 1"
close $summary
