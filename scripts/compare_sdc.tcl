source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# views of one corner
set views $::env(TME_VIEWS_DIR)
set name $::env(TME_VIEW_NAME)
read_verilog $views/triangle_me.v
link_design triangle_me
read_spef -corner $::env(CORNERS) $views/triangle_me_$name.spef

# constraints, as after the clock tree
set sdc $::env(TME_COMPARE_SDC)
set against [expr { [info exists ::env(TME_COMPARE_AGAINST)] ? $::env(TME_COMPARE_AGAINST) : "" }]
set report [open $::env(TME_COMPARE_REPORT) w]
set stream [open $sdc]
set text [read $stream]
close $stream
if { $against ne "" && [regexp -line {^\s*source\M|-reference_pin} $text] } {
  puts $report "FAIL $sdc still needs the helper"
  close $report
  exit 1
}
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    puts $report "FAIL [get_name $clock] is not propagated"
    close $report
    exit 1
  }
}

# worst slack over all endpoints, from inputs and to outputs
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set figures [dict create \
  setup {-path_delay max} \
  hold {-path_delay min} \
  setup_inputs [list -path_delay max -from $inputs] \
  hold_inputs [list -path_delay min -from $inputs] \
  setup_outputs [list -path_delay max -to $outputs] \
  hold_outputs [list -path_delay min -to $outputs]]
set found {}
set missing {}
dict for {figure options} $figures {
  set paths [find_timing_paths {*}$options -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  set slack [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "none" }]
  if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
    lappend missing $figure
    continue
  }
  set path [lindex $paths 0]
  dict set found $figure [list $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# the figures alone for the constraints, and against them for a hand-off copy
set failed 0
foreach figure $missing {
  puts $report "FAIL $figure: no timed path"
  set failed 1
}
if { $against eq "" } {
  dict for {figure values} $found {
    puts $report [list $figure {*}$values]
  }
} else {
  set stream [open $against]
  set reference {}
  foreach line [split [string trim [read $stream]] \n] {
    if { [dict exists $figures [lindex $line 0]] } {
      dict set reference [lindex $line 0] [lindex $line 1]
    }
  }
  close $stream
  set tolerance 1.0
  puts $report [format "%-4s %-14s %12s %12s %10s  %s" "" figure constraints hand-off difference "worst path of the hand-off"]
  dict for {figure values} $found {
    lassign $values slack start end
    if { ![dict exists $reference $figure] } {
      puts $report "FAIL $figure: not in $against"
      set failed 1
      continue
    }
    set difference [expr { $slack - [dict get $reference $figure] }]
    if { abs($difference) < 0.0005 } {
      set difference 0.0
    }
    set status ok
    if { abs($difference) > $tolerance } {
      set status FAIL
      set failed 1
    }
    puts $report [format "%-4s %-14s %12.3f %12.3f %10.3f  %s -> %s" $status $figure [dict get $reference $figure] \
      $slack $difference $start $end]
  }
}
close $report
exit $failed
