# ============================================================================
# pdn.tcl: power grid of a partition, M1 to M6
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- standard-cell grid
# Rails on M1 and M2 follow the rows. Straps on M5 and M6 cross the whole
# core, over the macros too, and the M6 straps are the partition's supply
# pins, which the top meets from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- macros
# A macro's grid keeps off the rows beside it, so its halo is the rows' halo.
set macro_halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# A narrow macro meets only one or two of the core's M5 straps, and the vias
# of so few straps dropped 1.6% of the supply at the front end's 8.4 um wide
# register files. The macros named in DENSE_GRID_MACROS get M5 straps of
# their own at a fifth of the core's pitch, tied to the M6 straps above.
if {[info exists ::env(DENSE_GRID_MACROS)] && [llength $::env(DENSE_GRID_MACROS)]} {
  define_pdn_grid -name dense_macros -voltage_domains CORE -macro -cells $::env(DENSE_GRID_MACROS) -halo $macro_halo
  add_pdn_stripe -grid dense_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid dense_macros -layers {M4 M5}
  add_pdn_connect -grid dense_macros -layers {M5 M6}
}

# A macro's supply pins are M4 bars across its width. The M5 straps that pass
# over the macro meet every bar with a via.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}
