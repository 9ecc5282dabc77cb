# Every plain flop becomes its scan twin under the same name, with D, CLK and QN on the same nets.
# SE and SI both take scan_en until the chains are stitched after global placement, so that no input floats.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set plain_flops [lmap inst [$block getInsts] {
  if {[dict exists $scan_flop_of [[$inst getMaster] getName]]} { set inst } else continue
}]

foreach inst $plain_flops {
  set name [$inst getName]
  set master [[ord::get_db] findMaster [dict get $scan_flop_of [[$inst getMaster] getName]]]
  set nets [dict create]
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
}

puts "SCAN swapped [llength $plain_flops] flops"
