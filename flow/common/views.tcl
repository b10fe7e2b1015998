# ============================================================================
# views.tcl: abstract and timing views of a routed partition
# ============================================================================

# One run serves one corner, because a timing model written with several
# corners loaded takes the slow clock-to-output for all of them.

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF_FILE)

# The model holds the clock's own latency in its arcs, so the source latency
# is taken off
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib

# ---------------------------------------------------------------- port registers
# The model's clock tree paths span every register of the partition. The
# top balances its clock pin to the registers behind the data ports instead,
# whose mean latency is written beside the model. Where VIEW_LATENCY_SDC
# names the level's own constraints, the latency is taken with the clock
# port driven as they drive it: with an ideal edge at the port, the owner
# revocation revision's slice read 28.7 ps below its latency in the top.
#
# The driving cell's own delay is then taken off again, since the top's
# arrival at the partition's clock pin already holds the top's driver: the
# latency counts from the loads of the clock port, with the edge that the
# driving cell gives them. In the revision's R29 the slices' latency with
# the driver read 22 to 28 ps above what flat timing found.
set port_offset 0.0
if {[info exists ::env(VIEW_LATENCY_SDC)] && $::env(VIEW_LATENCY_SDC) ne ""} {
  read_sdc $::env(VIEW_LATENCY_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set clock_loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports core_clk]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend clock_loads $pin
    }
  }
  set load_times {}
  foreach pin $clock_loads {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      lappend load_times [expr {($early + $late) / 2}]
    }
  }
  if {![llength $load_times] || [llength $load_times] != [llength $clock_loads]} {
    error "views: no clock arrival at the loads of the clock port"
  }
  set port_offset [expr {[tcl::mathop::+ {*}$load_times] / [llength $load_times]}]
}
set quiet {core_clk core_rst_n scan_en scan_mode}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $quiet && ![string match scan_in* $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
  dict set registers [get_full_name $cell] $cell
}
set times {}
dict for {name cell} $registers {
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {$library_cell eq "" || [get_property $library_cell is_clock_gate] || [get_property $library_cell is_memory]} continue
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {[llength $clock_pin] != 1} continue
  with_output_to_variable text {report_arrival -digits 3 $clock_pin}
  if {[regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    lappend times [expr {($early + $late) / 2 - $port_offset}]
  }
}
if {![llength $times]} {
  error "views: no clock arrival at the port registers"
}
set handle [open $::env(VIEWS_DIR)/${design}_$corner.latency w]
puts $handle [format "port_registers %d\nmean_latency_ps %.1f" [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
close $handle

if {$corner eq "slow"} {
  set lef $::env(VIEWS_DIR)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # A layer left to the top keeps only the supply pins on it, so its
  # obstruction over the whole block is taken out
  set open_layers $::env(ABSTRACT_OPEN_LAYERS)
  if {[llength $open_layers]} {
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    set in_obs 0
    set skip 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set skip 0
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer in $open_layers}]
      }
      if {!$skip} {
        lappend kept $line
      }
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
  }
}
