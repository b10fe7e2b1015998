# ============================================================================
# grt_post.tcl: timing repair of the top on global-route parasitics
# ============================================================================

# The stock repair at this stage is skipped at the top, because its design
# repair buffered thousands of nets for crosstalk and overflowed the
# channels. Timing alone is repaired here: after the tree, the short scan
# links between the crossbar's queues and the mailbox inputs came out a few
# picoseconds short on routed wires.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- scan inputs
# The functional constraints declare the scan inputs false, so no repair
# sees their hold in shift mode, where the first flop of chain 6 missed it by
# 12 ps in the flat timing. Every top-level flop that a scan input reaches
# through buffers gets two more buffers ahead of its scan input. The paths
# are false in func mode and have 5 ns in shift mode.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set padded 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^BUF} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      if {[[$iterm getMTerm] getName] ne "SI"} continue
      lassign [$inst getLocation] x y
      set previous $net
      for {set stage 0} {$stage < 2} {incr stage} {
        incr padded
        set buffer [odb::dbInst_create $block $delay_master scan_hold_$padded]
        set output [odb::dbNet_create $block scan_hold_net_$padded]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set previous $output
      }
      $iterm disconnect
      $iterm connect $previous
    }
  }
}
puts "scan inputs: $padded hold buffers"
if {$padded} {
  global_connect
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
