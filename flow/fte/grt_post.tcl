# ============================================================================
# grt_post.tcl: timing repair of the top at global routing
# ============================================================================

# The stock repair at this stage is skipped at the top. Its design repair
# inserted 5,237 to 6,211 buffers for slew and for nets over the partitions,
# and the last time the channels could not route them (overflow 3,261 near
# the corner of S1 and the front end). Legalizing its buffers had also moved
# the result ports' registers and leaf buffers apart, so timing alone is
# repaired here, with the clock tree and the registers held in place. Slew
# and load are repaired at placement and after the tree.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set held [$inst getName] $inst
    }
  }
}
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set held [$inst getName] $inst
  }
}
dict for {name inst} $held {
  $inst setPlacementStatus LOCKED
}
puts "timing repair: [dict size $held] clock cells and registers held"

# Timing repair on the global routes, the tree held
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
dict for {name inst} $held {
  if {[$block findInst $name] ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- scan inputs
# The functional constraints declare the scan inputs false, so no repair
# sees their hold in shift mode, where the first flop of chain 2 missed it by
# 27 ps in the flat timing with two buffers and by 3.8 ps with four. Every
# top-level flop that a scan input reaches through buffers gets six more
# buffers ahead of its scan input. The paths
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
      for {set stage 0} {$stage < 6} {incr stage} {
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
