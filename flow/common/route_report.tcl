# ============================================================================
# route_report.tcl: timing, area, wiring and supplies of the routed design
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The port budgets count from the register nearest the mean clock arrival,
# found again on the extracted routes, as the sign-off finds it
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---------------------------------------------------------------- area
set cell_area 0.0
set cells     0
set flavours  {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  if {[string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

set die [$block getDieArea]
puts [format "die            %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts [format "cells          %d, taps and fillers aside" $cells]
puts [format "cell area      %.1f um2" $cell_area]
puts [format "utilization    %.1f %%" [expr {100.0 * $cell_area / $row_area}]]
dict for {flavour count} $flavours {
  puts [format "flavour %-6s %d cells, %.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# ---------------------------------------------------------------- wiring and supplies
# A signal net with two or more pins and no wire is unrouted. A cell pin of
# either supply without a net is unconnected.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted net [$net getName]"
    }
  }
}
puts "unrouted nets  $unrouted"

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "unconnected supply pins $unconnected"

# ---------------------------------------------------------------- placement
set illegal [catch {check_placement -verbose} message]
puts "placement check [expr {$illegal ? "failed: $message" : "passed"}]"

# ---------------------------------------------------------------- router faults
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set violations 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
}
puts "router DRC violations $violations"

# ---------------------------------------------------------------- constraints
# The timer lists each unconstrained endpoint below its count. An input port
# that reaches nothing (a field that the level does not read) shows there
# too, so those ports are listed apart for the check that reads this report.
set unread {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getITermCount] == 0} {
    lappend unread [$bterm getName]
  }
}
puts "unread input ports [llength $unread]: [join $unread { }]"

# The register pins that the scan inputs reach through buffers and inverters,
# which a level that declares its scan inputs false leaves untimed
set scan_pins {}
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      lappend scan_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "scan input pins [llength $scan_pins]: [join $scan_pins { }]"
puts "unconstrained endpoints listed below"
check_setup -verbose -unconstrained_endpoints
puts "end of unconstrained endpoints"

# ---------------------------------------------------------------- timing
foreach corner $::env(CORNERS) {
  puts [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
