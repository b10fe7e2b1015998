# ============================================================================
# spares.tcl: islands of spare cells after global placement
# ============================================================================

# The spare flops are left free of dont_touch, because the tree builder
# stops on a dont_touch sink. Their clock pins join the level's clock net,
# which is still one net here, so that the tree builder puts each on its
# nearest leaf and the timer checks it. They come after the scan stitching
# and so join no chain.

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

proc spare_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---------------------------------------------------------------- settings
set spare_pct    [spare_env SPARE_AREA_PCT 1.0]
set spare_hot    [spare_env SPARE_HOT {}]
set spare_clock  [spare_env SPARE_CLOCK core_clk]
set spare_report [spare_env SPARE_REPORT ""]

# ---------------------------------------------------------------- recipe
# function, cell, count; row 0 and row 1 of an island. The library has no
# two-input mux: an AO22 with the island's inverter stands in.
set recipe {
  0 tielo  TIELOx1 1
  0 nand2  NAND2x1 2
  0 nor2   NOR2x1  2
  0 aoi21  AOI21x1 1
  0 oai21  OAI21x1 1
  1 ao22   AO22x1  1
  1 inv2   INVx2   1
  1 inv4   INVx4   1
  1 buf2   BUFx2   1
  1 buf4   BUFx4   1
  1 sdff   SDFHx1  1
}

# ---------------------------------------------------------------- the level's cells
# The Vt of most of the level's combinational logic; flops are LVT in every
# level (the flow bars scan flops of other flavours)
set cell_area 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isSequential] || [$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set vt L
foreach flavour {L R SL} {
  if {[dict get $vt_count $flavour] > [dict get $vt_count $vt]} {
    set vt $flavour
  }
}

proc spare_master {cell vt} {
  set flavour [expr {[string match SDFH* $cell] ? "L" : $vt}]
  set master [[ord::get_db] findMaster "${cell}_ASAP7_75t_$flavour"]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_ASAP7_75t_$flavour"
  }
  return $master
}

set row_width {0 0}
set island_area 0
foreach {row func cell count} $recipe {
  set master [spare_master $cell $vt]
  for {set k 0} {$k < $count} {incr k} {
    lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
    set island_area [expr {$island_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set ::spare_island_width [expr {max([lindex $row_width 0], [lindex $row_width 1])}]
set wanted [expr {max(1, int(round($cell_area * $spare_pct / 100.0 / $island_area)))}]

# ---------------------------------------------------------------- rows and keep-outs
set rows [$block getRows]
if {![llength $rows]} {
  error "spares: the level has no rows"
}
set site       [[lindex $rows 0] getSite]
set ::spare_site_width [$site getWidth]
set ::spare_row_height [$site getHeight]

# Keep-outs: macros with their halos, placement blockages, and every cell
# already fixed (taps and the like)
set halo_x [ord::microns_to_dbu [spare_env MACRO_ROWS_HALO_X [lindex [spare_env MACRO_PLACE_HALO "0 0"] 0]]]
set halo_y [ord::microns_to_dbu [spare_env MACRO_ROWS_HALO_Y [lindex [spare_env MACRO_PLACE_HALO "0 0"] 1]]]
set keep_outs {}
set macro_count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free spans of each row, by its y: {x0 x1} pairs on the row's site grid
proc subtract {spans lo hi} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$hi <= $a || $lo >= $b} {
      lappend result $span
      continue
    }
    if {$lo > $a} { lappend result [list $a $lo] }
    if {$hi < $b} { lappend result [list $hi $b] }
  }
  return $result
}

set ::spare_free [dict create]
set orient [dict create]
foreach row $rows {
  set box [$row getBBox]
  set y [$box yMin]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keep $keep_outs {
    lassign $keep kx0 ky0 kx1 ky1
    if {$ky1 <= $y || $ky0 >= [$box yMax]} continue
    set spans [subtract $spans $kx0 $kx1]
  }
  dict lappend ::spare_free $y {*}$spans
  dict set orient $y [$row getOrient]
}
foreach y [dict keys $::spare_free] {
  dict set ::spare_free $y [lsort -integer -index 0 [dict get $::spare_free $y]]
}
set ::spare_origin_x [[[lindex $rows 0] getBBox] xMin]

# The spans that two rows, one above the other, both leave free
proc common_spans {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set lo [expr {max([lindex $a 0], [lindex $b 0])}]
      set hi [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$hi > $lo} { lappend result [list $lo $hi] }
    }
  }
  return $result
}

