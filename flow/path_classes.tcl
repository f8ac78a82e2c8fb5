# worst setup path of each class of endpoint at a stage, for judging a speed grade by the cause of its misses.
# classes: clock gating from a port and from a register (a clock gate's enable), macro read (from an SRAM), macro write (into an SRAM), port (from or
# to a port), lane arithmetic (into a SAD lane), array (the rest of the array), control (every other register pair).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr { [info exists ::env(TME_REPORT_STAGE)] ? $::env(TME_REPORT_STAGE) : "place" }]
array set databases {place 3_place.odb cts 4_cts.odb grt 5_1_grt.odb route 5_route.odb final 6_final.odb}
read_db $::env(RESULTS_DIR)/$databases($stage)
if { $stage != "place" } {
  set ::clock_tree_built 1
}
read_sdc $::env(TME_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
switch $stage {
  place - cts { estimate_parasitics -placement }
  grt { global_route; estimate_parasitics -global_routing }
  default {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/path_classes_$stage.spef
    write_spef $spef
    if { [info exists ::env(CORNERS)] } {
      foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
    } else {
      read_spef $spef
    }
  }
}

proc pin_class { pin } {
  set name [get_full_name $pin]
  if { [llength [get_ports -quiet $name]] } { return port }
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if { [string match ICG* $master] } { return gate }
  if { [string match fakeram* $master] } { return macro }
  if { [string match u_array.g_lane* $name] } { return lane }
  if { [string match u_array.* $name] } { return array }
  return control
}

set order {port_gating clock_gating macro_read macro_write port lane_arithmetic array control}
foreach class $order { set worst($class) {} ; set tns($class) 0.0 ; set failing($class) 0 ; set count($class) 0 }

set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
foreach path $paths {
  set start [pin_class [get_property $path startpoint]]
  set end [pin_class [get_property $path endpoint]]
  if { $end == "gate" && $start == "port" } {
    set class port_gating
  } elseif { $end == "gate" } {
    set class clock_gating
  } elseif { $start == "macro" } {
    set class macro_read
  } elseif { $end == "macro" } {
    set class macro_write
  } elseif { $start == "port" || $end == "port" } {
    set class port
  } elseif { $end == "lane" } {
    set class lane_arithmetic
  } elseif { $end == "array" || $start == "array" || $start == "lane" } {
    set class array
  } else {
    set class control
  }
  set slack [get_property $path slack]
  incr count($class)
  if { $slack < 0 } {
    incr failing($class)
    set tns($class) [expr { $tns($class) + $slack }]
  }
  if { $worst($class) == "" } {
    set worst($class) [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "=== path classes, sdc $::env(TME_REPORT_SDC) stage $stage, setup at the slow corner, worst path to each endpoint"
foreach class $order {
  if { $worst($class) == "" } {
    puts [format "class %-16s endpoints 0" $class]
    continue
  }
  lassign $worst($class) slack start end
  puts [format "class %-16s worst %7.1f ps  failing %5d of %5d  tns %8.1f ps  %s -> %s" $class $slack \
    $failing($class) $count($class) $tns($class) $start $end]
}

# the worst path of each class in full, where a file is named for them
if { [info exists ::env(TME_CLASS_PATHS)] && $::env(TME_CLASS_PATHS) != "" } {
  set paths [open $::env(TME_CLASS_PATHS) w]
  puts $paths "# the worst setup path of each class at the slow corner, stage $stage, written by flow/path_classes.tcl"
  close $paths
  foreach class $order {
    if { $worst($class) == "" } {
      continue
    }
    lassign $worst($class) slack start end
    set paths [open $::env(TME_CLASS_PATHS) a]
    puts $paths "\n=== class $class"
    close $paths
    if { [llength [get_ports -quiet $start]] } {
      set from [list -from [get_ports $start]]
    } else {
      set from [list -through [get_pins $start]]
    }
    if { [llength [get_ports -quiet $end]] } {
      set to [get_ports $end]
    } else {
      set to [get_pins $end]
    }
    report_checks -path_delay max {*}$from -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
      >> $::env(TME_CLASS_PATHS)
  }
}
