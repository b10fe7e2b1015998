# ============================================================================
# scan_stitch.tcl: scan chains by location after global placement
# ============================================================================

# Chain n runs from scan_in[n] to scan_out[n], both on one edge. SCAN_CHAINS
# may list the chains as pairs of chain and clock port. By default every
# scan_in port starts a chain and all flops share the chains. The scan flops
# of a clock are split by x into equal groups, the group with the smallest x
# going to that clock's chain whose pins stand furthest west. A chain runs
# from its scan input away from the edge through the west half of its group
# and back through the east half, and its last flop drives the scan output
# through a buffer. The constant that synthesis left on each scan output is
# removed first.

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc has_loads {net} {
  if {[$net getBTermCount]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Removes what drives a net, and every cell that then drives nothing
proc clear_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set inst ""
      }
    }
    if {$inst eq ""} continue
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input_net $inputs {
      if {![has_loads $input_net]} {
        clear_drivers $input_net
        odb::dbNet_destroy $input_net
      }
    }
  }
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} break
      set clock_input [lindex $inputs 0]
    }
    set net [$clock_input getNet]
  }
  return ""
}

# ---------------------------------------------------------------- chains and edge
set die [$block getDieArea]
set die_y0 [microns [$die yMin]]
set die_y1 [microns [$die yMax]]

set pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    dict set pins $chain [pin_centre $bterm]
  }
}
if {![dict size $pins]} {
  error "scan_stitch: no scan_in ports"
}
if {[info exists ::env(SCAN_CHAINS)] && [llength $::env(SCAN_CHAINS)]} {
  set chain_clocks $::env(SCAN_CHAINS)
} else {
  set chain_clocks {}
  foreach chain [dict keys $pins] {
    lappend chain_clocks $chain *
  }
}

set chains {}
foreach {chain clock} $chain_clocks {
  if {![dict exists $pins $chain]} {
    error "scan_stitch: no port scan_in\[$chain\]"
  }
  lassign [dict get $pins $chain] x y
  dict lappend chains $clock [list $chain $x $y]
}

set pin_y [lindex [dict get $pins [lindex $chain_clocks 0]] 1]
set from_north [expr {($die_y1 - $pin_y) < ($pin_y - $die_y0)}]

# ---------------------------------------------------------------- scan flops by clock and x
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [expr {[dict exists $chains *] ? "*" : [clock_port [$inst findITerm CLK]]}]
    if {![dict exists $chains $clock]} {
      error "scan_stitch: no chain for [$inst getName] on clock '$clock'"
    }
    lassign [centre $inst] x y
    dict lappend flops $clock [list $inst $x $y]
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# ---------------------------------------------------------------- stitching
dict for {clock clock_chains} $chains {
  set clock_chains [lsort -real -index 1 $clock_chains]
  set count [llength $clock_chains]
  set clock_flops [expr {[dict exists $flops $clock] ? [lsort -real -index 1 [dict get $flops $clock]] : {}}]
  set total [llength $clock_flops]
  puts "scan stitch: $total scan flops on clock $clock in $count chains, pins on the [expr {$from_north ? "north" : "south"}] edge"

  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $clock_chains $index 0]
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set group [lrange $clock_flops $first $last]
    if {![llength $group]} {
      error "scan_stitch: chain $chain has no flops"
    }

    # Away from the edge through the west half, back through the east half
    set half [expr {[llength $group] / 2}]
    set west [lrange $group 0 [expr {$half - 1}]]
    set east [lrange $group $half end]
    if {$from_north} {
      set order [concat [lsort -real -decreasing -index 2 $west] [lsort -real -increasing -index 2 $east]]
    } else {
      set order [concat [lsort -real -increasing -index 2 $west] [lsort -real -decreasing -index 2 $east]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      }
      set previous [$output getNet]
    }

    set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    clear_drivers $scan_out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out_net
    set location [[lindex $order end 0] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED

    puts "scan stitch: chain $chain has [llength $order] flops"
  }
}
