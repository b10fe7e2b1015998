# ============================================================================
# change.tcl: rewire spare cells for a metal-only change
# ============================================================================

# CHANGE_MODE=check reads the change list against the start database and
# writes nothing. CHANGE_MODE=apply also takes a spare for each gate, unties
# and rewires it, tears out the wires of every net whose pins change, and
# writes the patched database and DEF with the list of those nets.

read_db $::env(CHANGE_START_ODB)
set block [ord::get_db_block]
set level [$block getName]
set mode  $::env(CHANGE_MODE)

# A spare further than this from the gate's pins is refused, because its
# wire would cost more than the 30 ps that a metal-only change may add
set reach_um 30.0

# Spare functions and their cells' output pins
set outputs {
  nand2 Y nor2 Y aoi21 Y oai21 Y ao22 Y inv2 Y inv4 Y buf2 Y buf4 Y sdff QN
}

proc refuse {text} {
  puts "change refused: $text"
  exit 1
}

proc um {dbu} {
  format %.2f [ord::dbu_to_microns [expr {round($dbu)}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Names as the netlist writes them, or with the brackets escaped as the
# database holds them
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return NULL
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  return NULL
}

proc find_pin {text line} {
  if {![regexp {^(.+)/([^/]+)$} $text -> inst_name pin_name]} {
    refuse "line $line: $text is not an instance/pin"
  }
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    refuse "line $line: no instance $inst_name in $::level"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    refuse "line $line: instance $inst_name has no pin $pin_name"
  }
  return $iterm
}

# ---------------------------------------------------------------- change list
# Lines: 'level NAME', 'partition LEVEL CHANGE' and 'patch FILE' (read by
# make), and one a gate: FUNCTION GATE PIN=NET ... [takes=LOAD,...]
# [near=INSTANCE]. A net written +NAME is made by the change. A load is
# INSTANCE/PIN, or a net, which stands for every load of that net.
set handle [open $::env(CHANGE_LIST)]
set text [read $handle]
close $handle

set gates {}
set new_nets {}
set number 0
foreach raw [split $text "\n"] {
  incr number
  set line [string trim [regsub {(^|\s)#.*$} $raw ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "level"} {
    if {[lindex $words 1] ne $level} {
      refuse "line $number: the list is for [lindex $words 1], the database is $level"
    }
    continue
  }
  if {$keyword in {partition patch}} continue
  if {![dict exists $outputs $keyword]} {
    refuse "line $number: no spare function $keyword (spares: [join [dict keys $outputs] {, }])"
  }
  set gate [dict create function $keyword name [lindex $words 1] line $number pins {} takes {} near ""]
  foreach word [lrange $words 2 end] {
    if {![regexp {^([^=]+)=(.+)$} $word -> key value]} {
      refuse "line $number: $word is not PIN=NET"
    }
    switch -- $key {
      takes   { dict set gate takes [split $value ,] }
      near    { dict set gate near $value }
      default { dict lappend gate pins $key $value }
    }
  }
  lappend gates $gate
}
if {![llength $gates] && $mode eq "apply"} {
  puts "change: the list changes no gate of $level"
}

# ---------------------------------------------------------------- nets and pins
# Every net and pin that the list names must exist before anything is taken
foreach gate $gates {
  set number [dict get $gate line]
  dict for {pin value} [dict get $gate pins] {
    if {[string index $value 0] eq "+"} {
      set name [string range $value 1 end]
      if {[find_net $name] ne "NULL"} {
        refuse "line $number: net $name already exists in $level"
      }
      dict set new_nets $name 1
    } elseif {[find_net $value] eq "NULL"} {
      refuse "line $number: no net $value in $level"
    }
  }
  foreach load [dict get $gate takes] {
    if {[string first / $load] >= 0} {
      set iterm [find_pin $load $number]
      if {[$iterm getNet] eq "NULL"} {
        refuse "line $number: pin $load is on no net"
      }
    } elseif {[find_net $load] eq "NULL"} {
      refuse "line $number: no net $load in $level"
    }
  }
  set near [dict get $gate near]
  if {$near ne "" && [find_inst $near] eq "NULL"} {
    refuse "line $number: no instance $near in $level"
  }
}

# ---------------------------------------------------------------- spares
# A spare is free while its output is open. Spares are found by name and
# function, whatever island they stand in.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island function]} continue
  if {![dict exists $outputs $function]} continue
  set out [$inst findITerm [dict get $outputs $function]]
  if {$out eq "NULL" || [$out getNet] ne "NULL"} continue
  dict lappend free $function $inst
}

# The place a gate's spare is measured from: the instance named near=, or
# the loads that it takes, or the drivers of the nets at its inputs
proc anchor {gate} {
  set points {}
  if {[dict get $gate near] ne ""} {
    lappend points [centre [find_inst [dict get $gate near]]]
  }
  if {![llength $points]} {
    foreach load [dict get $gate takes] {
      if {[string first / $load] >= 0} {
        lappend points [centre [[find_pin $load 0] getInst]]
      } else {
        foreach iterm [[find_net $load] getITerms] {
          if {[$iterm isInputSignal]} { lappend points [centre [$iterm getInst]] }
        }
      }
    }
  }
  if {![llength $points]} {
    dict for {pin value} [dict get $gate pins] {
      if {[string index $value 0] eq "+"} continue
      foreach iterm [[find_net $value] getITerms] {
        if {[$iterm isOutputSignal]} { lappend points [centre [$iterm getInst]] }
      }
    }
  }
  if {![llength $points]} {
    refuse "line [dict get $gate line]: gate [dict get $gate name] joins no existing pin; give it near=INSTANCE"
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set reach [ord::microns_to_dbu $reach_um]
set taken {}
foreach gate $gates {
  set function [dict get $gate function]
  set number   [dict get $gate line]
  lassign [anchor $gate] ax ay
  set best ""
  set best_distance ""
  foreach inst [expr {[dict exists $free $function] ? [dict get $free $function] : {}}] {
    if {[dict exists $taken [$inst getName]]} continue
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $ax, $y - $ay)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    refuse "line $number: no free $function spare in $level"
  }
  if {$best_distance > $reach} {
    refuse "line $number: no free $function spare within $reach_um um of ([um $ax], [um $ay]); the nearest, [$best getName], is [um $best_distance] um away"
  }
  dict for {pin value} [dict get $gate pins] {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      refuse "line $number: [[$best getMaster] getName] has no pin $pin"
    }
    if {[$iterm isOutputSignal] && [string index $value 0] ne "+"} {
      foreach other [[find_net $value] getITerms] {
        if {[$other isOutputSignal]} {
          refuse "line $number: net $value already has a driver; move its loads with takes= instead"
        }
      }
    }
  }
  dict set taken [$best getName] [list $gate $best $best_distance]
}

if {$mode eq "check"} {
  puts "change: the list for $level names [llength $gates] gates, each with a free spare within $reach_um um"
  exit 0
}

# ---------------------------------------------------------------- rewiring
# The nets whose pins change are routed again: those the list names, those
# it makes, those whose loads it takes, and each island's tie net that a
# spare leaves
set changed {}
proc mark {net} {
  dict set ::changed [$net getName] $net
}

proc net_of {value} {
  if {[string index $value 0] eq "+"} {
    set name [string range $value 1 end]
    set net [find_net $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
  }
  return [find_net $value]
}

set report {}
dict for {spare_name record} $taken {
  lassign $record gate inst distance
  set function [dict get $gate function]
  set output_pin [dict get $outputs $function]
  $inst setDoNotTouch 0

  # Untie every input that the list names
  dict for {pin value} [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      mark $old
      $old setDoNotTouch 0
      $iterm disconnect
    }
  }

  # The loads that the gate takes leave their nets for its output net
  set out_net ""
  if {[dict exists [dict get $gate pins] $output_pin]} {
    set out_net [net_of [dict get [dict get $gate pins] $output_pin]]
  }
  set loads {}
  foreach load [dict get $gate takes] {
    if {[string first / $load] >= 0} {
      lappend loads [find_pin $load [dict get $gate line]]
    } else {
      foreach iterm [[find_net $load] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { lappend loads $iterm }
      }
    }
  }
  if {[llength $loads] && $out_net eq ""} {
    refuse "line [dict get $gate line]: gate [dict get $gate name] takes loads but names no $output_pin net"
  }
  foreach iterm $loads {
    mark [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $out_net
  }

  dict for {pin value} [dict get $gate pins] {
    set net [net_of $value]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    mark $net
  }
  lappend report [format "%-8s %-10s %-24s %-22s %8s %8s %6s um" $function [dict get $gate name] $spare_name \
    [[$inst getMaster] getName] [um [lindex [centre $inst] 0]] [um [lindex [centre $inst] 1]] [um $distance]]
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ---------------------------------------------------------------- results
set results $::env(RESULTS_DIR)
write_db  $results/6_1_change.odb
write_def $results/6_1_change.def

set handle [open $results/change_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $handle $name
}
close $handle

file mkdir $::env(LEVEL_REPORTS_DIR)
set handle [open $::env(LEVEL_REPORTS_DIR)/change.txt w]
puts $handle "# gates of the change on $level: function, gate, spare, cell, x and y of its centre (um), distance from its pins"
foreach line $report {
  puts $handle $line
}
puts $handle "# nets routed again: [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
  puts $handle "net $name"
}
close $handle
puts "change: [llength $gates] gates on spares, [dict size $changed] nets to route"
foreach line $report {
  puts "change: $line"
}
