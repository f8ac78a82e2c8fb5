# scan_replace crashes on this platform, so the flops are swapped here
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops fed by a net through buffers and inverters only
proc flops_behind {net} {
  set flops {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] } {
        lappend flops [$inst getName]
      } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# reset synchronizers stay plain flops on no chain, because a chain through them would shift
# scan data into the reset and could end on a synchronizer's first stage
set synchronizers {}
foreach port {core_rst_n fab_rst_n} {
  foreach first [flops_behind [[$block findBTerm $port] getNet]] {
    lappend synchronizers $first
    foreach iterm [[$block findInst $first] getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend synchronizers {*}[flops_behind [$iterm getNet]]
      }
    }
  }
}
if { [llength $synchronizers] != 4 } {
  utl::error FLW 812 "scan: expected two flops behind each reset pin, found [llength $synchronizers]: $synchronizers"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [lsearch -exact $synchronizers [$inst getName]] >= 0 } {
    lappend kept [$inst getName]
    continue
  }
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
