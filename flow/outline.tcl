read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# every DFFHQN flop counts as its SDFH scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set name [$master getName]
  if { [regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix] } {
    set scan [$db findMaster SDFH${drive}_$suffix]
    if { $scan != "NULL" } {
      set master $scan
    }
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# core from the scan netlist's area at the starting utilization
set utilization 0.52
set aspect 1.5
set row 0.27
set site 0.054
set margin 1.08

# the window macro row with 8 um channels and a center gap of at least 10 um
set row_length [expr { 8 * 16.72 + 4 * 8.0 + 10.0 }]

set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set width [expr { max(sqrt($core_area * $aspect), $row_length) }]
set width [expr { ceil($width / $site) * $site }]
set height [expr { round($core_area / $width / $row) * $row }]

set die_width [expr { $width + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]

set out [open $::env(TME_OUTLINE) w]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]
puts $out [format "export TME_CELL_AREA = %.1f" $cell_area]
close $out
