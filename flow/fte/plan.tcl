# ============================================================================
# plan.tcl: partition stack and L outline of the top
# ============================================================================

# Every figure comes from the partitions' abstracts and the channel setting,
# in database units, so that the outline, the pins and the macro step agree.

proc fte_dbu {microns} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {round($microns * $units)}]
}

proc fte_microns {dbu} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double($dbu) / $units}]
}

proc fte_snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc fte_snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# Size of a partition, found by the master of its instance
proc fte_partition_size {instance} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "plan: the netlist has no partition instance $instance"
  }
  set master [$inst getMaster]
  if {![$master isBlock]} {
    error "plan: $instance is a [$master getName], not a hardened partition"
  }
  return [list [$master getWidth] [$master getHeight]]
}

# Partition origins, orientations and the outline. The stack follows the
# plan's floorplan section: S1 and S2 on the south edge, the front end above
# S1 with its southeast corner at the notch, S3 and S0 above it.
proc fte_plan {} {
  set channel [fte_dbu $::env(FTE_CHANNEL_UM)]

  # Vertical layers step 0.144 um and horizontal ones 0.192 um together, so
  # partitions on these grids keep their pins on the top's tracks.
  set column_grid [fte_dbu 0.144]
  set stack_grid  [fte_dbu 0.192]
  set row         [fte_dbu 0.27]
  set site        [fte_dbu 0.054]

  lassign [fte_partition_size u_slice0] slice_w slice_h
  lassign [fte_partition_size u_front]  front_w front_h
  foreach other {u_slice1 u_slice2 u_slice3} {
    if {[fte_partition_size $other] ne [list $slice_w $slice_h]} {
      error "plan: $other differs in size from u_slice0"
    }
  }

  # West arm. The front end spans it, and the notch meets its east edge.
  if {$front_w != $slice_w} {
    error "plan: the front end is [fte_microns $front_w] um wide, the slices [fte_microns $slice_w] um"
  }
  set column_x [fte_snap_down $channel $column_grid]
  set front_x  $column_x
  set notch_x  [expr {$column_x + $slice_w}]

  set s1_y    [fte_snap_down $channel $row]
  set front_y [fte_snap_down [expr {$s1_y + $slice_h + $channel}] $stack_grid]
  set s3_y    [fte_snap_down [expr {$front_y + $front_h + $channel}] $row]
  set s0_y    [fte_snap_down [expr {$s3_y + $slice_h + $channel}] $row]
  set die_h   [fte_snap_down [expr {$s0_y + $slice_h + $channel}] $row]

  # South arm
  set s2_x  [fte_snap_down [expr {$column_x + $slice_w + $channel}] $column_grid]
  set die_w [fte_snap_down [expr {$s2_x + $slice_w + $channel}] $site]

  set notch_y $front_y
  if {2 * $notch_x > $die_w || 2 * $notch_y > $die_h} {
    error "plan: the notch at [fte_microns $notch_x] [fte_microns $notch_y] does not cover the northeast quarter of [fte_microns $die_w] x [fte_microns $die_h]"
  }

  set outline [list 0 0 $die_w 0 $die_w $notch_y $notch_x $notch_y $notch_x $die_h 0 $die_h]

  # The rows stop short of every die edge, so that no rail or strap reaches
  # the edge and becomes a supply pin there
  set x_margin [fte_snap_up [fte_dbu $::env(FTE_CORE_MARGIN_UM)] $site]
  set y_margin [fte_snap_up [fte_dbu $::env(FTE_CORE_MARGIN_UM)] $row]
  set core [list $x_margin $y_margin [expr {$die_w - $x_margin}] $y_margin \
    [expr {$die_w - $x_margin}] [expr {$notch_y - $y_margin}] [expr {$notch_x - $x_margin}] [expr {$notch_y - $y_margin}] \
    [expr {$notch_x - $x_margin}] [expr {$die_h - $y_margin}] $x_margin [expr {$die_h - $y_margin}]]

  return [dict create \
    outline $outline \
    core    $core \
    die     [list $die_w $die_h] \
    notch   [list $notch_x $notch_y] \
    channel $channel \
    u_slice0 [list $column_x $s0_y    MX] \
    u_slice3 [list $column_x $s3_y    MX] \
    u_front  [list $front_x  $front_y R0] \
    u_slice1 [list $column_x $s1_y    R0] \
    u_slice2 [list $s2_x     $s1_y    R0]]
}

# Outline or core as a list of microns, for the floorplan commands
proc fte_polygon_microns {plan key} {
  return [lmap value [dict get $plan $key] {fte_microns $value}]
}
