# ============================================================================
# image.tcl: picture of a placed level from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ---------------------------------------------------------------- what is drawn
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The spare cells' picture: cells alone, the spares highlighted
if {[info exists ::env(IMAGE_HIGHLIGHT)] && $::env(IMAGE_HIGHLIGHT) ne ""} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  select -name $::env(IMAGE_HIGHLIGHT) -type Inst -highlight 0
}

# One pixel for every 0.1 um, over the die alone
set die [[ord::get_db_block] getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $dbu }]
save_image -area $area -resolution 0.1 $::env(IMAGE_FILE)
exit
