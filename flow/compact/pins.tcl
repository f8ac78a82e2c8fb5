# pins of the released block in its order on every edge, moved to this outline.
# scan pins go to the middle of their chain's strip as in the base, the pixel
# and result ports move as rigid groups, the fabric bus spreads to every fourth
# M6 track, and every other pin keeps its offset from the die's origin
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]

# shifts are whole multiples of 0.192 um, the common pitch of the M4 to M7
# tracks, so that every pin stays on its track
set ::grid 0.192
proc snap { value } {
  return [expr { round($value / $::grid) * $::grid }]
}

# released pins by edge
set table [open $::env(TME_PIN_TABLE)]
set released_x1 0.0
set released_y1 0.0
set pins {}
foreach line [split [read $table] \n] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lassign [split $line \t] name layer x0 y0 x1 y1
  set released_x1 [expr { max($released_x1, $x1) }]
  set released_y1 [expr { max($released_y1, $y1) }]
  lappend pins [list $name $layer $x0 $y0 $x1 $y1]
}
close $table
foreach pin $pins {
  lassign $pin name layer x0 y0 x1 y1
  if { $y1 >= $released_y1 - 1e-3 } {
    set edge north
  } elseif { $y0 <= 1e-3 } {
    set edge south
  } elseif { $x0 <= 1e-3 } {
    set edge west
  } else {
    set edge east
  }
  set side($name) $edge
  dict lappend ::by_edge $edge $pin
}

proc box_of { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { double($value) / $dbu } }]
}

# targets: the pixel port between the current-block macros, the result port
# under the middle, the fabric bus level with the banks' middle
set cb_x1 0.0
set cb_x0 $die_x1
set bank_y0 $die_y1
set bank_y1 0.0
set middle_x0 0.0
set middle_x1 $die_x1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  lassign [box_of $inst] x0 y0 x1 y1
  if { $master == "fakeram7_128x64" && [string match *u_cb* [$inst getName]] } {
    if { [string match *u_cb0* [$inst getName]] } {
      set cb_x1 $x1
    } else {
      set cb_x0 $x0
    }
  }
  if { $master == "fakeram_256x64" } {
    set bank_y0 [expr { min($bank_y0, $y0) }]
    set bank_y1 [expr { max($bank_y1, $y1) }]
    if { [string match *u_tw* [$inst getName]] } {
      set middle_x0 [expr { max($middle_x0, $x1) }]
    } else {
      set middle_x1 [expr { min($middle_x1, $x0) }]
    }
  }
}

# scan pins: eight core strips of equal width, as in the base
set strip [expr { ($core_x1 - $core_x0) / 8 }]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set ::scan_x(scan_in\[$chain\]) [expr { $core_x0 + ($chain + 0.5) * $strip }]
  set ::scan_x(scan_out\[$chain\]) [expr { $core_x0 + ($chain + 0.5) * $strip }]
}
set ::scan_x(scan_in\[8\]) [expr { $core_x0 + 4 }]
set ::scan_x(scan_out\[8\]) [expr { $core_x1 - 20 }]

