# ============================================================================
# timing_eco.tcl: clock balance and hold repair on the extracted routes
# ============================================================================

# The tree balances each partition's clock pin to its model's clock tree
# path, which spans every register of the partition, and the front end's
# port registers then came 14 ps after the top's own registers at SS. Here
# the routed level is extracted, and each partition's port registers (its
# pin's arrival plus the latency that its views stage wrote), and each leaf
# of the level's own registers on the partitions' paths, are brought to
# those registers' mean arrival, at SS and at FF alike. Only the threshold voltage of buffers that
# clock one partition or one leaf alone changes, so no cell moves. Of every
# choice of flavour for those buffers, the one nearest the target at the
# worse of the two corners is kept,
# as long as neither setup nor hold falls below TIMING_ECO_SLACK_PS, or
# below what it was.
#
# Hold is then repaired on the extracted routes. The global routes' estimate
# read a mailbox input 10 ps better than extraction did, which left it 3.9 ps
# short at FF after detailed routing. The nets of new and moved cells are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set margin $::env(TIMING_ECO_SLACK_PS)

# ---------------------------------------------------------------- parasitics
proc extract_routes {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_timing_eco.spef
  read_spef $::env(RESULTS_DIR)/5_2_timing_eco.spef
}
extract_routes

proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -digits 3 -scene $scene $pin}
  if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc view_latency {level corner} {
  set file $::env(PARTITION_VIEWS_DIR)/$level/views/${level}_$corner.latency
  if {![file exists $file]} {
    error "clock eco: no port register latency of $level ($file)"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {mean_latency_ps\s+(-?[\d.]+)} $text -> latency]} {
    error "clock eco: unread latency in $file"
  }
  return $latency
}

# Worst setup and hold over the corners, in ps
proc worst_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# ---------------------------------------------------------------- partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
if {![llength $partitions]} {
  error "clock eco: the level has no partition"
}

# ---------------------------------------------------------------- target
# The top's own registers on paths through the partitions' data pins
set quiet {core_clk core_rst_n scan_en scan_mode scan_in* scan_out*}
set data_inputs {}
set data_outputs {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set skip 0
    foreach pattern $quiet {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/$name]
    if {[$iterm isInputSignal]} {
      lappend data_inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend data_outputs $pin
    }
  }
}
set meeting {}
foreach cell [concat [get_fanin -to $data_inputs -startpoints_only -only_cells] \
                     [get_fanout -from $data_outputs -endpoints_only -only_cells]] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {[llength $clock_pin] != 1} continue
  dict set meeting [get_full_name $cell] $clock_pin
}
set times {slow {} fast {}}
set leaf_registers {}
dict for {name clock_pin} $meeting {
  set slow [clock_arrival $clock_pin slow]
  set fast [clock_arrival $clock_pin fast]
  if {$slow eq "" || $fast eq ""} continue
  dict lappend times slow $slow
  dict lappend times fast $fast
  set driver [[sta::sta_to_db_pin $clock_pin] getNet]
  if {$driver ne "NULL"} {
    dict lappend leaf_registers [$driver getName] $clock_pin
  }
}
set count [llength [dict get $times slow]]
if {!$count} {
  error "clock eco: no register of the level meets a partition"
}
set target {}
foreach corner {slow fast} {
  dict set target $corner [expr {[tcl::mathop::+ {*}[dict get $times $corner]] / $count}]
}
puts [format "clock eco: target %.1f ps at SS and %.1f ps at FF, the mean of %d registers that meet the partitions" \
  [dict get $target slow] [dict get $target fast] $count]

# ---------------------------------------------------------------- buffers of one partition
# From the partition's clock pin up, every buffer whose output drives one
# load alone
proc own_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF\S+_ASAP7_75t_(L|R|SL)$} $master]} break
    lappend buffers $inst
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { set input $pin }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $buffers
}

proc flavour_of {master name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$name" result
  return $result
}

