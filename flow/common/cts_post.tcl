# ============================================================================
# cts_post.tcl: macro clock pins, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- macro clock pins
# Each macro clock pin gets a buffer of its own beside it, a copy of the leaf
# buffer of the nearest register whose clock comes from the same net through
# buffers and an even number of inverters. The macro is then clocked with
# its registers. Hung on the leaf net itself, a pin at the far end of a
# macro's edge was clocked up to 140 ps late, and hold repair then padded
# every input of the macro.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[$master getType] ne "CORE"} break
    set name [$master getName]
    if {![regexp {^(BUF|INV|HB)} $name]} break
    if {[string match INV* $name]} {
      set inverted [expr {!$inverted}]
    }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input [$term getNet]
      }
    }
    if {$input eq ""} break
    set net $input
  }
  list $net $inverted
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_iterm {inst output} {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {$output ? [$term isOutputSignal] : [$term isInputSignal]} {
      return $term
    }
  }
  return ""
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [clock_root $iterm] root inverted
  if {$root eq "NULL" || $inverted} continue
  dict lappend register_pins [$root getName] $iterm
}

set macro_clock_lead [expr {[info exists ::env(MACRO_CLOCK_LEAD_LEVELS)] ? $::env(MACRO_CLOCK_LEAD_LEVELS) : 0}]
set copies 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {![dict exists $register_pins $net_name]} {
    error "no register tree under $net_name for $inst_name/$pin_name"
  }
  lassign [pin_centre $iterm] x y
  set nearest ""
  set nearest_distance 0
  foreach candidate [dict get $register_pins $net_name] {
    lassign [inst_centre [$candidate getInst]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $candidate
      set nearest_distance $distance
    }
  }

  # A register clocked straight from the root leaves no leaf buffer to copy
  set leaf_net [$nearest getNet]
  set leaf [$leaf_net getFirstOutput]
  if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} {
    $iterm connect $leaf_net
    puts "$inst_name/$pin_name on [$leaf_net getName]"
    continue
  }

  set leaf_inst [$leaf getInst]
  set feed [[signal_iterm $leaf_inst 0] getNet]

  # The way macros hold their inputs 50 ps past the clock edge, about as
  # long as a register and one gate take to change them, so a macro clocked
  # with its registers needs hold buffers on most inputs. Where
  # MACRO_CLOCK_LEAD_LEVELS is set, the copy is fed that many buffers nearer
  # the root, and the macro is clocked ahead of its registers.
  for {set level 0} {$level < $macro_clock_lead} {incr level} {
    set upper [$feed getFirstOutput]
    if {$upper eq "NULL" || ![regexp {^BUF} [[[$upper getInst] getMaster] getName]]} break
    set feed [[signal_iterm [$upper getInst] 0] getNet]
  }
  set name clkbuf_macro_[incr copies]
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [signal_iterm $buffer 0] connect $feed
  [signal_iterm $buffer 1] connect $net
  $iterm connect $net
  # Beside the pin, outside the macro's halo; legal placement finds the site
  set side [expr {$x <= [[[$iterm getInst] getBBox] xMin] ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * [ord::microns_to_dbu 3.0]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, a copy of %s from %s" $inst_name $pin_name [$net getName] \
    [$leaf_inst getName] [$feed getName]]
}
global_connect

# ---------------------------------------------------------------- scan order
source $::env(FLOW_COMMON_DIR)/scan_reorder.tcl

# ---------------------------------------------------------------- port budgets
# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only find once the tree stands.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- scan controls
# The functional constraints hold scan_en and scan_mode by case analysis, so
# design repair would leave their nets as synthesis drew them. Their slew
# and load are repaired with the case analysis lifted, which gives scan_en
# its buffer tree, and the case analysis then comes back. Later repairs skip
# these nets again, so this one keeps a fifth of each slew limit in hand for
# routing and cuts wires longer than CONTROL_MAX_WIRE_UM: a branch of the
# slice's scan_en ran 90 um to three flops that placement had moved, and
# reached 353 ps at their SE pins against a limit of 320. The top sets no
# length, because its long wires cross partitions, where no buffer can stand.
estimate_parasitics -placement
set scan_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -slew_margin 20 -max_wire_length $::env(CONTROL_MAX_WIRE_UM)
set_case_analysis 0 $scan_controls

# ---------------------------------------------------------------- clock gates at ports
# A gate whose enable comes from an input port stands high in the tree, and
# its check comes that much before the registers' mean arrival, from which
# the port budget counts. Where PORT_GATE_VT names a threshold flavour, such
# gates take it, for its shorter setup time.
if {[info exists ::env(PORT_GATE_VT)] && $::env(PORT_GATE_VT) ne ""} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {core_clk core_rst_n scan_en scan_mode} && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set swapped 0
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    set library_cell [get_lib_cells -of_objects $cell]
    if {![get_property $library_cell is_clock_gate]} continue
    set name [get_name $library_cell]
    regsub {_[A-Z]+$} $name "_$::env(PORT_GATE_VT)" twin
    if {$twin ne $name && [llength [get_lib_cells -quiet */$twin]]} {
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      incr swapped
    }

    # The first buffer of the gated tree moves ahead of the gate, which then
    # drives the next level itself. The gate's check comes that buffer's
    # delay later, and its registers stay about where the tree put them.
    # The port keeps its own buffer, which sign-off asks of every input.
    set gate [$block findInst [get_full_name $cell]]
    set clock_in [$gate findITerm CLK]
    set clock_out [$gate findITerm GCLK]
    set gated [$clock_out getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$root getMaster] getName]]} continue
    set tree [[signal_iterm $root 1] getNet]
    set leaves 1
    foreach iterm [$tree getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set leaves 0
      }
    }
    if {!$leaves} continue
    set feed [$clock_in getNet]
    $clock_in disconnect
    $clock_out disconnect
    [signal_iterm $root 0] disconnect
    [signal_iterm $root 1] disconnect
    [signal_iterm $root 0] connect $feed
    [signal_iterm $root 1] connect $gated
    $clock_in connect $gated
    $clock_out connect $tree
    $root setLocation {*}[$gate getLocation]
    puts "clock gates at ports: [$root getName] moved ahead of [$gate getName]"
  }
  puts "clock gates at ports: $swapped on $::env(PORT_GATE_VT)"
}

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
