set block [ord::get_db_block]

# each macro's clock pin goes to the net that feeds the leaf buffer nearest
# to it, so that the macro is clocked about one buffer ahead of the registers
# that drive its inputs: their clock-to-output then counts against the
# macro's 50 ps hold time, and hold buffers are not needed for it
proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return NULL
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match BUF* [$master getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] && [[[$term getInst] getMaster] isSequential] } {
      lappend leaves $inst
      break
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 832 "clock tree: no leaf buffers found"
}

foreach entry $::tme_macro_clocks {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set term [$inst findITerm clk]
  lassign [$term getAvgXY] found pin_x pin_y
  set nearest {}
  set distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set d [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $d < $distance } {
      set distance $d
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  $term connect $parent
  utl::info FLW 833 [format "clock tree: %s on %s, above %s at %.1f um" $name [$parent getName] [$nearest getName] \
    [expr { $distance / double([$block getDbUnitsPerMicron]) }]]
}
estimate_parasitics -placement

source [file join [file dirname [info script]] .. cts_repair.tcl]
