# ============================================================================
# report.tcl: timing, area and flavours of the placed design
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------- area
# Utilization is the standard-cell area, taps and buffers included, over the
# rows, which are the core less the macros and their row halos.
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
set taps       0
set flavours   {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
puts [format "die            %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts [format "core           %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "macros         %d, %.1f um2" $macros $macro_area]
puts [format "cells          %d, of them %d taps" $cells $taps]
puts [format "cell area      %.1f um2" $cell_area]
puts [format "row area       %.1f um2" $row_area]
puts [format "utilization    %.1f %%" [expr {100.0 * $cell_area / $row_area}]]
dict for {flavour count} $flavours {
  puts [format "flavour %-6s %d cells, %.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# ---------------------------------------------------------------- timing
foreach corner $::env(CORNERS) {
  puts [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
