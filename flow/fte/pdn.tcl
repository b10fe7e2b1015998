# ============================================================================
# pdn.tcl: top-level power grid, ending on M7
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- partitions left open
# A partition whose abstract leaves M6 open gets a temporary obstruction
# there, so that the top's straps stop at its edge instead of crossing its
# own. The obstruction goes again after the grid is built, and the top's
# signals then run over the partition on M6.
set ::fte_open_obstructions {}
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set blocked 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
      set blocked 1
    }
  }
  if {$blocked} continue
  set box [$inst getBBox]
  lappend ::fte_open_obstructions [odb::dbObstruction_create [ord::get_db_block] $m6 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts "pdn: M6 straps kept off [$inst getName] while the grid is built"
}

# ---------------------------------------------------------------- channel grid
# Rails on M1 and M2 and the M5 and M6 straps serve the top's own cells in
# the channels. The M7 straps run over the whole L and are the block's
# supply pins, fed by the chip where its M8 crosses them. They are 0.544 um
# wide, under the deck's 0.64 um limit on M7's width. The sign-off's solver
# draws each partition pin's current at the pin's centre, so the drop lies
# on the M6 pin between that point and the nearest M7 strap of the net. A
# pitch of 5.4 um for each net keeps that run under 2.7 um wherever a
# partition stands; at 10.8 um it reached 4.3 um and 2.455% of VSS.
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias from M6 to M7 are spread to 78 nm, because the deck's V6 spacing
# refuses the grid's default array.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------- partitions
# Each partition's M6 supply pins meet the M7 straps that cross it
define_pdn_grid -name partitions -macro -cells {fte_slice fte_front} -voltage_domains CORE \
  -halo [lindex $::env(MACRO_PLACE_HALO) 0] -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
