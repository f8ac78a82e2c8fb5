# pins of the released block, from its pin table, so that this grade is a drop-in replacement.
# every signal pin takes the same layer, shape and place, and a pin that the table lacks stops the run.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(TME_PIN_TABLE)]
set copied 0
foreach line [split [read $table] \n] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lassign [split $line \t] name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 805 "pin $name of $::env(TME_PIN_TABLE) is not a port of this netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  $bpin setPlacementStatus LOCKED
  incr copied
}
close $table

# every signal port must now have its pin
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 806 "port [$bterm getName] has no pin in $::env(TME_PIN_TABLE)"
  }
}
utl::info FLW 807 "$copied pins copied from $::env(TME_PIN_TABLE)"
