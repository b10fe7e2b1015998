# ============================================================================
# port_balance.tcl: clock balance of a partition's port registers
# ============================================================================

# Sourced by slack_eco.tcl, on the extracted routes, where a level sets
# SLACK_ECO_PORT_TOLERANCE_PS. The top times a partition at the mean clock
# arrival of its port registers (views.tcl), so their spread inside the
# partition adds to the skew across its boundary. In the owner revocation
# revision's front end (R29) they spread 33 ps at SS, the lanes' entry
# registers behind their clock gates 18 ps after the mean and the mailbox
# and status registers 14 ps before it, and the boundary then spread 42.7 ps
# against 33.6 (port skew check).
#
# The port registers are grouped by the net that clocks them. A group more
# than the tolerance from the mean of all port registers, at SS or at FF,
# tries every flavour of its leaf buffer and of the buffers above it that
# clock it alone; then each shared buffer that does not clock every group,
# the deepest first, takes the flavour that brings the worst group nearest
# the mean. Only threshold flavours change, so no cell moves. Setup may not
# fall below the floor that the caller gives, nor hold below zero, or below
# what it was.

proc port_balance_arrival {pin corner} {
  with_output_to_variable text {report_arrival -digits 3 -scene $corner $pin}
  if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc port_balance_flavour {master name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$name" result
  return $result
}

proc port_balance_is_buffer {inst} {
  return [regexp {^BUF\S+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]
}

proc port_balance_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  return ""
}

# Buffers from an input pin up, each driving one load alone
proc port_balance_own {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![port_balance_is_buffer $inst]} break
    lappend buffers $inst
    set iterm [port_balance_input $inst]
    if {$iterm eq ""} break
    set net [$iterm getNet]
  }
  return $buffers
}

# Every buffer above a pin, up to the first cell that is no buffer
proc port_balance_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![port_balance_is_buffer $inst]} break
    lappend found $inst
    set iterm [port_balance_input $inst]
    if {$iterm eq ""} break
    set net [$iterm getNet]
  }
  return $found
}

proc port_balance_choices {buffers} {
  set choices {{}}
  foreach inst $buffers {
    set master [[$inst getMaster] getName]
    set next {}
    foreach choice $choices {
      foreach name {L R SL} {
        set cell [port_balance_flavour $master $name]
        if {[[ord::get_db] findMaster $cell] eq "NULL"} continue
        lappend next [concat $choice [list $cell]]
      }
    }
    set choices $next
  }
  return $choices
}

proc port_balance_apply {buffers choice} {
  foreach inst $buffers cell $choice {
    if {[[$inst getMaster] getName] ne $cell} {
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$cell]
    }
  }
}

proc port_balance_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