# the ports on an edge move as one group, scan pins among them too, clamped
# so that the group stays between the scan pins around it
proc group_shift { edge target } {
  set sorted [lsort -real -index 2 [dict get $::by_edge $edge]]
  set ports [lsearch -all -inline -not -regexp -index 0 $sorted {^scan_(in|out)\[}]
  set lo [lindex $ports 0 2]
  set hi [lindex $ports end 4]
  set before -1e9
  set after 1e9
  foreach pin $sorted {
    lassign $pin name layer x0 y0 x1 y1
    if { ![info exists ::scan_x($name)] } {
      continue
    }
    if { $x1 < $lo } {
      set before [expr { max($before, $::scan_x($name)) }]
    } elseif { $x0 > $hi } {
      set after [expr { min($after, $::scan_x($name)) }]
    } else {
      unset ::scan_x($name)
    }
  }
  set shift [snap [expr { $target - ($lo + $hi) / 2 }]]
  if { $lo + $shift < $before + 0.4 } {
    set shift [expr { ceil(($before + 0.4 - $lo) / $::grid) * $::grid }]
  }
  if { $hi + $shift > $after - 0.4 } {
    utl::error FLW 825 "the $edge ports do not fit between their scan pins"
  }
  return $shift
}
set north_shift [group_shift north [expr { ($cb_x1 + $cb_x0) / 2 }]]
set south_shift [group_shift south [expr { ($middle_x0 + $middle_x1) / 2 }]]

# the fabric bus on every fourth M6 track, centred on the banks' middle. a
# gap can be left at the middle, where the banks' buses turn to the array
set bus {}
foreach pin [dict get $::by_edge west] {
  lassign $pin name layer x0 y0 x1 y1
  if { [string match fab_in_data* $name] } {
    lappend bus [list $name $y0]
  }
}
set bus [lsort -real -index 1 $bus]
set bus_pitch [expr { $::env(TME_FABRIC_TRACKS) * 0.064 }]
set bus_gap [expr { round($::env(TME_FABRIC_GAP) / 0.064) * 0.064 }]
set bus_first [lindex $bus 0 1]
set bus_span [expr { ([llength $bus] - 1) * $bus_pitch + $bus_gap }]
set bus_shift [expr { round((($bank_y0 + $bank_y1 - $bus_span) / 2 - $bus_first) / 0.064) * 0.064 }]
set rank 0
foreach item $bus {
  set name [lindex $item 0]
  set gap [expr { $rank >= [llength $bus] / 2 ? $bus_gap : 0.0 }]
  set bus_y($name) [expr { $bus_first + $bus_shift + $rank * $bus_pitch + $gap }]
  regsub {^fab_in_} $name fab_out_ twin
  set bus_y($twin) $bus_y($name)
  incr rank
}

# the pins
foreach pin $pins {
  lassign $pin name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 826 "pin $name of $::env(TME_PIN_TABLE) is not a port of this netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  if { [info exists ::scan_x($name)] } {
    set y [expr { $side($name) == "north" ? $die_y1 : 0 }]
    place_pin -pin_name $name -layer $layer -location [list $::scan_x($name) $y] -force_to_die_boundary
    continue
  }
  switch $side($name) {
    north {
      set dx $north_shift
      set dy [expr { $die_y1 - $released_y1 }]
    }
    south {
      set dx $south_shift
      set dy 0.0
    }
    west {
      set dx 0.0
      set dy [expr { [info exists bus_y($name)] ? $bus_y($name) - $y0 : 0.0 }]
    }
    east {
      set dx [expr { $die_x1 - $released_x1 }]
      set dy [expr { [info exists bus_y($name)] ? $bus_y($name) - $y0 : 0.0 }]
    }
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr { round(($x0 + $dx) * $dbu) }] \
    [expr { round(($y0 + $dy) * $dbu) }] [expr { round(($x1 + $dx) * $dbu) }] [expr { round(($y1 + $dy) * $dbu) }]
  $bpin setPlacementStatus LOCKED
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}
utl::info FLW 827 [format "pins moved: north %+.3f um, south %+.3f um, fabric bus from %.3f to %.3f um" \
  $north_shift $south_shift [expr { $bus_first + $bus_shift }] [expr { $bus_first + $bus_shift + $bus_span }]]

# every edge keeps the released order
foreach edge {north south west east} {
  set released {}
  set placed {}
  foreach pin [dict get $::by_edge $edge] {
    lassign $pin name layer x0 y0 x1 y1
    set horizontal [expr { $edge in {north south} }]
    lappend released [list $name [expr { $horizontal ? $x0 : $y0 }]]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set position [expr { $horizontal ? [$box xMin] : [$box yMin] }]
    lappend placed [list $name $position]
    set on_edge [expr { $edge == "north" ? [$box yMax] == [$die yMax] : $edge == "south" ? [$box yMin] == [$die yMin] : \
      $edge == "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax] }]
    if { !$on_edge } {
      utl::error FLW 828 "pin $name left the $edge edge"
    }
  }
  set released [lmap item [lsort -real -index 1 $released] { lindex $item 0 }]
  set placed [lmap item [lsort -integer -index 1 $placed] { lindex $item 0 }]
  if { $released != $placed } {
    utl::error FLW 829 "the $edge edge's pin order differs from the released block's"
  }
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 830 "port [$bterm getName] has no pin"
  }
}
