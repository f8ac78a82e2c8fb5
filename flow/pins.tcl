set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]

proc ports_like { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

# the window macro row and its center gap
set row_y0 $die_y1
set row_y1 0.0
set gap_x0 0.0
set gap_x1 $die_x1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set box [$inst getBBox]
  set row_y0 [expr { min($row_y0, double([$box yMin]) / $dbu) }]
  set row_y1 [expr { max($row_y1, double([$box yMax]) / $dbu) }]
  if { [string match *u_tw* [$inst getName]] } {
    set gap_x0 [expr { max($gap_x0, double([$box xMax]) / $dbu) }]
  } else {
    set gap_x1 [expr { min($gap_x1, double([$box xMin]) / $dbu) }]
  }
}
set middle [expr { ($gap_x0 + $gap_x1) / 2 }]

# the free stretch of the north band between the current-block macros
set port_x0 0.0
set port_x1 $die_x1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_128x64" } {
    continue
  }
  set box [$inst getBBox]
  if { double([$box yMax]) / $dbu < $row_y1 } {
    continue
  }
  if { double([$box xMax]) / $dbu < $middle } {
    set port_x0 [expr { max($port_x0, double([$box xMax]) / $dbu) }]
  } else {
    set port_x1 [expr { min($port_x1, double([$box xMin]) / $dbu) }]
  }
}

# scan pins: the core chains run north to south in eight strips of equal
# width, the fabric chain from the west stage to the east one
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set strip [expr { ($core_x1 - $core_x0) / 8 }]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set x [expr { $core_x0 + ($chain + 0.5) * $strip }]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x $die_y1] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x 0] -force_to_die_boundary
}
place_pin -pin_name {scan_in[8]} -layer M5 -location [list [expr { $core_x0 + 4 }] $die_y1] \
  -force_to_die_boundary
place_pin -pin_name {scan_out[8]} -layer M5 -location [list [expr { $core_x1 - 20 }] 0] \
  -force_to_die_boundary

# pixel port, core clock and reset: north, between the current-block macros
set_io_pin_constraint -pin_names [ports_like pix_*] -group -order
set_io_pin_constraint -pin_names [concat [ports_like pix_*] core_clk core_rst_n] \
  -region [format "top:%.2f-%.2f" [expr { $port_x0 + 2 }] [expr { $port_x1 - 2 }]]
set_io_pin_constraint -pin_names scan_en -region top:*

# result port and scan outputs: south
set_io_pin_constraint -pin_names [ports_like res_*] -group -order
set_io_pin_constraint -pin_names [ports_like res_*] \
  -region [format "bottom:%.2f-%.2f" [expr { $middle - 30 }] [expr { $middle + 30 }]]

# fabric bus on M6 every second track, centered on the macro row, because
# the window macros block M1 to M4 from one core edge to the other
set m6 [[ord::get_db_tech] findLayer M6]
set row_tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  if { $y >= $row_y0 * $dbu && $y <= $row_y1 * $dbu } {
    lappend row_tracks [expr { double($y) / $dbu }]
  }
}
set fabric_in [ports_like fab_in_data*]
set fabric_out [ports_like fab_out_data*]
set bus_tracks [expr { 2 * [llength $fabric_in] - 1 }]
if { $bus_tracks > [llength $row_tracks] } {
  utl::error FLW 803 "[llength $fabric_in] fabric pins need $bus_tracks M6 tracks, the macro row has [llength $row_tracks]"
}
set first [expr { ([llength $row_tracks] - $bus_tracks) / 2 }]
foreach in_pin $fabric_in out_pin $fabric_out {
  set y [lindex $row_tracks $first]
  place_pin -pin_name $in_pin -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $out_pin -layer M6 -location [list $die_x1 $y] -force_to_die_boundary
  incr first 2
}

# fabric clock and reset just above the row
set_io_pin_constraint -pin_names {fab_clk fab_rst_n} \
  -region [format "left:%.2f-%.2f" $row_y1 [expr { $row_y1 + 10 }]]

# signals stay on M7 and below
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}
