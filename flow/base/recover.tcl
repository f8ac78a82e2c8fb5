# area recovery after the tree and its repair: cells are sized down one at a
# time, the largest saving first, where every path through the cell keeps
# TME_RECOVER_MARGIN of setup slack at the slow corner. the tree, the hold
# buffers, the spare pool and the port buffers are left as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(TME_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# scan_en is free here, as in the tree's repair, so that its buffer tree has
# slews and the shift paths their slack
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set block [ord::get_db_block]
set margin $::env(TME_RECOVER_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set slew_limit $::env(TME_RECOVER_SLEW)

proc cell_area { master } {
  return [expr { [$master getWidth] * [$master getHeight] / 1.0e6 }]
}

proc total_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$master getType] == "CORE" } {
      set area [expr { $area + [cell_area $master] }]
    }
  }
  return $area
}

# smaller cells of the same function and threshold, by name
proc smaller_masters { master } {
  set name [$master getName]
  if { ![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> function drive suffix vt] } {
    return {}
  }
  set found {}
  foreach candidate [get_lib_cells -quiet "${function}x*_ASAP7_75t_$vt"] {
    set other [get_name $candidate]
    if { $other == $name || [get_property $candidate dont_use] } {
      continue
    }
    set other_master [[ord::get_db] findMaster $other]
    if { $other_master == "NULL" || [cell_area $other_master] >= [cell_area $master] } {
      continue
    }
    lappend found [list [cell_area $other_master] $other]
  }
  return [lsort -real -index 0 -decreasing $found]
}

proc output_slack { inst } {
  set worst 1e9
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
      set slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max]
      if { $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# the largest slew on the cell's output nets, at the driver and at every load
proc output_slew { inst } {
  set worst 0.0
  foreach term [$inst getITerms] {
    if { ![$term isOutputSignal] || [$term getNet] == "NULL" } {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}

proc hold_slack { inst } {
  set worst 1e9
  foreach term [$inst getITerms] {
    if { [$term getNet] != "NULL" && ([$term isOutputSignal] || [$term isInputSignal]) } {
      set slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_min]
      if { $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

proc input_slack { inst } {
  set worst 1e9
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] && [$term getNet] != "NULL" } {
      set slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max]
      if { $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# candidates: logic and repair buffers off the clock network
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" || [$inst isDoNotTouch] } {
    continue
  }
  if { [regexp {^(hold\d+|spare_.*|clkbuf.*|clkload.*|macro_clock_.*|input\d+|output\d+|port_buffer.*|scan_(in|out)_buffer_.*|.*_leaf)$} $name] } {
    continue
  }
  if { [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]] } {
    continue
  }
  set smaller [smaller_masters $master]
  if { [llength $smaller] == 0 } {
    continue
  }
  set saving [expr { [cell_area $master] - [lindex $smaller end 0] }]
  lappend candidates [list $saving $name]
}
set candidates [lsort -real -index 0 -decreasing $candidates]
set start_area [total_area]
utl::info FLW 890 [format "recovery: %d cells could be smaller, %.1f um2 of cells, setup margin %.1f ps" \
  [llength $candidates] $start_area $margin]

set resized 0
foreach entry $candidates {
  set name [lindex $entry 1]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if { [output_slack $inst] < $margin + 2.0 } {
    continue
  }
  set kept [$master getName]
  set hold_before [hold_slack $inst]
  foreach option [lsort -real -index 0 -increasing [smaller_masters $master]] {
    replace_cell $name [lindex $option 1]
    if { [output_slack $inst] >= $margin && [input_slack $inst] >= $margin && [output_slew $inst] <= $slew_limit \
      && [hold_slack $inst] >= min($hold_margin, $hold_before) } {
      set kept [lindex $option 1]
      break
    }
  }
  if { $kept != [[$inst getMaster] getName] } {
    replace_cell $name $kept
  }
  if { $kept != [$master getName] } {
    incr resized
  }
}

estimate_parasitics -placement
set sized_area [total_area]
utl::info FLW 891 [format "recovery: %d cells sized down, %.1f um2 of cells, %.1f um2 less" \
  $resized $sized_area [expr { $start_area - $sized_area }]]

# slew and load limits, then legal places; what the repair adds back is the
# recovery's cost
repair_design
estimate_parasitics -placement
utl::info FLW 892 [format "recovery: %.1f um2 of cells after the limits, %.1f um2 added back" \
  [total_area] [expr { [total_area] - $sized_area }]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $::env(RESULTS_DIR)/4_2_recover.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_recover.sdc
write_def $::env(RESULTS_DIR)/4_2_recover.def
