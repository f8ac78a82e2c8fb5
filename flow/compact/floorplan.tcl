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
    utl::error FLW 821 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# macros sit on multiples of 2.16 um in y, where rows and M4 tracks meet
proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

proc place { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

# window banks: a block of two pairs at each side edge, each pair facing
# across one channel that runs the height of the bank. the pairs stand one
# macro grid step apart: abutting, the supply pins along their facing edges
# broke the M4 spacing rule, and the gap adds M2 and M4 tracks across the
# bank where its buses turn toward the array
set window_width 16.72
set window_height 42.0
set block_width 16.72
set block_height 21.6
set channel 8.0
set pair_gap 2.16
set bank_width [expr { 2 * $window_width + $channel }]

set bank_y [expr { round((($core_y0 + $core_y1) / 2 - $window_height - $pair_gap / 2) / 2.16) * 2.16 }]
set upper_y [expr { $bank_y + $window_height + $pair_gap }]
set bank_middle [expr { ($bank_y + $upper_y + $window_height) / 2 }]
set west_x $core_x0
set east_x [expr { $core_x1 - $bank_width }]

foreach {bank x} [list t $west_x d $east_x] {
  foreach {west east y} [list ${bank}w0 ${bank}w1 $upper_y ${bank}w2 ${bank}w3 $bank_y] {
    place [macros_like fakeram_256x64 *u_${west}*] $x $y MY
    place [macros_like fakeram_256x64 *u_${east}*] [expr { $x + $window_width + $channel }] $y R0
  }
}
set middle_x0 [expr { $west_x + $bank_width }]
set middle_x1 $east_x

# current blocks at the top of the middle, against the banks, with their
# pins toward the loader and the pixel port between them
set block_y [snap_down [expr { $core_y1 - $block_height }] 2.16]
place [macros_like fakeram7_128x64 *u_cb0*] $middle_x0 $block_y MY
place [macros_like fakeram7_128x64 *u_cb1*] [expr { $middle_x1 - $block_width }] $block_y R0

# neighbor line at the bottom of the middle, against the disparity bank
set line_y [expr { ceil(($core_y0 - 1e-6) / 2.16) * 2.16 }]
place [macros_like fakeram7_128x64 *u_nl*] [expr { $middle_x1 - $block_width }] $line_y R0

# the strips above the current-block macros are too thin for logic
foreach x [list $middle_x0 [expr { $middle_x1 - $block_width }]] {
  create_blockage -soft -region [list $x [expr { $block_y + $block_height }] [expr { $x + $block_width }] $core_y1]
}

# pass-through stages in columns just inside the middle's west and east
# edges, as tall as the fabric pins, which stand on every fourth M6 track
# across the banks' middle, so that each wire keeps its own track from the
# pin to its stage. a gap of 4 um to the bank's halo is left for the read
# and write buses that land there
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
  utl::info FLW 822 "$name: [llength $insts] cells in\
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

set stage_height [expr { [llength $stage_in] * $::env(TME_FABRIC_TRACKS) * 0.064 + $::env(TME_FABRIC_GAP) }]
set stage_width 4.32
set stage_y0 [expr { $bank_middle - $stage_height / 2 }]
set stage_y1 [expr { $stage_y0 + $stage_height }]
set stage_gap [expr { 1.08 + 4.0 }]
register_group fabric_in $stage_in [expr { $middle_x0 + $stage_gap }] $stage_y0 \
  [expr { $middle_x0 + $stage_gap + $stage_width }] $stage_y1
register_group fabric_out $stage_out [expr { $middle_x1 - $stage_gap - $stage_width }] $stage_y0 \
  [expr { $middle_x1 - $stage_gap }] $stage_y1
