# ============================================================================
# route_eco.tcl: reroute the nets of the router's remaining faults
# ============================================================================

# Detailed routing can stop with faults left in a crowded corner. This stage
# takes the routed database, tears out the wires of every net that a fault
# names, and routes them again with the rest of the wiring in place, up to
# ROUTE_ECO_ROUNDS rounds. The database with the fewest faults is kept, so
# a round that makes things worse changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]

proc fault_nets {report} {
  set nets {}
  set count 0
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $handle
  return [list $count [dict keys $nets]]
}

lassign [fault_nets $::env(REPORTS_DIR)/5_route_drc.rpt] count nets
puts "route eco: $count faults on [llength $nets] nets after detailed routing"

set arguments [list -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend arguments -or_seed $::env(OR_SEED)
}

set best $count
set best_report ""
for {set round 1} {$round <= $::env(ROUTE_ECO_ROUNDS) && $count > 0} {incr round} {
  global_route -start_incremental
  set torn 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr torn
    }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/5_route_eco_$round.rpt
  detailed_route -output_drc $report {*}$arguments
  lassign [fault_nets $report] count nets
  puts "route eco: round $round tore out $torn nets, $count faults left"
  if {$count < $best} {
    set best $count
    set best_report $report
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
  }
}

if {$best_report ne ""} {
  file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc_first.rpt
  file copy -force $best_report $::env(REPORTS_DIR)/5_route_drc.rpt
  file rename -force $::env(RESULTS_DIR)/5_2_route_eco.odb $::env(RESULTS_DIR)/5_2_route.odb
}
puts "route eco: $best faults kept"
