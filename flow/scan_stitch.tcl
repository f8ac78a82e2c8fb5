set block [ord::get_db_block]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_x { port } {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# serpentine through bands 2.7 um deep: rows from the top where the group
# is taller than wide, else columns from the west
proc serpentine { insts } {
  set band [expr { round(2.7 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set xs [lmap inst $insts { lindex [center $inst] 0 }]
  set ys [lmap inst $insts { lindex [center $inst] 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    if { $height > $width } {
      set lane [expr { -($y / $band) }]
      set along [expr { $lane % 2 ? -$x : $x }]
    } else {
      set lane [expr { $x / $band }]
      set along [expr { $lane % 2 ? $y : -$y }]
    }
    lappend keyed [list $lane $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc new_buffer { name location } {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net { inst } {
  set block [ord::get_db_block]
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# scan_in -> buffer -> SI ... QN -> SI ... QN -> buffer -> scan_out
proc stitch { index insts } {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]

  # the outputs are tied low until stitched
  foreach pin [$out_net getITerms] {
    set tie [$pin getInst]
    $pin disconnect
    set used 0
    foreach term [$tie getITerms] {
      if { [$term getSigType] == "SIGNAL" && [$term getNet] != "NULL" } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $tie
    }
  }

  set first [lindex $insts 0]
  set buffer [new_buffer "scan_in_buffer_$index" [center $first]]
  [$buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $net
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set buffer [new_buffer "scan_out_buffer_$index" [center [lindex $insts end]]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}

proc gated { inst } {
  foreach term [[[$inst findITerm CLK] getNet] getITerms] {
    if { [$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc distance { inst x y } {
  lassign [center $inst] inst_x inst_y
  return [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
}

# chains by clock: a clock's scan flops are cut into strips of equal count
# from west to east, and each strip is matched to its scan pins by position
set chains {}
set index 0
foreach {clock count} [list core_clk $::env(TME_SCAN_CHAINS_CORE) fab_clk $::env(TME_SCAN_CHAINS_FAB)] {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops [list [lindex [center $inst] 0] $inst]
    }
  }
  set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]

  set ports {}
  for { set chain $index } { $chain < $index + $count } { incr chain } {
    lappend ports [list [pin_x "scan_in\[$chain\]"] $chain]
  }
  set ports [lmap item [lsort -integer -index 0 $ports] { lindex $item 1 }]

  # each chain ends on the flop nearest its scan output that the synchronous
  # reset clears, or the scan output is unknown after reset. synthesis names
  # such a flop $_SDFF_ or $_SDFFE_, where reset wins over the enable; it
  # must not sit behind a clock gate, which may be shut during reset
  set cleared {}
  foreach inst $flops {
    if { [regexp {\$_SDFFE?_} [$inst getName]] && ![gated $inst] } {
      lappend cleared $inst
    }
  }
  set ends {}
  foreach chain $ports {
    set out_x [pin_x "scan_out\[$chain\]"]
    set best ""
    foreach inst $cleared {
      if { $inst ni $ends && ($best == "" || [distance $inst $out_x 0] < [distance $best $out_x 0]) } {
        set best $inst
      }
    }
    if { $best == "" } {
      utl::error FLW 822 "no register cleared by reset is left to end scan chain $chain"
    }
    lappend ends $best
  }
  set rest {}
  foreach inst $flops {
    if { $inst ni $ends } {
      lappend rest $inst
    }
  }
  set flops $rest

  set total [llength $flops]
  for { set strip 0 } { $strip < $count } { incr strip } {
    set first [expr { $strip * $total / $count }]
    set last [expr { ($strip + 1) * $total / $count - 1 }]
    set chain [lindex $ports $strip]
    set order [concat [serpentine [lrange $flops $first $last]] [lindex $ends $strip]]
    stitch $chain $order
    lappend chains $chain $clock $order
  }
  incr index $count
}

global_connect

# the chain list, for the shift simulation and the floorplan check
set out [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $out "chain\tclock\tposition\tinstance"
foreach {chain clock order} $chains {
  set position 0
  foreach inst $order {
    puts $out "$chain\t$clock\t$position\t[$inst getName]"
    incr position
  }
  utl::info FLW 820 "scan chain $chain on $clock: [llength $order] flops"
}
close $out

set unstitched 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL" } {
    incr unstitched
  }
}
if { $unstitched > 0 } {
  utl::error FLW 821 "$unstitched scan flops are on no chain"
}
