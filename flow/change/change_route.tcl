# ============================================================================
# change_route.tcl: route a change's nets with every other net held
# ============================================================================

# A scratch session from the patched DEF. The router moves neighbours and
# clock trunks when it sees their wires as its own, whatever their wire type
# or dont_touch, so every net that the change leaves is made special first,
# with each of its shapes as a special wire, and only the changed nets stay
# for the global and detailed router. Their wiring is then spliced into the
# patched DEF by change_splice.py, and this session's DEF is thrown away.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(CHANGE_PATCHED_DEF)
set block [ord::get_db_block]

set changed {}
set handle [open $::env(CHANGE_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $handle

# ---------------------------------------------------------------- held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "change route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# ---------------------------------------------------------------- routing
# The level's own layer settings, as in its global routing stage
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route

set arguments [list -output_drc $::env(CHANGE_DRC_REPORT) -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments

# ---------------------------------------------------------------- check
set unrouted 0
dict for {name -} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "change route: $name has no wire"
    incr unrouted
  }
}
set faults 0
if {[file exists $::env(CHANGE_DRC_REPORT)]} {
  set handle [open $::env(CHANGE_DRC_REPORT)]
  set faults [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "change route: $unrouted changed nets unrouted, $faults router faults"
if {$unrouted || $faults} {
  exit 1
}

write_def $::env(CHANGE_ROUTED_DEF)
