# ============================================================================
# macros.tcl: partition placement and port register regions of the top
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set ::fte_layout [fte_plan]
set block [ord::get_db_block]

# ---------------------------------------------------------------- partitions
# The plan puts every partition on the top's pin tracks, so each is placed
# exactly there. Slices above the front end are flipped MX, so that every
# slice's pin edge faces the front end.
foreach name {u_slice1 u_slice2 u_front u_slice3 u_slice0} {
  lassign [dict get $::fte_layout $name] x y orientation
  place_macro -macro_name $name -exact -orientation $orientation \
    -location [list [fte_microns $x] [fte_microns $y]]
}

# Every other macro in the netlist would be a fault of the top's RTL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macros: [$inst getName] ([[$inst getMaster] getName]) is not a partition of the plan"
  }
}

# ---------------------------------------------------------------- port registers
# The mailbox and the result lanes are registered in the channel beside
# their pins, with their skid buffers, because their budgets leave no time
# to cross a slice. A port's registers are those that its pins reach through
# a few levels of logic, and those one register further on in the same
# direction. A register that both ports reach stays free, as the reset
# synchronizer does. The placer keeps every other cell out of a region that
# holds cells, so each region spans only the channel beside its own pins.
set ::fte_registers {}
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {![[[$block findInst $name] getMaster] isBlock]} {
    dict set ::fte_registers $name 1
  }
}

proc fte_names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

# Registers among the cells, as a dictionary from name to cell
proc fte_registers_of {cells} {
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::fte_registers $name]} {
      dict set found $name $cell
    }
  }
  return $found
}

# Sources drive the top's logic (input ports, partition outputs), and sinks
# are driven by it (output ports, partition inputs)
proc fte_port_registers {sources sinks} {
  set levels $::env(FTE_REGION_LOGIC_LEVELS)
  set found {}
  if {[llength $sources]} {
    set first [fte_registers_of [get_fanout -from $sources -endpoints_only -only_cells -levels $levels]]
    set found [dict merge $found $first]
    if {[dict size $first]} {
      set outward [get_pins -of_objects [dict values $first] -filter "direction == output"]
      set found [dict merge $found [fte_registers_of [get_fanout -from $outward -endpoints_only -only_cells -levels $levels]]]
    }
  }
  if {[llength $sinks]} {
    set first [fte_registers_of [get_fanin -to $sinks -startpoints_only -only_cells -levels $levels]]
    set found [dict merge $found $first]
    if {[dict size $first]} {
      set inward [get_pins -of_objects [dict values $first] -filter "direction == input"]
      set found [dict merge $found [fte_registers_of [get_fanin -to $inward -startpoints_only -only_cells -levels $levels]]]
    }
  }
  return [dict keys $found]
}

# Every register of the port's own modules, so that a queue is not split
# between the region and the channels outside it
proc fte_module_registers {modules} {
  set found {}
  foreach name [dict keys $::fte_registers] {
    foreach module $modules {
      if {[string match "$module.*" $name]} {
        lappend found $name
      }
    }
  }
  return $found
}