# Every combination of flavours of the buffers, as lists of masters
proc flavour_choices {buffers} {
  set choices {{}}
  foreach inst $buffers {
    set master [[$inst getMaster] getName]
    set next {}
    foreach choice $choices {
      foreach name {L R SL} {
        set cell [flavour_of $master $name]
        if {[[ord::get_db] findMaster $cell] eq "NULL"} continue
        lappend next [concat $choice [list $cell]]
      }
    }
    set choices $next
  }
  return $choices
}

proc apply_choice {buffers choice} {
  foreach inst $buffers cell $choice {
    if {[[$inst getMaster] getName] ne $cell} {
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$cell]
    }
  }
}

# ---------------------------------------------------------------- groups
# A partition is timed at its port registers, and a leaf net of the level
# at the mean of its registers that meet the partitions
set groups {}
foreach inst $partitions {
  set clock_iterm [$inst findITerm core_clk]
  set level [[$inst getMaster] getName]
  set latency [list slow [view_latency $level slow] fast [view_latency $level fast]]
  dict set groups [$inst getName] [list [own_buffers $clock_iterm] [get_pins [$inst getName]/core_clk] $latency]
}
dict for {name pins} $leaf_registers {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![regexp {^BUF\S+_ASAP7_75t_(L|R|SL)$} [[$leaf getMaster] getName]]} continue
  set input ""
  foreach pin [$leaf getITerms] {
    if {[$pin isInputSignal]} { set input $pin }
  }
  dict set groups $name [list [concat [list $leaf] [own_buffers $input]] $pins {slow 0 fast 0}]
}

proc group_arrival {group corner} {
  lassign $group buffers pins latency
  set times [lmap pin $pins {clock_arrival $pin $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] + [dict get $latency $corner]}]
}

# Distance from the target at the corner where it is larger, with its sign
proc group_error {group} {
  global target
  set slow [expr {[group_arrival $group slow] - [dict get $target slow]}]
  set fast [expr {[group_arrival $group fast] - [dict get $target fast]}]
  return [expr {abs($slow) >= abs($fast) ? $slow : $fast}]
}

# ---------------------------------------------------------------- balance
# Groups furthest from the target go first, and a group within
# TIMING_ECO_TOLERANCE_PS of it stays as built
set tolerance $::env(TIMING_ECO_TOLERANCE_PS)
lassign [worst_slacks] setup_before hold_before
puts [format "clock eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
set setup_floor [expr {min($margin, $setup_before)}]
set hold_floor [expr {min($margin, $hold_before)}]
set order {}
dict for {name group} $groups {
  lappend order [list $name [expr {abs([group_error $group])}]]
}
set changed 0
foreach entry [lsort -real -decreasing -index 1 $order] {
  lassign $entry name distance
  set group [dict get $groups $name]
  set buffers [lindex $group 0]
  set original [lmap buffer $buffers {[$buffer getMaster] getName}]
  set before [group_error $group]
  set best $original
  set best_error [expr {abs($before)}]
  set best_swaps 0
  if {$best_error > $tolerance && [llength $buffers]} {
    foreach choice [flavour_choices $buffers] {
      apply_choice $buffers $choice
      set error [expr {abs([group_error $group])}]
      lassign [worst_slacks] setup hold
      if {$setup < $setup_floor || $hold < $hold_floor} continue
      set swaps 0
      foreach cell $choice cell0 $original {
        if {$cell ne $cell0} { incr swaps }
      }
      if {$error < $best_error - 0.5 || ($error < $best_error + 0.5 && $swaps < $best_swaps)} {
        set best $choice
        set best_error $error
        set best_swaps $swaps
      }
    }
    apply_choice $buffers $best
  }
  set after [group_error $group]
  puts [format "clock eco: %-24s %+5.1f -> %+5.1f ps from the target, %s" \
    $name $before $after \
    [join [lmap buffer $buffers cell0 $original cell $best {
      expr {$cell eq $cell0 ? "[$buffer getName] $cell" : "[$buffer getName] $cell0 to $cell"}
    }] ", "]]
  incr changed $best_swaps
}

# ---------------------------------------------------------------- shared buffers
# A group whose own buffers cannot reach the target moves with the buffers
# that it shares with others. Each shared buffer, the deepest first, takes
# the flavour that brings the worst group nearest the target, then the sum
# of squares of every group's distance from it, as long as the slacks hold.
# A buffer above every group moves them all alike and is left.
proc buffers_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^BUF\S+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} break
    lappend found $inst
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { set input $pin }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $found
}

