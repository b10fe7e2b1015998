# ============================================================================
# slack_eco.tcl: hold buffer trim and hold repair on the extracted routes
# ============================================================================

# Hold buffers go in at the clock tree, against estimated wires and an
# unbalanced tree. On the extracted routes some of them leave far more hold
# slack than the margin, while their path misses setup: the front end's
# slice result inputs carried three buffers with 17 ps of hold to spare and
# missed setup by 1 ps. Such a buffer is taken out when the hold slack
# through it stays above the margin without it. Hold is then repaired with
# the partition's own margin, and the nets of every moved or new cell are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block       [ord::get_db_block]
set margin      $::env(SLACK_ECO_SETUP_MARGIN_PS)
set hold_margin $::env(SLACK_ECO_HOLD_MARGIN_PS)

# The fast corner's delay of a buffer or a hold cell with its wire, taken
# at the top of its range so that a removal leaves at least the margin
set buffer_delay    $::env(SLACK_ECO_BUFFER_DELAY_PS)
set hold_cell_delay 30.0
if {[info exists ::env(SLACK_ECO_HOLD_CELL_DELAY_PS)]} {
  set hold_cell_delay $::env(SLACK_ECO_HOLD_CELL_DELAY_PS)
}

# ---------------------------------------------------------------- parasitics
proc extract_routes {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_slack_eco.spef
  read_spef $::env(RESULTS_DIR)/5_2_slack_eco.spef
}
extract_routes

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find again on the extracted routes, as the sign-off
# does. With the register found at the clock tree stage, the base's front
# end read its input ports 1 to 2 ps better than the sign-off.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

proc worst_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

lassign [worst_slacks] setup_before hold_before
puts [format "slack eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------- hold buffer trim
# Paths short of the setup margin at SS, each given up to the buffers that
# cover its shortfall at 25 ps a buffer
set removed {}
set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
             -slack_max $margin -sort_by_slack]
foreach path $paths {
  set shortfall [expr {$margin - [get_property $path slack]}]
  set taken {}
  set spent 0.0
  foreach point [get_property $path points] {
    if {$shortfall <= 0} break
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {![string match hold* $name] || [dict exists $removed $name]} continue
    set cell [get_property [get_property $inst liberty_cell] name]
    if {[string match BUF* $cell]} {
      set delay $buffer_delay
    } elseif {[string match HB* $cell]} {
      set delay $hold_cell_delay
    } else {
      continue
    }
    set spare [expr {[get_property $pin slack_min] - $spent}]
    if {$spare - $delay < $hold_margin} continue
    lappend taken $name
    set spent [expr {$spent + $delay}]
    set shortfall [expr {$shortfall - 25.0}]
  }
  foreach name $taken {
    dict set removed $name 1
  }
}
puts "slack eco: [dict size $removed] hold buffers taken out of [llength $paths] paths short of setup"
set joined {}
dict for {name -} $removed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set joined [$net getName] 1
    }
  }
}
if {[dict size $removed]} {
  remove_buffers [dict keys $removed]
}

# ---------------------------------------------------------------- port registers
# A level that sets SLACK_ECO_PORT_TOLERANCE_PS then balances the clock of
# its port registers (flow/common/port_balance.tcl), with setup held at the
# margin or at what it is
if {[info exists ::env(SLACK_ECO_PORT_TOLERANCE_PS)]} {
  source $::env(FLOW_COMMON_DIR)/port_balance.tcl
  lassign [worst_slacks] setup_now hold_now
  port_balance $::env(SLACK_ECO_PORT_TOLERANCE_PS) [expr {min($margin, $setup_now)}]
}

# ---------------------------------------------------------------- hold repair
# The sign-off found eight pins 0.8 ps over the 320 ps slew limit in the
# front end, so a level that sets SLACK_ECO_SLEW_MARGIN repairs its slews
# with that margin first. A level that also sets SLACK_ECO_SLEW_PORTS
# repairs only the buffer trees of those ports, with every other net held:
# the top's full design repair buffers the long wires over the partitions,
# which cost 72 ps of setup, while its sign-off found only the scan mode's
# tree over the limit (five pins at 333 to 336 ps at SS, run S20).
#
# The functional constraints hold the scan controls by case analysis, and a
# constant net gets no slew, so the flow never saw the scan enable's tree:
# the sign-off judges its slews in every mode and found the eight pins on
# it. The controls are therefore released for the design repair, which then
# sees their trees (329.5 ps at SS on the revision's front end, R29), and
# held again for the hold repair.

# The nets of a port's buffer tree: the port's own net, and the output nets
# of the buffers and inverters that it reaches through buffers and
# inverters alone
proc port_tree_nets {ports} {
  set block [ord::get_db_block]
  set tree {}
  set front {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "slack eco: no net at port $port"
    }
    lappend front [$bterm getNet]
  }
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $tree [$net getName]]} continue
    dict set tree [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      }
    }
  }
  return $tree
}

