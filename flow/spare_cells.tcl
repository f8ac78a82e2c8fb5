set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one cluster: its cells, and the tie cell on each input
set cluster_cells {
  flop  SDFHx1_ASAP7_75t_R   2
  nand  NAND2x1_ASAP7_75t_L  2
  nor   NOR2x1_ASAP7_75t_L   2
  inv   INVx2_ASAP7_75t_L    2
  ao    AO22x1_ASAP7_75t_L   1
  aoi   AOI22x1_ASAP7_75t_L  1
  xor   XOR2x1_ASAP7_75t_L   1
  buf   BUFx6f_ASAP7_75t_L   1
}
set tied_high {nor aoi xor}
set cluster_width [expr { round(2.7 * $dbu) }]
set cluster_height [expr { round(4 * 0.27 * $dbu) }]

# base grid of 27 um over the core, and a grid of half that pitch where the
# control units' and the disparity read path's registers gather
set pitch [expr { round(6.75 * $dbu) }]
set base_step 4
set base_offset 2
set dense_step 2
set dense_offset 1
set dense_registers 10
set dense_units {u_ctrl u_cost u_result u_loader u_tbank u_dbank u_dw0 u_dw1 u_dw2 u_dw3}
if { [info exists ::env(TME_SPARE_UNITS)] } {
  set dense_units $::env(TME_SPARE_UNITS)
}

