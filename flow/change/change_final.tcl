# ============================================================================
# change_final.tcl: database, netlist and parasitics of a changed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(CHANGE_SPLICED_DEF)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# ---------------------------------------------------------------- database and DEF
# The routing obstructions leave the DEF, as in the flow's final stage
write_db $results/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]

# ---------------------------------------------------------------- parasitics and timing
read_sdc $results/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef

foreach corner $::env(CORNERS) {
  puts [format "change final: %-5s setup WNS %7.1f ps, hold WNS %7.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
