# ============================================================================
# timing_triage.tcl: setup endpoints short of the metal-only reserve
# ============================================================================

set out     $::env(TRIAGE_OUT)
set reserve $::env(TRIAGE_RESERVE_PS)
set netlist $::env(TRIAGE_NETLIST)
set spef    $::env(TRIAGE_SPEF)
set sdc     $::env(TRIAGE_SDC)

# ---------------------------------------------------------------- inputs
# A missing file stops the run here, before the timer would go on without it
set libraries $::env(SLOW_LIB_FILES)
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file isfile $file]} {
    error "timing triage: no file $file"
  }
}
if {![llength $libraries]} {
  error "timing triage: no slow Liberty files"
}

# ---------------------------------------------------------------- design
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)
set_cmd_units -time ps -capacitance fF

# ---------------------------------------------------------------- parasitics
read_spef $spef

# ---------------------------------------------------------------- constraints
# The SDC is read with the tree built, as in the sign-off, so that the port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics read
# A netlist and a SPEF of different layouts leave nets without parasitics.
# Nets without loads and those driven by tie cells have no wire to annotate.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    incr missing
    continue
  }
  if {[string first / $name] >= 0} {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
    if {$cell ne "" && ![llength [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]]} continue
  }
  # An open output, such as a spare cell's, has no net
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] > 1} {
    incr missing
  }
}

# ---------------------------------------------------------------- endpoints under the reserve
# One path per endpoint, the worst, in every path group
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
             -unique_paths_to_endpoint -slack_max $reserve -sort_by_slack]

set handle [open $out w]
puts $handle "level       $::env(DESIGN_NAME)"
puts $handle "netlist     $netlist [file mtime $netlist]"
puts $handle "parasitics  $spef [file mtime $spef]"
puts $handle "constraints $sdc [file mtime $sdc]"
foreach library $libraries {
  puts $handle "liberty     $library [file mtime $library]"
}
puts $handle "reserve_ps  $reserve"
puts $handle "unannotated $missing"
puts $handle [format "setup_wns   %.2f" [worst_slack -max]]
puts $handle [format "setup_tns   %.2f" [total_negative_slack -max]]
puts $handle "paths       [llength $paths]"

# Each line holds the slack, the endpoint and its cell, then the startpoint.
# A port of the level stands as its own cell.
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set cell port
  if {[string first / $endpoint] >= 0} {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects [get_property $path endpoint]]] name]
  }
  puts $handle [format "path %.2f %s %s %s" [get_property $path slack] $endpoint $cell \
    [get_full_name [get_property $path startpoint]]]
}
puts $handle "done        1"
close $handle
