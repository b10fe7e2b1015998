# ============================================================================
# scan_reorder.tcl: scan chain order by clock leaf after the tree
# ============================================================================

# The chains keep their flops, but each chain is reordered so that flops
# under one leaf buffer of the tree follow each other. A shift from QN to SI
# between two leaves sees the skew and the derates of both branches, and
# ASAP7's scan flops then miss hold. Leaves are ordered by the mean place
# of their flops in the chain, and flops under one leaf keep their order,
# so each chain keeps the path that placement gave it.

set block [ord::get_db_block]

proc scan_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The SI pins and scan output ports reached from a net through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[scan_is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Repeaters left with no load
proc scan_sweep {net} {
  if {$net eq "NULL" || [$net getBTermCount]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {![scan_is_repeater $inst]} return
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  scan_sweep $input
}

# With SCAN_ORDER_BY_ARRIVAL set, leaves follow each other from the latest
# clock arrival to the earliest instead, so that a shift between two leaves
# is captured no later than it is launched and needs no hold buffer. The
# arrivals are those of the fast corner, midway between early and late.
set leaf_arrival {}
if {[info exists ::env(SCAN_ORDER_BY_ARRIVAL)] && $::env(SCAN_ORDER_BY_ARRIVAL)} {
  set scene fast
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaf_arrival [$net getName]]} continue
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set leaf_arrival [$net getName] [expr {($early + $late) / 2}]
    }
  }
}

set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue

  # ---------------------------------------------------------------- trace
  set flops {}
  set net [$bterm getNet]
  set first_net $net
  while 1 {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "scan_reorder: chain $chain forks after [llength $flops] flops"
    }
    set flop [lindex $next 0 1]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  # A chain that only passes through to a partition's own leaves nothing to order
  if {[llength $flops] < 2} continue
  if {[lsearch -exact -index 1 [scan_loads $net] "scan_out\[$chain\]"] < 0} {
    error "scan_reorder: chain $chain does not reach scan_out\[$chain\]"
  }
  set last_net $net

  # ---------------------------------------------------------------- order by leaf
  set index 0
  set members {}
  foreach flop $flops {
    dict lappend members [[[$flop findITerm CLK] getNet] getName] $index
    incr index
  }
  # The leaves of the first and last flops stay at the ends, next to the
  # scan ports, whose paths have a port budget to meet.
  set first_leaf [[[[lindex $flops 0] findITerm CLK] getNet] getName]
  set last_leaf [[[[lindex $flops end] findITerm CLK] getNet] getName]
  set leaf_rank {}
  dict for {leaf indices} $members {
    if {![dict size $leaf_arrival]} {
      dict set leaf_rank $leaf [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}]
    } elseif {$leaf eq $first_leaf} {
      dict set leaf_rank $leaf -1e9
    } elseif {$leaf eq $last_leaf} {
      dict set leaf_rank $leaf 1e9
    } elseif {[dict exists $leaf_arrival $leaf]} {
      dict set leaf_rank $leaf [expr {-[dict get $leaf_arrival $leaf]}]
    } else {
      error "scan_reorder: no clock arrival at the $scene corner for leaf $leaf"
    }
  }
  set keyed {}
  set index 0
  foreach flop $flops {
    lappend keyed [list [dict get $leaf_rank [[[$flop findITerm CLK] getNet] getName]] $index $flop]
    incr index
  }
  set order [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # A buffer to the scan output that placement also gave functional loads
  # must stay on the last flop, so that chain keeps its order
  set shared 0
  foreach iterm [$last_net getITerms] {
    if {![$iterm isInputSignal] || ![scan_is_repeater [$iterm getInst]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set out_net [$output getNet]
      if {[lsearch -exact -index 1 [scan_loads $out_net] "scan_out\[$chain\]"] < 0} continue
      foreach load [$out_net getITerms] {
        if {![$load isInputSignal]} continue
        set reaches 0
        if {[scan_is_repeater [$load getInst]]} {
          foreach next [[$load getInst] getITerms] {
            if {[$next isOutputSignal] && [$next getNet] ne "NULL"
                && [lsearch -exact -index 1 [scan_loads [$next getNet]] "scan_out\[$chain\]"] >= 0} {
              set reaches 1
            }
          }
        }
        if {!$reaches} { set shared 1 }
      }
    }
  }
  if {$shared} {
    puts "scan reorder: chain $chain kept, its output buffer also drives logic"
    continue
  }

  # ---------------------------------------------------------------- stitch again
  # The scan input's net and the last flop's output keep their repeaters; the
  # links between flops become direct wires, and repeaters that served only
  # a link are removed.
  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set previous [lindex $old_nets 0]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The path to the scan output port moves from the old last flop to the new
  set tail_inputs {}
  foreach iterm [$last_net getITerms] {
    if {![$iterm isInputSignal] || ![scan_is_repeater [$iterm getInst]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [lsearch -exact -index 1 [scan_loads [$output getNet]] "scan_out\[$chain\]"] >= 0} {
        lappend tail_inputs $iterm
      }
    }
  }
  if {[$last_net getBTermCount]} {
    error "scan_reorder: chain $chain ends on its port without a buffer"
  }
  if {[llength $tail_inputs] != 1} {
    error "scan_reorder: chain $chain has [llength $tail_inputs] paths to its scan output"
  }
  [lindex $tail_inputs 0] disconnect
  [lindex $tail_inputs 0] connect $previous

  foreach net [lrange $old_nets 1 end] {
    scan_sweep $net
  }
  scan_sweep $last_net

  incr moved
  puts "scan reorder: chain $chain, [llength $flops] flops under [dict size $members] leaves"
}
puts "scan reorder: $moved chains"
