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

# hold buffers by the class of the endpoints that their chains reach through
# logic. each functional input port gives a class, the registers whose data
# pins it reaches through logic alone. the resets are not timed for hold and
# the scan inputs reach only scan links, so neither gives a class.
set skipped_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped_ports [get_full_name $source]
  }
}
set port_bterms {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] != "INPUT" || $name in $skipped_ports || [string match *_rst_n $name] || [string match scan_* $name] } {
    continue
  }
  dict lappend port_bterms [regsub {\[[0-9]+\]$} $name {}] $bterm
}
set port_groups [lsort [dict keys $port_bterms]]

proc is_endpoint { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [$master isSequential] }]
}

proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] == "CORE" && ![$master isSequential] }]
}

# registers captured from each port group
foreach group $port_groups {
  set captures($group) {}
  array unset seen
  set queue [lmap bterm [dict get $port_bterms $group] { $bterm getNet }]
  for { set i 0 } { $i < [llength $queue] } { incr i } {
    foreach term [[lindex $queue $i] getITerms] {
      if { [$term isOutputSignal] } {
        continue
      }
      set inst [$term getInst]
      if { [is_endpoint $inst] } {
        set pin [[$term getMTerm] getName]
        if { [[$inst getMaster] isBlock] || $pin == "SI" } {
          continue
        }
        lappend captures($group) [$inst getName]
        if { ![info exists port_of([$inst getName]/$pin)] } {
          set port_of([$inst getName]/$pin) $group
        }
      } elseif { [is_logic $inst] && ![info exists seen([$inst getName])] } {
        set seen([$inst getName]) 1
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  set captures($group) [lsort -unique $captures($group)]
  if { [llength $captures($group)] == 0 } {
    error "hold_report: port $group captures into no register"
  }
}

proc endpoint_class { term } {
  global port_of
  set inst [$term getInst]
  set pin [[$term getMTerm] getName]
  if { [[$inst getMaster] isBlock] } {
    return macro_input
  }
  if { $pin == "SI" } {
    return scan_link
  }
  if { [info exists port_of([$inst getName]/$pin)] } {
    return $port_of([$inst getName]/$pin)
  }
  if { [string match u_passthru.* [$inst getName]] } {
    return pass_through
  }
  return reg_to_reg
}

# classes of the endpoints in the fan-out of a net and of a logic cell
proc net_classes { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend found output_port
    }
  }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { [is_endpoint $inst] } {
      lappend found [endpoint_class $term]
    } elseif { [is_logic $inst] } {
      lappend found {*}[cell_classes $inst]
    }
  }
  return [lsort -unique $found]
}

proc cell_classes { inst } {
  global fanout_classes
  set name [$inst getName]
  if { ![info exists fanout_classes($name)] } {
    set fanout_classes($name) {}
    set found {}
    foreach term [$inst getITerms] {
      if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
        lappend found {*}[net_classes [$term getNet]]
      }
    }
    set fanout_classes($name) [lsort -unique $found]
  }
  return $fanout_classes($name)
}

# port groups in the fan-in of a net, through logic
proc net_ports { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend found [regsub {\[[0-9]+\]$} [$bterm getName] {}]
    }
  }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] && [is_logic [$term getInst]] } {
      lappend found {*}[cell_ports [$term getInst]]
    }
  }
  return [lsort -unique $found]
}

proc cell_ports { inst } {
  global fanin_ports
  set name [$inst getName]
  if { ![info exists fanin_ports($name)] } {
    set fanin_ports($name) {}
    set found {}
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] && [$term getNet] != "NULL" } {
        lappend found {*}[net_ports [$term getNet]]
      }
    }
    set fanin_ports($name) [lsort -unique $found]
  }
  return $fanin_ports($name)
}

# a buffer whose chain reaches several classes counts in the first of them in
# this order, so that a port's captures come before what else shares its logic
set hold_classes [concat $port_groups macro_input pass_through scan_link output_port reg_to_reg]
foreach class $hold_classes {
  set class_count($class) 0
  set class_area($class) 0.0
  set class_delay($class) 0.0
  set class_ported($class) 0
}
set mixed 0
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
  set reached [cell_classes $inst]
  set class ""
  foreach candidate $hold_classes {
    if { $candidate in $reached } {
      set class $candidate
      break
    }
  }
  if { $class == "" } {
    puts "hold_report: [$inst getName] reaches no endpoint ($reached)"
    continue
  }
  if { [llength $reached] > 1 } {
    incr mixed
  }
  if { $class in [cell_ports $inst] } {
    incr class_ported($class)
  }
  set master [$inst getMaster]
  set name [$inst getName]
  incr class_count($class)
  set class_area($class) [expr { $class_area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr { $delay + ([get_property [get_pins $name/Y] arrival_min_$edge] \
      - [get_property [get_pins $name/A] arrival_min_$edge]) / 2 }]
  }
  set class_delay($class) [expr { $class_delay($class) + $delay }]
}
set class_total 0
foreach class $hold_classes {
  puts [format "hold_class %-14s %6d cells %8.1f um2" $class $class_count($class) $class_area($class)]
  incr class_total $class_count($class)
}
puts [format "hold_class %-14s %6d cells %8.1f um2, %d reach more than one class" total $class_total \
  [tcl::mathop::+ {*}[lmap class $hold_classes { set class_area($class) }]] $mixed]
if { $class_total != $total } {
  error "hold_report: $class_total hold buffers have an endpoint class, $total are hold buffers"
}

