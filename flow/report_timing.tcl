source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TME_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "=== sdc $::env(TME_REPORT_SDC)"
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  set negative 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } { set total [expr { $total + $slack }]; incr negative }
  }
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
