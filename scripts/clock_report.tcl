source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr { [info exists ::env(TME_CLOCK_DB)] ? $::env(TME_CLOCK_DB) : "6_final.odb" }]
read_db $::env(RESULTS_DIR)/$database
set ::clock_tree_built 1
read_sdc $::env(TME_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted wires once routed, estimated before
if { [design_is_routed] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/clock_report.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# latency of the rising edge at a clock pin, midway between early and late
proc arrival { pin clock corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr { ($early + $late) / 2 }]
}

proc largest_slew { pin corner } {
  with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
  set largest 0.0
  foreach number [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set largest [expr { max($largest, $number) }]
  }
  return $largest
}

proc summary { times } {
  if { [llength $times] == 0 } {
    return "none"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [format "%5d pins, min %6.1f max %6.1f mean %6.1f skew %5.1f ps" [llength $times] $low $high $mean \
    [expr { $high - $low }]]
}

# registers and macros apart, at every corner; clock gates are no sinks
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin is_register_clock] } {
        lappend macro_pins $pin
      }
    }
  }
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![get_property $cell is_clock_gate] && ![get_property $cell is_macro] && ![get_property $cell is_memory] } {
      lappend registers $pin
    }
  }
  set macros {}
  foreach pin $macro_pins {
    if { $name in [lmap found [get_property $pin clocks] { get_name $found }] } {
      lappend macros $pin
    }
  }
  foreach corner $::env(CORNERS) {
    foreach kind {registers macros} {
      set times {}
      foreach pin [set $kind] {
        set time [arrival $pin $name $corner]
        if { $time != "" } {
          lappend times $time
        }
      }
      puts [format "clock %-8s %-8s %-9s %s" $name $corner $kind [summary $times]]
    }
  }

  # clock-pin slew at the typical corner
  foreach kind {registers macros} {
    set slews [lmap pin [set $kind] { largest_slew $pin typical }]
    if { [llength $slews] > 0 } {
      puts [format "slew  %-8s typical  %-9s largest %.1f ps" $name $kind [tcl::mathfunc::max {*}$slews]]
    }
  }
}
