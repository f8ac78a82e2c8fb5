# The core is sized from the netlist: cell area with every DFFHQN flop
# counted as its SDFH scan twin, plus the macros, over a utilization of
# 52%, at 1.5 times as wide as tall. Where the window macro row is longer
# than that width, the row sets the width and the height keeps the 52%,
# but never drops below the north band, the row and the neighbor line
# macro. Height is whole rows and width whole sites.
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

set utilization 0.52
set aspect 1.5
set row 0.27
set site 0.054
set margin 1.08

# eight window macros, four 9 um channels and a 20 um center gap
set row_length [expr { 8 * 16.72 + 4 * 9.0 + 20.0 }]
set least_height [expr { 25.0 + 42.0 + 21.6 + 2.16 }]

set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set width [expr { max(sqrt($core_area * $aspect), $row_length) }]
set width [expr { ceil($width / $site) * $site }]
set height [expr { round(max($core_area / $width, $least_height) / $row) * $row }]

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
