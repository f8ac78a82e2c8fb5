set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

proc macros_like { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 861 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

proc place { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

# window row: the base's row, now sixteen macros in eight facing pairs. macros 2k and 2k+1 hold the two halves
# of the base's word k, so each pair shares its column and write enable and faces across its own channel. the
# channels take the whole width left by the macros, rounded down to the site, and the rest stays between
# the banks
set window_width 8.36
set window_height 42.0
set north_band 25.0
set site 0.054

set row_y [snap_down [expr { $core_y1 - $north_band - $window_height }] 2.16]
set row_top [expr { $row_y + $window_height }]
set channel [snap_down [expr { (($core_x1 - $core_x0) - 16 * $window_width) / 8 }] $site]
set gap [expr { ($core_x1 - $core_x0) - 16 * $window_width - 8 * $channel }]
utl::info FLW 862 [format "window row at y = %.2f um, channels %.3f um, gap between the banks %.3f um" \
  $row_y $channel $gap]

set x $core_x0
foreach {west east} {u_tw0 u_tw1 u_tw2 u_tw3 u_tw4 u_tw5 u_tw6 u_tw7 u_dw0 u_dw1 u_dw2 u_dw3 u_dw4 u_dw5 u_dw6 u_dw7} {
  place [macros_like fakeram7_256x32 *${west}.*] $x $row_y MY
  set x [expr { $x + $window_width + $channel }]
  place [macros_like fakeram7_256x32 *${east}.*] $x $row_y R0
  set x [expr { $x + $window_width }]
  if { $east == "u_tw7" } {
    set x [expr { $x + $gap }]
  }
}

# current blocks, neighbor line, bank address registers and pass-through stages in the base's places, which the
# pixel and fabric pins of the released block were placed against
set block_width 16.72
set block_height 21.6
set bank_y0 [expr { $row_top + 1.08 }]
set bank_y1 [expr { $bank_y0 + 5.4 }]
set tbank_x [expr { $core_x0 + 41.44 }]
set dbank_x [expr { $core_x1 - 41.44 }]
set block_y [snap_down [expr { $core_y1 - $block_height }] 2.16]
set block_x0 [expr { $tbank_x + 4.32 + 1.08 }]
set block_x1 [expr { $dbank_x - 4.32 - 1.08 - $block_width }]
place [macros_like fakeram7_128x64 *u_cb0*] $block_x0 $block_y MY
place [macros_like fakeram7_128x64 *u_cb1*] $block_x1 $block_y R0

set line_y [expr { ceil(($core_y0 - 1e-6) / 2.16) * 2.16 }]
place [macros_like fakeram7_128x64 *u_nl*] [expr { $core_x1 - $block_width }] $line_y R0

create_blockage -soft -region [list $block_x0 $row_top [expr { $block_x0 + $block_width }] $core_y1]
create_blockage -soft -region [list $block_x1 $row_top [expr { $block_x1 + $block_width }] $core_y1]

proc register_group { name insts x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 863 "$name: [llength $insts] cells in\
    [format {%.2f %.2f %.2f %.2f} $x0 $y0 $x1 $y1]"
}

proc registers_of { cells } {
  set insts {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst != "NULL" && [[$inst getMaster] isSequential] } {
      lappend insts $inst
    }
  }
  return $insts
}

set stage_in [registers_of [get_fanout -from [get_ports fab_in_data*] -endpoints_only -only_cells]]
set stage_out [registers_of [get_fanin -to [get_ports fab_out_data*] -startpoints_only -only_cells]]

set stage_height 10.8
set stage_width [expr { ceil([llength $stage_in] * 1.35 * 0.27 / 0.5 / $stage_height) }]
set stage_y0 [expr { $row_top + 1.08 }]
set stage_y1 [expr { $stage_y0 + $stage_height }]
register_group fabric_in $stage_in $core_x0 $stage_y0 [expr { $core_x0 + $stage_width }] $stage_y1
register_group fabric_out $stage_out [expr { $core_x1 - $stage_width }] $stage_y0 $core_x1 $stage_y1

proc bank_cells { pattern } {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend insts $inst
    }
  }
  return $insts
}

register_group temporal_bank [bank_cells *u_tbank*] [expr { $tbank_x - 4.32 }] $bank_y0 \
  [expr { $tbank_x + 4.32 }] $bank_y1
register_group disparity_bank [bank_cells *u_dbank*] [expr { $dbank_x - 4.32 }] $bank_y0 \
  [expr { $dbank_x + 4.32 }] $bank_y1

set reserve [odb::dbRegion_create $block disparity_reserve]
$reserve setRegionType EXCLUSIVE
odb::dbBox_create $reserve [expr { round(($dbank_x + 4.32) * $dbu) }] [expr { round($bank_y0 * $dbu) }] \
  [expr { round(($dbank_x + 17.28) * $dbu) }] [expr { round($bank_y1 * $dbu) }]
odb::dbGroup_create $reserve disparity_reserve