proc fte_port_region {name cells box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach cell [lsort -unique $cells] {
    set inst [$block findInst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  puts "macros: region $name holds [llength [$group getInsts]] cells in [lmap value $box {fte_microns $value}]"
}

# Channel on one side of a partition, up to the next partition or die edge,
# less the partition halos
proc fte_channel_box {name side} {
  lassign [dict get $::fte_layout die]   die_w die_h
  lassign [dict get $::fte_layout notch] notch_x notch_y
  set halo [fte_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set obstacles [list [list $notch_x $notch_y $die_w $die_h]]
  foreach other {u_front u_slice0 u_slice1 u_slice2 u_slice3} {
    if {$other ne $name} {
      set bbox [[[ord::get_db_block] findInst $other] getBBox]
      lappend obstacles [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  if {$side eq "north"} {
    set limit $die_h
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0 && $oy0 >= $y1} { set limit [expr {min($limit, $oy0)}] }
    }
    return [list $x0 [expr {$y1 + $halo}] $x1 [expr {$limit - $halo}]]
  }
  set limit 0
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $ox1 > $x0 && $oy1 <= $y0} { set limit [expr {max($limit, $oy1)}] }
  }
  return [list $x0 [expr {$limit + $halo}] $x1 [expr {$y0 - $halo}]]
}

# Stretch of an edge that a group of pins spans, widened by the region margin
proc fte_pin_span {ports} {
  set low ""
  set high ""
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set at [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$low eq "" || $at < $low} { set low $at }
    if {$high eq "" || $at > $high} { set high $at }
  }
  set margin [fte_dbu $::env(FTE_PORT_REGION_MARGIN_UM)]
  return [list [expr {$low - $margin}] [expr {$high + $margin}]]
}

# Boxes and registers of each port
set ports {}

lassign [fte_channel_box u_slice0 north] x0 y0 x1 y1
lassign [fte_pin_span [fte_names [get_ports mb_*]]] low high
dict set ports mailbox_port box [list [expr {max($low, 0)}] $y0 [expr {min($high, $x1)}] $y1]
dict set ports mailbox_port cells [concat \
  [fte_port_registers [get_ports {mb_valid mb_last mb_data[*]}] [get_ports mb_ready]] \
  [fte_module_registers {u_mb_port u_mb_rst_sync}]]

# The result ports fill the channel along the south edge under S1, below
# their pins under its east half. res*_ready fans out to the enables of
# about 100 output flops within the 30% of the period that its budget
# leaves, so the flops stay by the pins, and the in-order results from the
# front end cross S1 on M7. The region spans the whole channel under S1,
# because the ports' queues filled its east half alone past what global
# routing could carry.
dict set ports result_port box [fte_channel_box u_slice1 south]
dict set ports result_port cells [concat \
  [fte_port_registers [get_ports {res0_ready res1_ready}] \
    [get_ports {res0_valid res0_data[*] res1_valid res1_data[*]}]] \
  [fte_module_registers {u_res_port0 u_res_port1 u_res0_rst_sync u_res1_rst_sync}]]

# The logic between a region's registers goes with them, because the placer
# keeps every cell that is not in a region out of it. Left out, the result
# ports' 1,300 gates filled the channel corners beside the region and
# crossed into the east arm.
proc fte_cone_cells {registers} {
  set cells [get_cells $registers]
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  set found {}
  foreach cell [get_fanin -to $inputs -only_cells -levels $::env(FTE_REGION_LOGIC_LEVELS)] {
    set name [get_full_name $cell]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $::fte_registers $name]} continue
    lappend found $name
  }
  return $found
}

dict for {name port} $ports {
  set registers [lsort -unique [dict get $port cells]]
  dict set ports $name cells [concat $registers [fte_cone_cells $registers]]
}

set reached {}
dict for {name port} $ports {
  foreach cell [lsort -unique [dict get $port cells]] {
    dict incr reached $cell
  }
}
dict for {name port} $ports {
  set own {}
  foreach cell [lsort -unique [dict get $port cells]] {
    if {[dict get $reached $cell] == 1} {
      lappend own $cell
    }
  }
  fte_port_region $name $own [dict get $port box]
}

# ---------------------------------------------------------------- rows kept clear
# Rows that would only draw buffers off the straight path of the top's wires
# are cut: the west channel beside S3 and S0, where buffers of the buses to
# S0 landed and turned their wires through the channel's corners, and the
# south channel east of S1, where the result ports' logic spread under S2.
# The channel above S2 keeps its rows for the repeaters of S2's buses.
# Beside S3 and S0 the west channel holds the only rows at their height, so
# a stub of FTE_ROW_STUB_SITES sites stays at the die edge, which the row
# ends fill: OpenROAD's placement check stops on a core with heights that
# hold no row.
proc fte_cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set origin [$row getOrigin]
    set pitch [$row getSpacing]
    set site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    set row_x0 [lindex $origin 0]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 [lindex $origin 1] $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$row_x0 + (($x1 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($row_x1 - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x [lindex $origin 1] $orient HORIZONTAL $east_sites $pitch
    }
    incr cut
  }
  return $cut
}

lassign [dict get $::fte_layout die] die_w die_h
set s1_box [[$block findInst u_slice1] getBBox]
set s3_box [[$block findInst u_slice3] getBBox]
set s0_box [[$block findInst u_slice0] getBBox]
set halo [fte_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set stub [expr {$::env(FTE_ROW_STUB_SITES) * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set west [fte_cut_rows [expr {[[$block getCoreArea] xMin] + $stub}] [$s3_box yMin] [$s3_box xMin] [$s0_box yMax]]
set south [fte_cut_rows [expr {[$s1_box xMax] + $halo}] 0 $die_w [$s1_box yMin]]
puts "macros: rows cut in $west rows beside S3 and S0 and in $south rows east of S1 under S2"
