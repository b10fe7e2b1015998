# ============================================================================
# handoff_lef.tcl: abstract of a routed level, cut to its outline
# ============================================================================

# The abstract's obstructions cover the bounding box on every layer that the
# level holds, which at the top includes the notch of the L and the layers
# above its own. The chip places the crypto engine in the notch and feeds
# the top's M7 straps from its M8, so each obstruction is cut to the die
# outline, and no layer above the level's highest routing layer is obstructed.

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------- outline as rectangles
# The outline is cut into horizontal bands between its corners' heights
set points [[$block getDieAreaPolygon] getPoints]
set heights [lsort -unique -integer [lmap point $points {lindex $point 1}]]
set outline {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $first x1 y1
    lassign $second x2 y2
    if {$x1 == $x2 && (($y1 < $middle) != ($y2 < $middle))} {
      lappend crossings $x1
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend outline [list $left $low $right $high]
  }
}

proc microns {value} {
  set text [format %.3f [expr {$value / double($::dbu)}]]
  return [regsub {\.?0+$} $text {}]
}

# ---------------------------------------------------------------- obstructions
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getNumber]

set handle [open $::env(HANDOFF_LEF_SOURCE)]
set lines [split [read -nonewline $handle] "\n"]
close $handle

set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
    set skip [expr {$layer ne "NULL" && [$layer getNumber] > $top_layer}]
  } elseif {$in_obs && !$skip && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent a b c d]} {
    lassign [lmap value [list $a $b $c $d] {expr {round($value * $dbu)}}] left bottom right top
    set pieces {}
    set inside 0
    foreach band $outline {
      lassign $band band_left band_bottom band_right band_top
      set piece [list [expr {max($left, $band_left)}] [expr {max($bottom, $band_bottom)}] \
                      [expr {min($right, $band_right)}] [expr {min($top, $band_top)}]]
      lassign $piece piece_left piece_bottom piece_right piece_top
      if {$piece eq [list $left $bottom $right $top]} {
        set inside 1
      }
      if {$piece_left < $piece_right && $piece_bottom < $piece_top} {
        lappend pieces $piece
      }
    }
    if {!$inside} {
      foreach piece $pieces {
        lappend kept "${indent}RECT  [join [lmap value $piece {microns $value}] { }] ;"
      }
      continue
    }
  }
  if {!$skip} {
    lappend kept $line
  }
}

set handle [open $::env(HANDOFF_LEF_FILE) w]
puts $handle [join $kept "\n"]
close $handle
