# ============================================================================
# outline.tcl: L-shaped die of the top from the partition sizes
# ============================================================================

# Cells barred before any repair, as at every level
source $::env(FLOW_COMMON_DIR)/dont_use.tcl
source [file join [file dirname [info script]] plan.tcl]

# The core is the L less a small margin. Its rows run through the channels,
# and the tap step cuts them around the partitions.
set plan [fte_plan]
set ::env(DIE_AREA)  [fte_polygon_microns $plan outline]
set ::env(CORE_AREA) [fte_polygon_microns $plan core]

lassign [dict get $plan die] die_w die_h
lassign [dict get $plan notch] notch_x notch_y
puts "outline: bounding box [fte_microns $die_w] x [fte_microns $die_h] um, notch from ([fte_microns $notch_x], [fte_microns $notch_y])"