set below {}
set depth {}
dict for {name group} $groups {
  lassign $group buffers pins latency
  set start [sta::sta_to_db_pin [lindex $pins 0]]
  set chain [buffers_above $start]
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $chain $index]
    dict lappend below [$inst getName] $name
    dict set depth [$inst getName] [expr {$count - $index}]
  }
}

set errors {}
dict for {name group} $groups {
  dict set errors $name [group_error $group]
}
proc balance_score {errors} {
  set worst 0.0
  set squares 0.0
  dict for {name error} $errors {
    set worst [expr {max($worst, abs($error))}]
    set squares [expr {$squares + $error * $error}]
  }
  return [list $worst $squares]
}

set candidates {}
dict for {name groups_below} $below {
  if {[llength [lsort -unique $groups_below]] == [dict size $groups]} continue
  lappend candidates [list $name [dict get $depth $name]]
}
set candidates [lsort -integer -decreasing -index 1 $candidates]
lassign [balance_score $errors] worst squares
puts [format "clock eco: worst group %.1f ps from the target before the shared buffers" $worst]
for {set pass 1} {$pass <= 3 && $worst > $tolerance} {incr pass} {
  set moved 0
  foreach entry $candidates {
    if {$worst <= $tolerance} break
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    set affected [lsort -unique [dict get $below $name]]
    set best $original
    set best_errors $errors
    set best_score [list $worst $squares]
    foreach flavour {L R SL} {
      set cell [flavour_of $original $flavour]
      if {$cell eq $original || [[ord::get_db] findMaster $cell] eq "NULL"} continue
      apply_choice [list $inst] [list $cell]
      lassign [worst_slacks] setup hold
      if {$setup < $setup_floor || $hold < $hold_floor} continue
      set trial $errors
      foreach group_name $affected {
        dict set trial $group_name [group_error [dict get $groups $group_name]]
      }
      lassign [balance_score $trial] trial_worst trial_squares
      lassign $best_score best_worst best_squares
      if {$trial_worst < $best_worst - 0.5 || ($trial_worst < $best_worst + 0.5 && $trial_squares < $best_squares)} {
        set best $cell
        set best_errors $trial
        set best_score [list $trial_worst $trial_squares]
      }
    }
    apply_choice [list $inst] [list $best]
    if {$best ne $original} {
      set errors $best_errors
      lassign $best_score worst squares
      incr changed
      incr moved
      puts [format "clock eco: pass %d, %s %s to %s, worst group %.1f ps from the target" $pass $name $original $best $worst]
    }
  }
  if {!$moved} break
}
dict for {name error} $errors {
  puts [format "clock eco: %-24s %+5.1f ps from the target" $name $error]
}

lassign [worst_slacks] setup_after hold_after
puts [format "clock eco: after, setup %.1f ps, hold %.1f ps, %d buffers changed" $setup_after $hold_after $changed]

# ---------------------------------------------------------------- hold repair
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -hold -setup_margin 0 -hold_margin $::env(TIMING_ECO_HOLD_MARGIN_PS)
detailed_placement

# Every net of a new, moved or resized cell loses its wires and is routed
# again. Hold repair can turn an input buffer into a hold cell of another
# footprint in place, whose pins the old wires miss.
set torn {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set torn [$net getName] $net
  }
}
dict for {name net} $torn {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "hold eco: [dict size $torn] nets routed again"
if {[dict size $torn]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  extract_routes
}
lassign [worst_slacks] setup_after hold_after
puts [format "hold eco: after, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