# Design repair of those trees alone: every other net is held by dont-touch
# for the repair and released after it
proc repair_port_trees {ports slew_margin} {
  set block [ord::get_db_block]
  set tree [port_tree_nets $ports]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $tree [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "slack eco: slew repair of [dict size $tree] nets on the trees of $ports"
  repair_design -slew_margin $slew_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}

global_route -start_incremental
if {[info exists ::env(SLACK_ECO_SLEW_MARGIN)]} {
  set held [get_ports -quiet {scan_en scan_mode}]
  if {[llength $held]} {
    unset_case_analysis $held
  }
  if {[info exists ::env(SLACK_ECO_SLEW_PORTS)]} {
    repair_port_trees $::env(SLACK_ECO_SLEW_PORTS) $::env(SLACK_ECO_SLEW_MARGIN)
  } else {
    repair_design -slew_margin $::env(SLACK_ECO_SLEW_MARGIN)
  }
  if {[llength $held]} {
    set_case_analysis 0 $held
  }
}
# A level that sets SLACK_ECO_SETUP_REPAIR repairs setup on the extracted
# routes by sizing and flavour alone, ahead of the hold repair. The base's
# front end came out with its ready outputs 0.8 ps short, through the reset
# synchronizer's weak flop, once the port budgets were found on the routes.
if {[info exists ::env(SLACK_ECO_SETUP_REPAIR)] && $::env(SLACK_ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $margin -sequence "sizeup,swap,vt_swap" -skip_last_gasp
  lassign [worst_slacks] setup_now hold_now
  puts [format "slack eco: setup repair, setup %.1f ps, hold %.1f ps" $setup_now $hold_now]
}
repair_timing -hold -setup_margin $margin -hold_margin $hold_margin

# ---------------------------------------------------------------- hold cell flavour
# A whole buffer is often more than the hold slack can spare: the base's
# front end kept lane inputs 3 ps short of setup behind RVT hold buffers with
# 14 ps of hold. The hold cells of a path short of the setup margin, and its
# input buffer, which hold repair may have made a delay cell, take the LVT,
# then the SLVT flavour of the same footprint one at a time, each kept only
# while the endpoint's hold stays at its margin. The footprint is the same,
# so no wire changes.
# A level may aim the flavour changes above its setup margin, with
# SLACK_ECO_FLAVOUR_MARGIN_PS, where the sign-off reads its worst paths a
# little shorter than the flow
set flavour_margin $margin
if {[info exists ::env(SLACK_ECO_FLAVOUR_MARGIN_PS)]} {
  set flavour_margin $::env(SLACK_ECO_FLAVOUR_MARGIN_PS)
}

proc faster_hold_cells {margin hold_margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set short {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_property $pin instance]]
      if {![string match hold* $name] && ![string match input* $name]} continue
      set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
      if {[regexp {^(BUF|HB)} $cell]} {
        lappend cells $name
      }
    }
    lappend short [get_property $path endpoint] $cells
  }

  set swapped 0
  foreach {endpoint cells} $short {
    foreach name $cells {
      set inst [$block findInst $name]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} continue
      foreach flavour [expr {$vt eq "R" ? {L SL} : {SL}}] {
        if {[get_property $endpoint slack_max] >= $margin} break
        set faster [$db findMaster ${base}_ASAP7_75t_$flavour]
        if {$faster eq "NULL"} continue
        set before [$inst getMaster]
        $inst swapMaster $faster
        if {[get_property $endpoint slack_min] < $hold_margin} {
          $inst swapMaster $before
          break
        }
        incr swapped
      }
    }
  }
  lassign [worst_slacks] setup_now hold_now
  puts [format "slack eco: %d hold cell flavours changed on %d paths short of setup, setup %.1f ps, hold %.1f ps" \
    $swapped [expr {[llength $short] / 2}] $setup_now $hold_now]
}
faster_hold_cells $flavour_margin $hold_margin

detailed_placement

# Every net of a new, moved, resized or removed cell loses its wires and is
# routed again
proc changed_nets {placed} {
  set torn {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set torn [$net getName] $net
    }
  }
  return $torn
}

proc route_again {torn} {
  dict for {name net} $torn {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "slack eco: [dict size $torn] nets routed again"
  if {[dict size $torn]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    extract_routes
  }
}

set torn [changed_nets $placed]
dict for {name -} $joined {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set torn $name $net
  }
}
route_again $torn
lassign [worst_slacks] setup_after hold_after
puts [format "slack eco: after, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]

# ---------------------------------------------------------------- input ports
# The input budget's hold is taken at the register nearest the mean clock
# arrival, which the sign-off read up to 3 ps shorter than the flow on the
# slice's inputs (rq_valid of the revision at +1.0 ps, run S24). A level
# that sets SLACK_ECO_INPUT_HOLD_MARGIN_PS repairs the hold of its input
# port paths alone to that margin: every net off those paths is held by
# dont-touch for the repair. This round works on the routes that the first
# one left, extracted again.
if {[info exists ::env(SLACK_ECO_INPUT_HOLD_MARGIN_PS)]} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  set input_margin $::env(SLACK_ECO_INPUT_HOLD_MARGIN_PS)
  set input_nets {}
  set input_paths [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $input_margin]
  foreach path $input_paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set input_nets [get_full_name $net] 1
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $input_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "slack eco: hold of [llength $input_paths] input port paths repaired to $input_margin ps"
  repair_timing -hold -setup_margin $margin -hold_margin $input_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
  detailed_placement
  route_again [changed_nets $placed]
  lassign [worst_slacks] setup_after hold_after
  puts [format "slack eco: after the input ports, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
}

# ---------------------------------------------------------------- last flavour pass
# Routing again costs the rerouted paths about a picosecond. A flavour
# change needs no wire, so the pass runs once more on the final routes.
faster_hold_cells $flavour_margin $hold_margin

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