# Nearest place for an island's lower left corner to (px, py) within radius
proc find_place {px py radius} {
  set best ""
  set best_distance $radius
  foreach y [dict keys $::spare_free] {
    if {abs($y + $::spare_row_height - $py) > $best_distance} continue
    set above [expr {$y + $::spare_row_height}]
    if {![dict exists $::spare_free $above]} continue
    foreach span [common_spans [dict get $::spare_free $y] [dict get $::spare_free $above]] {
      lassign $span lo hi
      # On the site grid, inside the span
      set lo [expr {$::spare_origin_x + (($lo - $::spare_origin_x + $::spare_site_width - 1) / $::spare_site_width) * $::spare_site_width}]
      set last [expr {$hi - $::spare_island_width}]
      if {$last < $lo} continue
      set x [expr {$px - $::spare_island_width / 2}]
      set x [expr {$::spare_origin_x + round(double($x - $::spare_origin_x) / $::spare_site_width) * $::spare_site_width}]
      set x [expr {max($lo, min($x, $::spare_origin_x + (($last - $::spare_origin_x) / $::spare_site_width) * $::spare_site_width))}]
      if {$x < $lo} continue
      set distance [expr {hypot($x + $::spare_island_width / 2 - $px, $y + $::spare_row_height - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
  }
  return $best
}

proc take_place {x y} {
  foreach row_y [list $y [expr {$y + $::spare_row_height}]] {
    dict set ::spare_free $row_y [subtract [dict get $::spare_free $row_y] $x [expr {$x + $::spare_island_width}]]
  }
}

# ---------------------------------------------------------------- grid
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row_area 0
dict for {y spans} $::spare_free {
  foreach span $spans {
    set row_area [expr {$row_area + double([lindex $span 1] - [lindex $span 0]) * $::spare_row_height}]
  }
}

# Half the islands on the plain grid, the other half over the hot logic. A
# grid point counts where a free row holds it, and the pitch is set so
# that about half the islands stand on the grid.
proc on_row {px py} {
  foreach y [dict keys $::spare_free] {
    if {$py < $y || $py >= $y + $::spare_row_height} continue
    foreach span [dict get $::spare_free $y] {
      if {$px >= [lindex $span 0] && $px < [lindex $span 1]} { return 1 }
    }
  }
  return 0
}

proc grid_points {pitch x0 y0 x1 y1} {
  set points {}
  for {set py [expr {$y0 + $pitch / 2.0}]} {$py < $y1} {set py [expr {$py + $pitch}]} {
    for {set px [expr {$x0 + $pitch / 2.0}]} {$px < $x1} {set px [expr {$px + $pitch}]} {
      if {[on_row $px $py]} { lappend points [list $px $py] }
    }
  }
  return $points
}

set grid_target [expr {max(1, $wanted / 2)}]
set pitch [expr {sqrt($row_area / $grid_target)}]
for {set round 0} {$round < 40} {incr round} {
  set points [grid_points $pitch $core_x0 $core_y0 $core_x1 $core_y1]
  if {[llength $points] > $grid_target} {
    set pitch [expr {$pitch * 1.05}]
  } elseif {[llength $points] < $grid_target && [llength $points] < $wanted / 2.0 - 1} {
    set pitch [expr {$pitch / 1.05}]
  } else {
    break
  }
}
set pitch [expr {int($pitch)}]
set columns [expr {max(1, int(ceil(double($core_x1 - $core_x0) / $pitch)))}]
set grid_rows [expr {max(1, int(ceil(double($core_y1 - $core_y0) / $pitch)))}]

# Hot registers per grid cell
set heat [dict create]
set hot_total 0
if {[llength $spare_hot]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    set hot 0
    foreach pattern $spare_hot {
      if {[string match $pattern $name]} { set hot 1; break }
    }
    if {!$hot} continue
    set box [$inst getBBox]
    set i [expr {min($columns - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - $core_x0) / $pitch))}]
    set j [expr {min($grid_rows - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - $core_y0) / $pitch))}]
    dict incr heat "$i $j"
    incr hot_total
  }
}

