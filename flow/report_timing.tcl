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

# wires: estimated before routing, extracted after it
switch $stage {
  place -
  cts {
    estimate_parasitics -placement
  }
  grt {
    global_route
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/timing_$stage.spef
    write_spef $spef
    foreach corner [expr { [info exists ::env(CORNERS)] ? $::env(CORNERS) : "" }] {
      read_spef -corner $corner $spef
    }
    if { ![info exists ::env(CORNERS)] } {
      read_spef $spef
    }
  }
}

puts "=== sdc $::env(TME_REPORT_SDC) stage $stage"
report_worst_slack -max -digits 1
report_tns -digits 1
if { $stage != "place" } {
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

proc slack_sum { paths } {
  set total 0.0
  set negative 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } { set total [expr { $total + $slack }]; incr negative }
  }
  return [list $total $negative]
}

# every corner after the tree, late and early
if { $stage != "place" } {
  foreach corner $::env(CORNERS) {
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths -path_group $name -scenes $corner -path_delay $delay -sort_by_slack \
          -group_path_count 100000 -endpoint_path_count 1]
        lassign [slack_sum $paths] total negative
        puts [format "corner %s clock %s %s worst %.1f tns %.1f failing %d endpoints %d" $corner $name $side \
          [get_property [lindex $paths 0] slack] $total $negative [llength $paths]]
      }
    }
  }
  report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  lassign [slack_sum $paths] total negative
  puts [format "clock %s worst %.1f tns %.1f failing %d endpoints %d" $name [get_property [lindex $paths 0] slack] $total $negative [llength $paths]]
  set counts {}
  foreach path [lrange $paths 0 499] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key "[lindex [split $start .] 0] -> [lindex [split $end .] 0]"
    dict incr counts $key
    if { ![info exists first($name,$key)] } { set first($name,$key) [list [get_property $path slack] $start $end] }
  }
  foreach key [dict keys $counts] {
    lassign $first($name,$key) slack start end
    puts [format "  unit %-28s %4d of worst 500, worst %.1f  %s -> %s" $key [dict get $counts $key] $slack $start $end]
  }
}
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
