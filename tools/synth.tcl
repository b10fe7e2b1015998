# ============================================================================
# synth.tcl: gatesyn synthesis of one level
# ============================================================================

# ---------------------------------------------------------------- libraries
# The first library sets the units, so the kit's cells come ahead of the
# macros' views, which are in ns and pF.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}

set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE_CELLS)]
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------- registers
# Registers keep their names, bits and polarity, so that the sign-off's
# comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
foreach dir $::env(RTL_SEARCH_DIRS) {
  read_rtl -library_dir $dir
}

# Hardened levels stay instances, timed by their own views
foreach level $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $level
}
if {[info exists ::env(VERILOG_TOP_PARAMS)]} {
  foreach {name value} $::env(VERILOG_TOP_PARAMS) {
    read_rtl -parameter $name=$value
  }
}
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(VERILOG_FILES)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree's own delay is left out of the ports' paths
set_layout_estimate -figures {latency 0 latency_growth 0}

# ---------------------------------------------------------------- build
# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $::env(SYNTH_STAGES_DIR)

set reports $::env(SYNTH_REPORTS_DIR)
report_results              > $reports/synth_results.txt
report_cell_usage -flat     > $reports/synth_stat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_checks.txt
write_register_record -flat $reports/synth_registers.tsv

write_netlist -flat $::env(SYNTH_NETLIST)