# keep-outs: macros with the flow's halo, blockages and fences
set halo [expr { round(1.08 * $dbu) }]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
# and the mouths of the window row's channels, 10 um into each channel and 10 um out of it, where the read
# buses and the macros' hold buffers already crowd the routing
set reach [expr { round(10 * $dbu) }]
set window {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    lappend window [$inst getBBox]
  }
}
set window [lsort -command { apply {{a b} { expr { [$a xMin] - [$b xMin] }}} } $window]
foreach left [lrange $window 0 end-1] right [lrange $window 1 end] {
  if { [$right xMin] - [$left xMax] < $dbu } {
    continue
  }
  foreach edge [list [$left yMin] [$left yMax]] {
    lappend keepouts [list [$left xMax] [expr { $edge - $reach }] [$right xMin] [expr { $edge + $reach }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if { [$region getRegionType] != "EXCLUSIVE" } {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# registers of the dense units, by tile of the dense grid
set tile [expr { $pitch * $dense_step }]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  if { $unit ni $dense_units || ![[$inst getMaster] isSequential] } {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr { ($x - [$core xMin]) / $tile }],[expr { ($y - [$core yMin]) / $tile }]
  incr registers($key)
}

set sites {}
set columns [expr { ([$core xMax] - [$core xMin]) / $pitch }]
set rows [expr { ([$core yMax] - [$core yMin]) / $pitch }]
for {set column 0} {$column <= $columns} {incr column} {
  for {set row 0} {$row <= $rows} {incr row} {
    if { $column % $base_step == $base_offset && $row % $base_step == $base_offset } {
      lappend sites [list $column $row $base_step]
    } elseif { $column % $dense_step == $dense_offset && $row % $dense_step == $dense_offset } {
      set key [expr { $column / $dense_step }],[expr { $row / $dense_step }]
      if { [info exists registers($key)] && $registers($key) >= $dense_registers } {
        lappend sites [list $column $row $dense_step]
      }
    }
  }
}

# the registers behind the pixel port's valid and the result port's ready have the least setup to spare,
# since the port budgets take 400 to 450 ps of the cycle, so each set gets a cluster at its centre
set used {}
foreach site $sites {
  lappend used [lindex $site 0],[lindex $site 1]
}
foreach port {pix_valid res_ready} {
  set x 0
  set y 0
  set count 0
  foreach cell [get_fanout -from [get_ports $port] -endpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst != "NULL" && [[$inst getMaster] isSequential] } {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 861 "spare cells: no register behind $port"
  }
  set column [expr { round(double($x / $count - [$core xMin]) / $pitch) }]
  set row [expr { round(double($y / $count - [$core yMin]) / $pitch) }]
  while { "$column,$row" in $used } {
    incr column
  }
  lappend used $column,$row
  lappend sites [list $column $row $dense_step]
}

# offsets from a grid point, nearest first, on a lattice of two rows by ten sites
set row_height [expr { round(0.27 * $dbu) }]
set site_width [expr { round(0.054 * $dbu) }]
set step_x [expr { 10 * $site_width }]
set step_y [expr { 2 * $row_height }]
foreach span [list $base_step $dense_step] {
  set reach [expr { $span * $pitch / 2 }]
  set keyed {}
  for {set dx [expr { -$reach / $step_x * $step_x }]} {$dx <= $reach} {incr dx $step_x} {
    for {set dy [expr { -$reach / $step_y * $step_y }]} {$dy <= $reach} {incr dy $step_y} {
      lappend keyed [list [expr { abs($dx) + abs($dy) }] $dx $dy]
    }
  }
  set offsets($span) [lsort -integer -index 0 $keyed]
}

# clusters, each at the nearest clear place to its grid point within the grid's tile. with TME_SPARE_REACH set, a
# second pass adds one at the nearest dense grid point to any register of the dense units that the first left
# farther than that many um from every cluster
set passes [expr { [info exists ::env(TME_SPARE_REACH)] ? 2 : 1 }]
set reach_target [expr { $passes > 1 ? round($::env(TME_SPARE_REACH) * $dbu) : 0 }]
set placed 0
set moved 0
set added 0
set clusters {}
set pending $sites
for {set pass 0} {$pass < $passes} {incr pass} {
  foreach site $pending {
    lassign $site column row span
    set center_x [expr { [$core xMin] + $column * $pitch - $cluster_width / 2 }]
    set center_y [expr { [$core yMin] + $row * $pitch - $cluster_height / 2 }]
    set found 0
    foreach offset $offsets($span) {
      lassign $offset distance dx dy
      set x0 [expr { [$core xMin] + ($center_x + $dx - [$core xMin]) / $site_width * $site_width }]
      set y0 [expr { [$core yMin] + ($center_y + $dy - [$core yMin]) / $row_height * $row_height }]
      set x1 [expr { $x0 + $cluster_width }]
      set y1 [expr { $y0 + $cluster_height }]
      if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
        continue
      }
      set clear 1
      foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if { $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 } {
          set clear 0
          break
        }
      }
      if { $clear } {
        set found 1
        break
      }
    }
    if { !$found } {
      continue
    }
    if { $distance > 0 } {
      incr moved
    }
    set prefix [format "spare_%02d_%02d" $column $row]

    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie_low]
    set high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${prefix}_tie_high]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net
    set insts [list $low $high]

    foreach {kind master count} $cluster_cells {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$index]
        set tie [expr { $kind in $tied_high ? $high_net : $low_net }]
        foreach term [$inst getITerms] {
          if { [$term isInputSignal] } {
            $term connect $tie
          }
        }
        lappend insts $inst
      }
    }

    # rows filled from the west; the legalizer spreads them
    set x $x0
    set y $y0
    foreach inst $insts {
      set width [[$inst getMaster] getWidth]
      if { $x + $width > $x0 + $cluster_width } {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x $width
    }

    foreach inst $insts {
      if { ![[$inst getMaster] isSequential] } {
        $inst setDoNotTouch 1
      }
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    lappend clusters [list $x0 $y0]
    incr placed
  }

  set pending {}
  if { $pass + 1 == $passes } {
    continue
  }
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if { $unit ni $dense_units || ![[$inst getMaster] isSequential] } {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest [expr { 2 * ([$core xMax] - [$core xMin] + [$core yMax] - [$core yMin]) }]
    foreach cluster $clusters {
      lassign $cluster cx cy
      set nearest [expr { min($nearest, abs($x - $cx) + abs($y - $cy)) }]
    }
    if { $nearest <= $reach_target } {
      continue
    }
    set column [expr { ($x - [$core xMin]) / $tile * $dense_step + $dense_offset }]
    set row [expr { ($y - [$core yMin]) / $tile * $dense_step + $dense_offset }]
    if { "$column,$row" in $used } {
      continue
    }
    lappend used $column,$row
    lappend pending [list $column $row $dense_step]
    incr added
  }
}
global_connect
utl::info FLW 860 "spare cells: $placed clusters of [expr { [llength $cluster_cells] / 3 + 2 }] kinds,\
  $added of them for reach, $moved off their grid point, [expr { [llength $sites] + $added - $placed }] grid points without room"
