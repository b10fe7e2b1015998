# ============================================================================
# clock_balance.tcl: top leaves and partition clocks evened out at SS
# ============================================================================

# The tree balances each partition's clock pin against the model's clock
# tree path, which spans every register of the partition. The front end's
# path is 12 ps longer than a slice's, though the registers behind the ports
# of both come 196 ps after their pins, so the front end's port registers
# came 18 ps before the slices' and 46 ps before those of S2 at SS. Here the
# port registers of each partition (its pin plus the latency that its views
# stage wrote) and the top's own leaves are timed on the global routes, and
# each partition that comes more than FTE_LEAF_SPREAD_PS before the latest
# gets delay buffers ahead of its clock pin, the nearest whole number of
# FTE_LEAF_STEP_PS. The top's own leaves are reported only: delaying the
# result ports' registers took 17 ps from their output budgets.

proc fte_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 1 -scene slow $pin}
  if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc fte_view_latency {level} {
  set file $::env(FTE_VIEWS_ROOT)/$level/views/${level}_slow.latency
  if {![file exists $file]} {
    error "clock balance: no port register latency of $level ($file)"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {mean_latency_ps\s+(-?[\d.]+)} $text -> latency]} {
    error "clock balance: unread latency in $file"
  }
  return $latency
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set spread $::env(FTE_LEAF_SPREAD_PS)
set step $::env(FTE_LEAF_STEP_PS)

# The global routes' own estimate put S2's pin 30 ps later than extraction
# did, and the front end's 10 ps; with the extraction rules the estimate
# came within 5 ps of it at every partition
set_extraction_rules_file -flow $::env(RCX_RULES)
estimate_parasitics -global_routing

# Targets: a top leaf net with its registers' mean, or a partition's clock
# pin with its port registers' arrival
set targets {}
set leaf_times {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set time [fte_arrival $pin]
    if {$time eq ""} continue
    set latency [fte_view_latency [$master getName]]
    dict set targets [$inst getName] [list pin $iterm [expr {$time + $latency}]]
    continue
  }
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]} continue
  set time [fte_arrival $pin]
  if {$time eq ""} continue
  set net [$iterm getNet]
  dict lappend leaf_times [$net getName] $time
}
dict for {name times} $leaf_times {
  dict set targets $name [list leaf [$block findNet $name] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

set latest [tcl::mathfunc::max {*}[lmap {name entry} $targets {lindex $entry 2}]]
set added 0
foreach {name entry} $targets {
  lassign $entry kind object time
  puts [format "clock balance: %-28s %6.1f ps" $name $time]
  set count [expr {int(round(($latest - $time) / $step))}]
  if {$kind ne "pin" || $latest - $time <= $spread || $count < 1} continue

  # The chain goes between the driver and the pin that it feeds
  if {$kind eq "pin"} {
    set load $object
    set box [$load getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    set driver [$object getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    set load ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$load eq ""} continue
    lassign [$leaf getLocation] x y
  }
  set source [$load getNet]
  $load disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    incr added
    set buffer [odb::dbInst_create $block $delay_master clock_balance_$added]
    set feed [odb::dbNet_create $block clock_balance_net_$added]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $feed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $feed
  }
  $load connect $source
  puts "clock balance: $name $count delay buffers"
}
puts [format "clock balance: latest %.1f ps, %d delay buffers" $latest $added]
if {$added} {
  global_connect
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
