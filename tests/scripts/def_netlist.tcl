# ============================================================================
# def_netlist.tcl: structural netlist of a placed DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEF_FILES) {
  read_lef $lef
}

read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_FILE)
