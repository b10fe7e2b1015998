# ============================================================================
# hold_census.tcl: hold buffers of a saved database, by what they serve
# ============================================================================

# Runs in a level's flow environment, as its do-script stage, with HOLD_ODB
# and HOLD_SDC naming a database and its constraints in the results folder
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ODB) $::env(HOLD_SDC)
set block [ord::get_db_block]

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ---------------------------------------------------------------- ends of a repeater chain
# Loads past every repeater: {kind name pin} with kind flop, macro, port or logic
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] {}]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list macro [$inst getName] $pin]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend found [list flop [$inst getName] $pin]
      } else {
        lappend found [list logic [$inst getName] $pin]
      }
    }
  }
  return $found
}

# The driver before every repeater: {kind name pin}
proc chain_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] {}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none [$net getName] {}]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      set master [$inst getMaster]
      set kind [expr {[$master isBlock] ? "macro" : ([$master isSequential] ? "flop" : "logic")}]
      return [list $kind [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [input_net $inst]
  }
  return [list none {} {}]
}

# ---------------------------------------------------------------- group of one buffer
proc hold_group {inst} {
  set loads [chain_loads [output_net $inst]]
  set source [chain_source [input_net $inst]]
  lassign $source source_kind source_name
  set pins [lsort -unique [lmap load $loads { lindex $load 2 }]]
  set kinds [lsort -unique [lmap load $loads { lindex $load 0 }]]
  if {"macro" in $kinds} {
    return "SRAM inputs"
  }
  if {"SE" in $pins} {
    return "scan_en tree"
  }
  if {"SI" in $pins && $source_kind eq "port"} {
    return "scan_in ports"
  }
  if {"SI" in $pins} {
    return "scan links"
  }
  if {"port" in $kinds && [string match scan_out* [lindex [lsearch -inline -index 0 $loads port] 1]]} {
    return "scan_out ports"
  }
  if {"port" in $kinds} {
    return "output ports"
  }
  if {$source_kind eq "port"} {
    return "input ports"
  }
  if {$source_kind eq "macro"} {
    return "SRAM outputs"
  }
  return "register paths"
}

# ---------------------------------------------------------------- census
set groups {}
set area {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set group [hold_group $inst]
  set master [$inst getMaster]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr groups $group
  dict set area $group [expr {[dict exists $area $group] ? [dict get $area $group] + $cell_area : $cell_area}]
  incr total
  set total_area [expr {$total_area + $cell_area}]
}

puts "hold buffers of $::env(HOLD_ODB)"
foreach group [lsort [dict keys $groups]] {
  puts [format "hold %-16s %6d buffers %8.1f um2" $group [dict get $groups $group] [dict get $area $group]]
}
puts [format "hold %-16s %6d buffers %8.1f um2" total $total $total_area]

# ---------------------------------------------------------------- other repeaters
# By the prefix of their names, which tells the step that made them
set prefixes {}
foreach inst [$block getInsts] {
  if {![is_repeater $inst] || [string match hold* [$inst getName]]} continue
  if {![regexp {^([a-z]+)} [$inst getName] -> prefix]} {
    set prefix netlist
  }
  dict incr prefixes $prefix
}
foreach prefix [lsort [dict keys $prefixes]] {
  puts [format "repeater %-12s %6d" $prefix [dict get $prefixes $prefix]]
}
