# ============================================================================
# placed_netlist.tcl: netlist of the placed database
# ============================================================================

read_db $::env(ODB_FILE)

# Taps, fillers and decaps have no signal pins and stay out, as in the final netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
