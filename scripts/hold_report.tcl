source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr { [info exists ::env(TME_HOLD_DB)] ? $::env(TME_HOLD_DB) : "6_final.odb" }]
read_db $::env(RESULTS_DIR)/$database
set ::clock_tree_built 1
read_sdc $::env(TME_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if { [design_is_routed] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/hold_report.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# a hold buffer is a buffer that hold repair inserted, found by the name the
# resizer gives it
proc is_hold_buffer { inst } {
  return [expr { [string match hold* [$inst getName]] && [[$inst getMaster] getType] == "CORE" }]
}

# the sinks at the end of a chain of hold buffers
proc chain_sinks { inst } {
  set sinks {}
  set out [$inst findITerm Y]
  set net [$out getNet]
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      continue
    }
    set load [$term getInst]
    if { [is_hold_buffer $load] } {
      lappend sinks {*}[chain_sinks $load]
    } else {
      lappend sinks $term
    }
  }
  return $sinks
}

# hold buffers by the kind of pin they serve
set classes {macro_input scan_link pass_through other}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set dbu [$block getDbUnitsPerMicron]
set by_unit {}
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
  # a buffer that serves a macro counts there, one that serves only scan
  # inputs counts as a scan link
  set macro 0
  set scan 0
  set passing 0
  set sinks [chain_sinks $inst]
  foreach term $sinks {
    set load [$term getInst]
    if { [[$load getMaster] isBlock] } {
      incr macro
    } elseif { [[$term getMTerm] getName] == "SI" } {
      incr scan
    } elseif { [string match u_passthru* [$load getName]] } {
      incr passing
    }
  }
  if { $macro > 0 } {
    set class macro_input
  } elseif { $scan == [llength $sinks] } {
    set class scan_link
  } elseif { $passing > 0 } {
    set class pass_through
  } else {
    set class other
  }
  incr count($class)
  foreach term $sinks {
    set unit [lindex [split [[$term getInst] getName] .] 0]
    dict incr by_unit "$class $unit"
  }
  set master [$inst getMaster]
  set area($class) [expr { $area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set total 0
foreach class $classes {
  puts [format "hold_buffers %-12s %6d cells %8.1f um2" $class $count($class) $area($class)]
  incr total $count($class)
}
puts [format "hold_buffers %-12s %6d cells" total $total]
foreach {key sinks} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts [format "hold_sinks   %-30s %6d pins" $key $sinks]
}
puts [format "cells %d" [llength [$block getInsts]]]

# the channel mouths: the ends of each channel between window macros, 10 um
# into the channel and 10 um out of it
set window {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set box [$inst getBBox]
    lappend window [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set window [lsort -integer -index 0 $window]
set reach [expr { 10 * $dbu }]
set mouths {}
foreach left [lrange $window 0 end-1] right [lrange $window 1 end] {
  set x0 [lindex $left 1]
  set x1 [lindex $right 0]
  if { $x1 - $x0 < $dbu } {
    continue
  }
  foreach y [list [lindex $left 2] [lindex $left 3]] {
    lappend mouths [list $x0 [expr { $y - $reach }] $x1 [expr { $y + $reach }]]
  }
}
set mouth_area 0.0
foreach mouth $mouths {
  lassign $mouth x0 y0 x1 y1
  set mouth_area [expr { $mouth_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu }]
}
set mouth_cells 0
set mouth_cell_area 0.0
set mouth_hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach mouth $mouths {
    lassign $mouth x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      incr mouth_cells
      set mouth_cell_area [expr { $mouth_cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
      if { [is_hold_buffer $inst] } {
        incr mouth_hold
      }
      break
    }
  }
}
puts [format "channel_mouths %d mouths %.1f um2, %d cells %.1f um2 (%.1f%%), %d hold buffers" [llength $mouths] \
  $mouth_area $mouth_cells $mouth_cell_area [expr { 100 * $mouth_cell_area / $mouth_area }] $mouth_hold]

# clock arrival at each macro's clock pin against the registers that drive its
# inputs, at the fast corner, where hold binds
proc rise_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\(core_clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2 }]
}

set corner fast
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set macro_arrival [rise_arrival $clock_pin $corner]
  set launch {}
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if { [get_full_name $pin] == [get_full_name $clock_pin] } {
      continue
    }
    set path [find_timing_paths -path_delay min -to $pin -scene $corner]
    if { [llength $path] == 0 } {
      continue
    }
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
    set start [get_property $path startpoint]
    set start_cell [get_cells -of_objects $start]
    foreach register_clock [get_pins -of_objects $start_cell -filter "is_register_clock"] {
      set time [rise_arrival $register_clock $corner]
      if { $time != "" } {
        lappend launch $time
      }
    }
  }
  if { [llength $launch] == 0 } {
    puts [format "macro %-28s clock %6.1f ps, no launching register found" $name $macro_arrival]
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$launch] / [llength $launch] }]
  puts [format "macro %-28s %s clock %6.1f ps, launch min %6.1f mean %6.1f max %6.1f, macro minus launch %+6.1f, worst hold %+6.1f ps" \
    $name $corner $macro_arrival [tcl::mathfunc::min {*}$launch] $mean [tcl::mathfunc::max {*}$launch] \
    [expr { $macro_arrival - $mean }] $worst]
}

# the worst hold path into a macro, stage by stage
set macro_inputs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
report_checks -path_delay min -to $macro_inputs -scene fast -format full_clock_expanded -fields {cap slew} -digits 1
foreach {check corner} {min fast min slow max slow} {
  set slacks [lmap path [find_timing_paths -path_delay $check -scene $corner] { get_property $path slack }]
  puts [format "worst %s %s %.1f ps" $check $corner [tcl::mathfunc::min {*}$slacks]]
}

# clock arrival at the capturing flop minus the launching one, on every scan
# link, with and without hold buffers
proc rise_arrival_any { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\((?:core|fab)_clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2 }]
}
proc driver_flop { term } {
  while { 1 } {
    set net [$term getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "" || ![is_hold_buffer $driver] } {
      return $driver
    }
    set term [$driver findITerm A]
  }
}
foreach kind {buffered direct} {
  foreach bin {low mid high} {
    set links($kind,$bin) 0
  }
}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || [$si getNet] == "NULL" } {
    continue
  }
  set source [driver_flop $si]
  if { $source == "" || ![string match SDFH* [[$source getMaster] getName]] } {
    continue
  }
  set kind direct
  foreach other [[$si getNet] getITerms] {
    if { [$other isOutputSignal] && [is_hold_buffer [$other getInst]] } {
      set kind buffered
    }
  }
  set capture [rise_arrival_any [get_pins [$inst getName]/CLK] fast]
  set launch [rise_arrival_any [get_pins [$source getName]/CLK] fast]
  if { $capture == "" || $launch == "" } {
    continue
  }
  set skew [expr { $capture - $launch }]
  set bin [expr { $skew < 0 ? "low" : ($skew < 8 ? "mid" : "high") }]
  incr links($kind,$bin)
}
foreach kind {buffered direct} {
  puts [format "scan_links %-8s capture earlier %5d, later by 0 to 8 ps %5d, later by 8 ps or more %5d" $kind \
    $links($kind,low) $links($kind,mid) $links($kind,high)]
}

# a scan link
set scan_inputs [get_pins -hierarchical */SI]
report_checks -path_delay min -to $scan_inputs -scene fast -format full_clock_expanded -digits 1