set ::spare_islands {}
proc add_island {px py radius kind} {
  set place [find_place $px $py $radius]
  if {$place eq ""} { return 0 }
  take_place {*}$place
  lappend ::spare_islands [list {*}$place $kind]
  return 1
}

foreach point $points {
  add_island {*}$point [expr {$pitch / 2}] grid
}
set grid_count [llength $::spare_islands]

set hot_cells [lsort -integer -decreasing -stride 2 -index 1 [dict get $heat]]
foreach {cell count} $hot_cells {
  lassign $cell i j
  foreach {di dj} {0.25 0.25 0.75 0.75 0.25 0.75 0.75 0.25} {
    if {[llength $::spare_islands] >= $wanted} break
    add_island [expr {$core_x0 + ($i + $di) * $pitch}] [expr {$core_y0 + ($j + $dj) * $pitch}] [expr {$pitch / 2}] hot
  }
  if {[llength $::spare_islands] >= $wanted} break
}

# ---------------------------------------------------------------- cells
set clock_net [$block findNet $spare_clock]
if {$clock_net eq "NULL"} {
  error "spares: no clock net $spare_clock"
}

set inventory {}
set counts [dict create]
set spare_area 0
set index 0
foreach island $::spare_islands {
  lassign $island x0 y0 kind
  set name [format "spare_%02d" $index]
  set tie_net [odb::dbNet_create $block "${name}_tie_lo"]
  set x [list $x0 $x0]
  set ties {}
  foreach {row func cell count} $recipe {
    set master [spare_master $cell $vt]
    set y [expr {$y0 + $row * $::spare_row_height}]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "${name}_${func}_$k"]
      $inst setOrient [dict get $orient $y]
      $inst setLocation [lindex $x $row] $y
      $inst setPlacementStatus FIRM
      set cell_x [lindex $x $row]
      lset x $row [expr {$cell_x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set mterm_name [[$iterm getMTerm] getName]
        if {$func eq "tielo"} {
          if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
        } elseif {$func eq "sdff" && $mterm_name eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$func ne "sdff"} {
        $inst setDoNotTouch 1
      }
      if {$func ne "tielo"} {
        dict incr counts $func
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
      }
      lappend inventory [list [$inst getName] $func [$master getName] $kind \
        [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $y]]
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}

# Supply pins of the new cells
global_connect

# ---------------------------------------------------------------- report
set area_um2 [expr {$spare_area / pow([$tech getDbUnitsPerMicron], 2)}]
set cell_um2 [expr {$cell_area / pow([$tech getDbUnitsPerMicron], 2)}]
puts [format "spares: %d islands (%d on the grid of %.2f um, %d over %d hot registers), Vt %s, %.1f um2 of spares, %.2f%% of %.0f um2 of cells" \
  [llength $::spare_islands] $grid_count [ord::dbu_to_microns $pitch] [expr {[llength $::spare_islands] - $grid_count}] $hot_total \
  $vt $area_um2 [expr {100.0 * $area_um2 / $cell_um2}] $cell_um2]
puts "spares: [join [lmap {func count} $counts {format "%s %d" $func $count}] {, }]"
if {[llength $::spare_islands] < $wanted} {
  puts "spares: $wanted islands wanted, [llength $::spare_islands] found room"
}
if {$spare_report ne ""} {
  file mkdir [file dirname $spare_report]
  set out [open $spare_report w]
  puts $out "# spare cells of [$block getName]: instance, function, cell, island kind, x and y of the lower left corner (um)"
  foreach line $inventory {
    puts $out [join $line " "]
  }
  close $out
}
