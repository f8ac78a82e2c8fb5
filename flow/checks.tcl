source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set failures {}
set mode [file rootname [file tail $::env(TME_CHECK_SDC)]]
set report [open $::env(REPORTS_DIR)/3_checks_$mode.rpt w]

proc fail { message } {
  global failures report
  lappend failures $message
  puts $report "FAIL $message"
  utl::warn FLW 830 $message
}

# constraints that match nothing: the object queries of the committed SDC
# are wrapped while it is read, since the flow's copy has lost them
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [uplevel 1 [list sdc_QUERY {*}$args]]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(TME_CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}
foreach item $unmatched {
  fail "$mode: constraint matches nothing: $item"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# endpoints and clocks
set block [ord::get_db_block]
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(REPORTS_DIR)/3_check_setup_$mode.rpt
set setup [open $::env(REPORTS_DIR)/3_check_setup_$mode.rpt]
set lines [split [read $setup] "\n"]
close $setup
# the spare registers' clocks are tied off until a change uses them, so their clock pins are the only
# unclocked ones allowed
set spare_clocks 0
set what ""
foreach line $lines {
  if { [regexp {^Warning: There (are|is) ([0-9]+) (.*)\.$} $line -> verb count what] } {
    if { $what != "unclocked register/latch pins" } {
      fail "$mode: $count $what"
    }
  } elseif { $what == "unclocked register/latch pins" && [regexp {^\s+(\S+)/CLK$} $line -> name] } {
    set inst [$block findInst $name]
    set net [expr { $inst == "NULL" ? "NULL" : [[$inst findITerm CLK] getNet] }]
    if { [regexp {^spare_[0-9]+_[0-9]+_flop[0-9]+$} $name] && $net != "NULL" && [string match {spare_*_low} [$net getName]] } {
      incr spare_clocks
    } else {
      fail "$mode: unclocked register pin $name/CLK"
    }
  } elseif { $what == "unclocked register/latch pins" && [string match {  *} $line] } {
    fail "$mode: unclocked register pin [string trim $line]"
  }
}
puts $report "spare registers with their clock tied off: $spare_clocks"

# macros: placed, fixed, inside the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "macro [$inst getName] is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
set macros_expected 11
if { [info exists ::env(TME_MACRO_COUNT)] } {
  set macros_expected $::env(TME_MACRO_COUNT)
}
if { [llength $macros] != $macros_expected } {
  fail "[llength $macros] macros, $macros_expected expected"
}

# supplies: every supply pin on its net, and each net one connected grid
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [$term getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$term getNet] == "NULL" } {
      incr open
      if { $open <= 10 } {
        fail "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
      }
    }
  }
}
if { $open > 10 } {
  fail "[expr { $open - 10 }] more supply pins unconnected"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net }] } {
    fail "supply $net: the grid is not connected"
  }
}

# placed timing by clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst == "" } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
    }
  }
  puts $report [format "timing %s %s worst %s total %.1f endpoints %d" $mode $name $worst $total [llength $paths]]
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $::env(REPORTS_DIR)/3_checks_$mode.paths

puts $report "checks $mode: [llength $failures] failed"
close $report
if { [llength $failures] > 0 } {
  utl::error FLW 831 "[llength $failures] placement checks failed in $mode, see 3_checks_$mode.rpt"
}
