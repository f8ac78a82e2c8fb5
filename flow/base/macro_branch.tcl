# the macros' clock branch: each macro's clock pin gets two buffers of its
# own, fed from the ungated tree net whose arrival puts the pin
# TME_MACRO_EARLY ahead of its earliest launching register at the fast corner,
# where the macros' flat 50 ps hold time binds. the first buffer stands at its
# tap and drives the wire, so that the tap net gains one input pin and no wire,
# and the second stands at the pin and drives its 25 fF
set block [ord::get_db_block]
set early $::env(TME_MACRO_EARLY)
set tap_master [[ord::get_db] findMaster $::env(TME_MACRO_TAP_BUFFER)]
set pin_master [[ord::get_db] findMaster $::env(TME_MACRO_PIN_BUFFER)]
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

# the macros, each with its launching registers, found through the fan-in of
# every other input, and a buffer that drives its clock pin
set macros {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry name pin old_net gate
  set launch {}
  set inputs {}
  foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if { ![get_property $input is_register_clock] } {
      lappend inputs $input
    }
  }
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -of_objects $start]
    if { [get_property $start is_register_clock] && ![get_property $cell is_macro] && ![get_property $cell is_memory] } {
      lappend launch $start
    }
  }
  if { [llength $launch] == 0 } {
    utl::error FLW 882 "macro branch: no launching register found for $name"
  }
  set buffer [odb::dbInst_create $block $tap_master macro_clock_buffer_$index]
  set wire [odb::dbNet_create $block macro_clock_wire_$index]
  $wire setSigType CLOCK
  [$buffer findITerm Y] connect $wire
  set pin_buffer [odb::dbInst_create $block $pin_master macro_clock_pin_buffer_$index]
  set macro_term [[$block findInst $name] findITerm $pin]
  if { $gate == "" } {
    [$pin_buffer findITerm A] connect $wire
  } else {
    # the wire feeds the gate beside the pin, and the pin buffer sits between
    # the gate and the pin
    [[$block findInst $gate] findITerm CLK] connect $wire
    set gated [$macro_term getNet]
    $macro_term disconnect
    [$pin_buffer findITerm A] connect $gated
  }
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$pin_buffer findITerm Y] connect $net
  $macro_term connect $net
  set pin_box [[[$block findInst $name] findITerm $pin] getBBox]
  set pin_place [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
  $pin_buffer setLocation [expr { [lindex $pin_place 0] - 2000 }] [lindex $pin_place 1]
  $pin_buffer setPlacementStatus PLACED
  lappend macros [list $name $pin $buffer $launch $pin_place $pin_buffer]
  incr index
}

proc earliest_launch { launch } {
  set times {}
  foreach start $launch {
    set time [rise_arrival $start]
    if { $time != "" } {
      lappend times $time
    }
  }
  return [tcl::mathfunc::min {*}$times]
}

proc hang { buffer tap } {
  lassign $tap net driver time place
  set input [$buffer findITerm A]
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation [lindex $place 0] [lindex $place 1]
  $buffer setPlacementStatus PLACED
}

# two passes: the first hangs every buffer, the second aims each macro again
# with the registers' arrivals that the whole branch gives
set chosen [dict create]
for { set pass 1 } { $pass <= 2 } { incr pass } {
  foreach macro $macros {
    lassign $macro name pin buffer launch pin_place pin_buffer
    set target [expr { [earliest_launch $launch] - $early }]
    set aim $target
    set tried {}
    set best ""
    for { set round 0 } { $round < 8 } { incr round } {
      set next ""
      set next_cost 1e9
      foreach tap $taps {
        if { [lsearch -exact $tried [lindex $tap 1]] >= 0 } {
          continue
        }
        # among taps of like arrival the nearest, at 0.05 ps a micron
        set place [lindex $tap 3]
        set distance [expr { (abs([lindex $place 0] - [lindex $pin_place 0]) + abs([lindex $place 1] - [lindex $pin_place 1])) / 1000.0 }]
        set cost [expr { abs([lindex $tap 2] - $aim) + 0.05 * $distance }]
        if { $cost < $next_cost } {
          set next_cost $cost
          set next $tap
        }
      }
      if { $next == "" } {
        break
      }
      lappend tried [lindex $next 1]
      hang $buffer $next
      estimate_parasitics -placement
      set error [expr { [rise_arrival [get_pins $name/$pin]] - $target }]
      # late of the aim costs hold at the macro's inputs, early only setup
      # margin, so a late tap is taken only if none lands within 4 ps early
      set score [expr { $error > 0 ? 4.0 + $error : -$error }]
      if { $best == "" || $score < [lindex $best 1] } {
        set best [list $next $score $error]
      }
      if { $error <= 0.0 && $error >= -4.0 } {
        break
      }
      set aim [expr { $aim - $error }]
    }
    hang $buffer [lindex $best 0]
    dict set chosen $name [list [lindex $best 0] $target [lindex $best 2]]
  }
  estimate_parasitics -placement
}

foreach macro $macros {
  lassign $macro name pin buffer launch pin_place pin_buffer
  lassign [dict get $chosen $name] tap target error
  set_dont_touch [get_cells [list [$buffer getName] [$pin_buffer getName]]]
  utl::info FLW 883 [format "macro branch: %s from %s, earliest launch %.1f ps, clock %.1f ps, aim %.1f ps, off by %+.1f ps" \
    $name [lindex $tap 1] [earliest_launch $launch] [rise_arrival [get_pins $name/$pin]] $target \
    [expr { [rise_arrival [get_pins $name/$pin]] - $target }]]
}
global_connect
estimate_parasitics -placement
