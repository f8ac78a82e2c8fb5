# the macros' clock branch: each macro's clock pin gets a buffer of its own,
# fed from the ungated tree net whose arrival puts the pin TME_MACRO_EARLY
# ahead of the mean of its launching registers at the fast corner, where the
# macros' flat 50 ps hold time binds
set block [ord::get_db_block]
set early $::env(TME_MACRO_EARLY)
set buffer_master [[ord::get_db] findMaster $::env(TME_MACRO_BUFFER)]
set corner fast

proc rise_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if { ![regexp {\(core_clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2 }]
}

# ungated nets of the register tree, each with its driver's output arrival
proc tree_taps { net } {
  set taps {}
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    set next [$output getNet]
    if { $next == "NULL" } {
      continue
    }
    lappend taps [list $next [$inst getName]/Y]
    lappend taps {*}[tree_taps $next]
  }
  return $taps
}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list [expr { $x + [[$inst getMaster] getWidth] / 2 }] [expr { $y + [[$inst getMaster] getHeight] / 2 }]]
}

estimate_parasitics -placement
set root [[$block findBTerm core_clk] getNet]
set taps {}
foreach tap [tree_taps $root] {
  lassign $tap net driver
  set time [rise_arrival [get_pins $driver]]
  if { $time != "" } {
    lappend taps [list $net $driver $time [location [[$block findITerm $driver] getInst]]]
  }
}
utl::info FLW 881 "macro branch: [llength $taps] ungated tree nets to tap"

set index 0
foreach entry $::macro_clock_pins {
  lassign $entry name pin old_net
  set macro [$block findInst $name]

  # launching registers, found through the fan-in of every other input
  set launch {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { [get_property $start is_register_clock] } {
      set time [rise_arrival $start]
      if { $time != "" } {
        lappend launch $time
      }
    }
  }
  if { [llength $launch] == 0 } {
    utl::error FLW 882 "macro branch: no launching register found for $name"
  }
  set target [expr { [tcl::mathop::+ {*}$launch] / [llength $launch] - $early }]

  # the buffer, beside the macro's clock pin
  set term [$macro findITerm $pin]
  set pin_box [$term getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $term connect $net
  $buffer setLocation [expr { $pin_x - 2000 }] $pin_y
  $buffer setPlacementStatus PLACED

  # the tap: try the nearest net for each arrival, then step to an earlier or
  # later one by the error that the timer gives
  set aim [expr { $target - 10.0 }]
  set chosen ""
  set tried {}
  for { set round 0 } { $round < 8 } { incr round } {
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap tap_net driver time place
      if { [lsearch -exact $tried $driver] >= 0 } {
        continue
      }
      set distance [expr { (abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)) / 1000.0 }]
      # about 0.2 ps of wire a micron at the fast corner
      set cost [expr { abs($time + 0.2 * $distance - $aim) }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $tap
      }
    }
    if { $best == "" } {
      break
    }
    lassign $best tap_net driver time place
    lappend tried $driver
    set input [$buffer findITerm A]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $tap_net
    estimate_parasitics -placement
    set arrival [rise_arrival [get_pins $name/$pin]]
    set error [expr { $arrival - $target }]
    if { $chosen == "" || abs($error) < abs([lindex $chosen 1]) } {
      set chosen [list $best $error $arrival]
    }
    if { abs($error) <= 4.0 } {
      break
    }
    set aim [expr { $aim - $error }]
  }
  lassign $chosen best error arrival
  lassign $best tap_net driver
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $tap_net
  set_dont_touch [get_cells [$buffer getName]]
  utl::info FLW 883 [format "macro branch: %s from %s, launch mean %.1f ps, clock %.1f ps, aim %.1f ps, off by %+.1f ps" \
    $name $driver [expr { $target + $early }] $arrival $target $error]
  incr index
}
global_connect
estimate_parasitics -placement
