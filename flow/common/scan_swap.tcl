# ============================================================================
# scan_swap.tcl: scan flops in place of the plain ones
# ============================================================================

# Every DFFHQNx1 to x3 becomes the SDFH of the same drive and Vt, under the
# same name, so that registers keep the names of synthesis. SDFH has only a
# QN output, like the flop it replaces, so the function is kept and the chains
# invert from stage to stage. No ASAP7 scan flop has an asynchronous clear,
# which leaves the reset synchronizers' stages as the only plain flops. The
# scan enable is joined here, and the scan inputs at stitching.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr plain $master
    }
    continue
  }

  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
dict for {master count} $plain {
  puts "scan swap: $count $master left as they are"
}