proc port_balance {tolerance setup_floor} {
  set block [ord::get_db_block]

  # ---------------------------------------------------------------- port registers
  # As views.tcl finds them: the registers behind the data ports
  set quiet {core_clk core_rst_n scan_en scan_mode}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $quiet && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to $outputs -startpoints_only -only_cells]] {
    dict set registers [get_full_name $cell] $cell
  }
  set leaves {}
  set count 0
  dict for {name cell} $registers {
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell eq "" || [get_property $library_cell is_clock_gate] || [get_property $library_cell is_memory]} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clock_pin] != 1} continue
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves [$net getName] $clock_pin
    incr count
  }
  if {!$count} {
    error "port balance: no port register"
  }

  # ---------------------------------------------------------------- groups
  set groups {}
  dict for {name pins} $leaves {
    set driver [[$block findNet $name] getFirstOutput]
    set buffers {}
    if {$driver ne "NULL" && [port_balance_is_buffer [$driver getInst]]} {
      set leaf [$driver getInst]
      set buffers [concat [list $leaf] [port_balance_own [port_balance_input $leaf]]]
    }
    dict set groups $name [list $buffers $pins]
  }

  # Each group's sum of arrivals at SS and FF; the target, the mean of all
  # port registers, moves with every swap, so it is taken from these sums
  proc port_balance_sums {group} {
    set result {}
    foreach corner {slow fast} {
      set sum 0.0
      set count 0
      foreach pin [lindex $group 1] {
        set time [port_balance_arrival $pin $corner]
        if {$time ne ""} {
          set sum [expr {$sum + $time}]
          incr count
        }
      }
      if {!$count} {
        error "port balance: no clock arrival at [lindex $group 1 0]"
      }
      lappend result $sum $count
    }
    return $result
  }
  proc port_balance_target {sums} {
    set slow 0.0
    set fast 0.0
    set count 0
    dict for {name entry} $sums {
      lassign $entry slow_sum slow_count fast_sum fast_count
      set slow [expr {$slow + $slow_sum}]
      set fast [expr {$fast + $fast_sum}]
      incr count $slow_count
    }
    return [dict create slow [expr {$slow / $count}] fast [expr {$fast / $count}]]
  }
  # The balance is judged on the groups' mean arrivals: first the larger of
  # their spreads at SS and FF, then the sum of squares of their distances
  # from the mean of all port registers
  proc port_balance_score {sums} {
    set target [port_balance_target $sums]
    set worst 0.0
    set squares 0.0
    foreach corner {slow fast} offset {0 2} {
      set means {}
      dict for {name entry} $sums {
        set mean [expr {[lindex $entry $offset] / [lindex $entry [expr {$offset + 1}]]}]
        lappend means $mean
        set squares [expr {$squares + ($mean - [dict get $target $corner]) ** 2}]
      }
      set worst [expr {max($worst, [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means])}]
    }
    return [list $worst $squares]
  }
  proc port_balance_better {trial best} {
    lassign $trial trial_worst trial_squares
    lassign $best best_worst best_squares
    return [expr {$trial_worst < $best_worst - 0.5 || ($trial_worst < $best_worst + 0.5 && $trial_squares < $best_squares)}]
  }
  # The groups at either end of the spread, at SS and at FF
  proc port_balance_extremes {sums} {
    set ends {}
    foreach offset {0 2} {
      set low ""
      set high ""
      dict for {name entry} $sums {
        set mean [expr {[lindex $entry $offset] / [lindex $entry [expr {$offset + 1}]]}]
        if {$low eq "" || $mean < [lindex $low 1]} { set low [list $name $mean] }
        if {$high eq "" || $mean > [lindex $high 1]} { set high [list $name $mean] }
      }
      lappend ends [lindex $low 0] [lindex $high 0]
    }
    return [lsort -unique $ends]
  }
  proc port_balance_distances {sums} {
    set target [port_balance_target $sums]
    set order {}
    dict for {name entry} $sums {
      lassign $entry slow_sum slow_count fast_sum fast_count
      set slow [expr {$slow_sum / $slow_count - [dict get $target slow]}]
      set fast [expr {$fast_sum / $fast_count - [dict get $target fast]}]
      lappend order [list $name [expr {max(abs($slow), abs($fast))}]]
    }
    return [lsort -real -decreasing -index 1 $order]
  }
  proc port_balance_spread {groups corner} {
    set times {}
    dict for {name group} $groups {
      foreach pin [lindex $group 1] {
        set time [port_balance_arrival $pin $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }

  set sums {}
  dict for {name group} $groups {
    dict set sums $name [port_balance_sums $group]
  }
  set target [port_balance_target $sums]
  puts [format "port balance: %d port registers on %d clock nets, mean %.1f ps at SS and %.1f ps at FF, spread %.1f and %.1f ps" \
    $count [dict size $groups] [dict get $target slow] [dict get $target fast] \
    [port_balance_spread $groups slow] [port_balance_spread $groups fast]]

  lassign [port_balance_slacks] setup_before hold_before
  set hold_floor [expr {min(0.0, $hold_before)}]

  # ---------------------------------------------------------------- own buffers
  set score [port_balance_score $sums]
  puts [format "port balance: group means spread %.1f ps before the balance" [lindex $score 0]]
  set changed 0
  foreach entry [port_balance_distances $sums] {
    lassign $entry name distance
    if {$distance <= $tolerance} continue
    set group [dict get $groups $name]
    set buffers [lindex $group 0]
    if {![llength $buffers]} continue
    set original [lmap buffer $buffers {[$buffer getMaster] getName}]
    set best $original
    set best_sums $sums
    foreach choice [port_balance_choices $buffers] {
      if {$choice eq $original} continue
      port_balance_apply $buffers $choice
      lassign [port_balance_slacks] setup hold
      if {$setup < $setup_floor || $hold < $hold_floor} continue
      set trial [dict replace $sums $name [port_balance_sums $group]]
      set trial_score [port_balance_score $trial]
      if {[port_balance_better $trial_score $score]} {
        set best $choice
        set best_sums $trial
        set score $trial_score
      }
    }
    port_balance_apply $buffers $best
    set sums $best_sums
    foreach cell $best cell0 $original {
      if {$cell ne $cell0} { incr changed }
    }
    if {$best ne $original} {
      puts [format "port balance: %-28s %.1f ps from the mean, %s; group means spread %.1f ps" $name $distance \
        [join [lmap buffer $buffers cell $best {list [$buffer getName] $cell}] ", "] [lindex $score 0]]
    }
  }

  # ---------------------------------------------------------------- shared buffers
  set below {}
  set depth {}
  dict for {name group} $groups {
    set chain [port_balance_above [sta::sta_to_db_pin [lindex $group 1 0]]]
    set length [llength $chain]
    for {set index 0} {$index < $length} {incr index} {
      set inst [lindex $chain $index]
      dict lappend below [$inst getName] $name
      dict set depth [$inst getName] [expr {$length - $index}]
    }
  }
  set candidates {}
  dict for {name names} $below {
    if {[llength [lsort -unique $names]] == [dict size $groups]} continue
    lappend candidates [list $name [dict get $depth $name]]
  }
  set candidates [lsort -integer -decreasing -index 1 $candidates]

  puts [format "port balance: group means spread %.1f ps before the shared buffers" [lindex $score 0]]
  for {set pass 1} {$pass <= 3 && [lindex $score 0] > $tolerance} {incr pass} {
    set moved 0
    foreach entry $candidates {
      set name [lindex $entry 0]
      set inst [$block findInst $name]
      set original [[$inst getMaster] getName]
      set affected [lsort -unique [dict get $below $name]]
      # Only a buffer above a group at an end of the spread can narrow it
      set reaches 0
      foreach group_name [port_balance_extremes $sums] {
        if {$group_name in $affected} { set reaches 1 }
      }
      if {!$reaches} continue
      set best $original
      set best_sums $sums
      foreach flavour {L R SL} {
        set cell [port_balance_flavour $original $flavour]
        if {$cell eq $original || [[ord::get_db] findMaster $cell] eq "NULL"} continue
        port_balance_apply [list $inst] [list $cell]
        lassign [port_balance_slacks] setup hold
        if {$setup < $setup_floor || $hold < $hold_floor} continue
        set trial $sums
        foreach group_name $affected {
          dict set trial $group_name [port_balance_sums [dict get $groups $group_name]]
        }
        set trial_score [port_balance_score $trial]
        if {[port_balance_better $trial_score $score]} {
          set best $cell
          set best_sums $trial
          set score $trial_score
        }
      }
      port_balance_apply [list $inst] [list $best]
      set sums $best_sums
      if {$best ne $original} {
        incr changed
        incr moved
        puts [format "port balance: pass %d, %s %s to %s, group means spread %.1f ps" $pass $name $original $best [lindex $score 0]]
      }
    }
    if {!$moved} break
  }

  set target [port_balance_target $sums]
  lassign [port_balance_slacks] setup_after hold_after
  puts [format "port balance: after, mean %.1f ps at SS and %.1f ps at FF, spread %.1f and %.1f ps, setup %.1f ps, hold %.1f ps, %d buffers changed" \
    [dict get $target slow] [dict get $target fast] [port_balance_spread $groups slow] [port_balance_spread $groups fast] \
    $setup_after $hold_after $changed]
}
