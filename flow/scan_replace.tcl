# scan_replace crashes on this platform, so the flops are swapped here
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix] } {
    if { [$master isSequential] && [$master getType] == "CORE" && ![string match ICG* [$master getName]] } {
      lappend kept [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$suffix]

  # a new instance of the same name, so that register names survive
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 810 "scan: $swapped flops replaced, [llength $kept] other registers kept"
foreach name $kept {
  utl::info FLW 811 "scan: not replaced $name"
}