# clock arrival at each port's capture registers against every register of
# the clock, at the fast corner, where hold binds. the input delays count from
# the early arrival of a reference pin near the mean, and hold takes the late
# arrival at the capture register with no credit for the shared clock path.
proc clock_arrival_at { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\((\S+) \^\) r ([0-9.-]+):([0-9.-]+)} $text -> clock early late] } {
    error "hold_report: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $clock $early $late]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

set corner fast
foreach group $port_groups {
  set middle {}
  set late {}
  set clocks {}
  foreach name $captures($group) {
    foreach clock_pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"] {
      lassign [clock_arrival_at $clock_pin $corner] clock early latest
      lappend clocks $clock
      lappend middle [expr { ($early + $latest) / 2 }]
      lappend late $latest
    }
  }
  set clocks [lsort -unique $clocks]
  if { [llength $clocks] != 1 } {
    error "hold_report: $group captures on clocks [join $clocks {, }]"
  }
  set clock [lindex $clocks 0]

  if { ![info exists clock_mean($clock)] } {
    set all {}
    foreach clock_pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $clock_pin]
      if { [get_property $cell is_macro] } {
        continue
      }
      if { [llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]] } {
        continue
      }
      lassign [clock_arrival_at $clock_pin $corner] register_clock early latest
      lappend all [expr { ($early + $latest) / 2 }]
    }
    set clock_mean($clock) [mean $all]
    set clock_count($clock) [llength $all]
    set reference [lindex [at_mean_arrival $clock] end]
    set clock_reference($clock) [lindex [clock_arrival_at $reference $corner] 1]
  }

  set ports [get_ports [lmap bterm [dict get $port_bterms $group] { $bterm getName }]]
  set path [find_timing_paths -path_delay min -from $ports -scene $corner]
  if { [llength $path] == 0 } {
    error "hold_report: no hold path from $group"
  }
  set capture_mean [mean $middle]
  set buffers $class_count($group)
  puts [format "hold_port %-12s %s %s %4d registers at %6.1f ps (%6.1f to %6.1f), all %d at %6.1f ps, capture minus mean %+5.1f ps" \
    $group $clock $corner [llength $middle] $capture_mean [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] \
    $clock_count($clock) $clock_mean($clock) [expr { $capture_mean - $clock_mean($clock) }]]
  puts [format "hold_port %-12s late capture %6.1f ps against the reference's early %6.1f ps, %+5.1f ps" \
    $group [mean $late] $clock_reference($clock) [expr { [mean $late] - $clock_reference($clock) }]]
  puts [format "hold_port %-12s %d hold buffers, %d on paths from the port, %.2f a register, %.1f ps each, worst hold %+5.1f ps" \
    $group $buffers $class_ported($group) [expr { double($buffers) / [llength $middle] }] \
    [expr { $buffers ? $class_delay($group) / $buffers : 0.0 }] [get_property $path slack]]
}

# the worst hold path from each port
foreach group $port_groups {
  set ports [get_ports [lmap bterm [dict get $port_bterms $group] { $bterm getName }]]
  report_checks -path_delay min -from $ports -scene $corner -format full_clock_expanded -digits 1
}

# the channel mouths: the two ends of each channel between a window macro and
# its nearest facing neighbour to the east or to the north, 10 um into the
# channel and 10 um out of it. a channel under 1 um wide is an abutment.
set window_master fakeram_256x64
if { [info exists ::env(TME_WINDOW_MACRO)] } {
  set window_master $::env(TME_WINDOW_MACRO)
}
set window {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $window_master } {
    set box [$inst getBBox]
    lappend window [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set reach [expr { 10 * $dbu }]
set mouths {}
foreach macro $window {
  lassign $macro x0 x1 y0 y1
  set east ""
  set north ""
  foreach other $window {
    lassign $other other_x0 other_x1 other_y0 other_y1
    if { $other_x0 >= $x1 && $other_y0 < $y1 && $other_y1 > $y0 } {
      if { $east == "" || $other_x0 < [lindex $east 0] } {
        set east $other
      }
    }
    if { $other_y0 >= $y1 && $other_x0 < $x1 && $other_x1 > $x0 } {
      if { $north == "" || $other_y0 < [lindex $north 2] } {
        set north $other
      }
    }
  }
  if { $east != "" && [lindex $east 0] - $x1 >= $dbu } {
    set low [expr { max($y0, [lindex $east 2]) }]
    set high [expr { min($y1, [lindex $east 3]) }]
    foreach y [list $low $high] {
      lappend mouths [list $x1 [expr { $y - $reach }] [lindex $east 0] [expr { $y + $reach }]]
    }
  }
  if { $north != "" && [lindex $north 2] - $y1 >= $dbu } {
    set low [expr { max($x0, [lindex $north 0]) }]
    set high [expr { min($x1, [lindex $north 1]) }]
    foreach x [list $low $high] {
      lappend mouths [list [expr { $x - $reach }] $y1 [expr { $x + $reach }] [lindex $north 2]]
    }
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
set mouth_share [expr { $mouth_area > 0 ? 100 * $mouth_cell_area / $mouth_area : 0.0 }]
puts [format "channel_mouths %d mouths %.1f um2, %d cells %.1f um2 (%.1f%%), %d hold buffers" [llength $mouths] \
  $mouth_area $mouth_cells $mouth_cell_area $mouth_share $mouth_hold]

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
