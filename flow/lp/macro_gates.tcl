# each macro's clock gate sits in the row beside the macro's clock pin, fixed before placement, so that the gated
# clock is one short wire and the gate's arrival can be judged against the registers'
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc overlaps_placed { boxes x0 y0 x1 y1 } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 } {
      return 1
    }
  }
  return 0
}

set placed 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set pin NULL
  foreach term [$net getITerms] {
    if { [string match fakeram* [[[$term getInst] getMaster] getName]] } {
      set pin $term
    }
  }
  if { $pin == "NULL" } {
    continue
  }

  # the macro's clock pin is on one side edge; the gate goes on that side
  set macro [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set west [expr { abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax]) }]
  set width [[$inst getMaster] getWidth]
  set reach [expr { 6 * $dbu }]
  set boxes {}
  foreach other [$block getInsts] {
    if { $other == $inst || ![$other isPlaced] } {
      continue
    }
    set box [$other getBBox]
    if { [$box xMax] > $pin_x - $reach && [$box xMin] < $pin_x + $reach && [$box yMax] > $pin_y - $reach \
      && [$box yMin] < $pin_y + $reach } {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # nearest free site in the nearest rows beside that edge, stepping away from the macro
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) > 2 * $dbu } {
      continue
    }
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    for { set step 0 } { $step < 40 } { incr step } {
      if { $west } {
        set x [expr { [$box xMax] - $width - $step * $site }]
        if { $x > [$macro xMin] || $x < [$box xMin] } {
          break
        }
      } else {
        set x [expr { [$box xMin] + $step * $site }]
        if { $x + $width < [$macro xMax] || $x + $width > [$box xMax] } {
          break
        }
      }
      if { [overlaps_placed $boxes $x $y [expr { $x + $width }] [expr { $y + [$box dy] }]] } {
        continue
      }
      set distance [expr { abs($x + $width / 2 - $pin_x) + abs($y + [$box dy] / 2 - $pin_y) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $x $y [$row getOrient]]
      }
      break
    }
  }
  if { $best == {} } {
    utl::error FLW 851 "no free site beside the clock pin of [[$pin getInst] getName] for [$inst getName]"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 852 [format "macro clock gate %s at (%.3f %.3f), %.2f um from the clock pin of %s" [$inst getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { double($distance) / $dbu }] [[$pin getInst] getName]]
  incr placed
}
set macros 0
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    incr macros
  }
}
if { $placed != $macros } {
  utl::error FLW 853 "$placed macro clock gates placed, the design has $macros macros"
}
