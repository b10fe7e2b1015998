# ============================================================================
# cts_pre.tcl: clock wire model and macro clock pins before the tree
# ============================================================================

# ---------------------------------------------------------------- clock wires
# Clock nets route on M4 and above, so their estimate takes M5's resistance
# in place of the platform's much higher average.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- macro clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers that they talk to. Their clock pins leave the clock
# net here and join the register tree once it is built. A hardened partition
# stays a sink of the tree, which allows for its own insertion delay.
set ::macro_clock_pins {}

foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] in $::env(PARTITION_NAMES)} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
  $iterm disconnect
}

puts "macro clock pins off the clock nets: [llength $::macro_clock_pins]"
