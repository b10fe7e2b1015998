# ============================================================================
# sta_names.tcl: OpenSTA command names in laypnr
# ============================================================================

# laypnr has OpenSTA's all_fanin and all_fanout under the names get_fanin
# and get_fanout, with the same options. The project's timing scripts use
# OpenSTA's names, so that they also run in sta and openroad.
if {[info commands all_fanin] eq "" && [info commands get_fanin] ne ""} {
  proc all_fanin {args} {
    get_fanin {*}$args
  }
}
if {[info commands all_fanout] eq "" && [info commands get_fanout] ne ""} {
  proc all_fanout {args} {
    get_fanout {*}$args
  }
}
