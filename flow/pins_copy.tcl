# pins of the released block, copied from its floorplan DEF, so that this grade is a drop-in replacement.
# every signal pin takes the same layer, shape and place, and a pin that the DEF lacks stops the run.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set def [open $::env(TME_PIN_DEF)]
set in_pins 0
set name ""
set shapes {}
set copied 0
set scale 1
foreach line [split [read $def] \n] {
  if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units] } {
    set scale [expr { [$block getDbUnitsPerMicron] / $def_units }]
    continue
  }
  if { [regexp {^PINS } $line] } {
    set in_pins 1
    continue
  }
  if { !$in_pins } {
    continue
  }
  if { [regexp {^END PINS} $line] } {
    break
  }
  if { [regexp {^\s*- (\S+) \+ NET} $line -> name] } {
    set shapes {}
    set special [regexp {\+ SPECIAL} $line]
    continue
  }
  if { [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1] } {
    lappend shapes [list $layer $x0 $y0 $x1 $y1]
  }
  if { [regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient] } {
    if { $special } {
      continue
    }
    if { $orient != "N" } {
      utl::error FLW 804 "pin $name is placed $orient in $::env(TME_PIN_DEF), only N is copied"
    }
    set bterm [$block findBTerm [string map {\\ ""} $name]]
    if { $bterm == "NULL" } {
      utl::error FLW 805 "pin $name of $::env(TME_PIN_DEF) is not a port of this netlist"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr { ($x + $x0) * $scale }] [expr { ($y + $y0) * $scale }] \
        [expr { ($x + $x1) * $scale }] [expr { ($y + $y1) * $scale }]
    }
    $bpin setPlacementStatus LOCKED
    incr copied
  }
}
close $def

# every signal port must now have its pin
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 806 "port [$bterm getName] has no pin in $::env(TME_PIN_DEF)"
  }
}
utl::info FLW 807 "$copied pins copied from $::env(TME_PIN_DEF)"
