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

# the outline follows from this rule: the base's scan netlist, 4,050.5 um2 of
# cells and 6,701.4 um2 of macros, over at least 65% of the core, in a die of
# at most 17,100 um2 at 1.5 : 1. 387 rows of 0.27 um give a die 106.650 um
# tall, and 1.5 times that, less the margins, is 157.788 um of core on the
# 0.054 um site grid. config.mk holds the result
set utilization 0.65
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set measured [expr { ($cell_area + $macro_area) / $core_area }]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }] [expr { 100.0 * $measured }]]
if { $measured < $utilization } {
  utl::error FLW 820 [format "the netlist fills the core to %.1f%%, under %.0f%%" \
    [expr { 100.0 * $measured }] [expr { 100.0 * $utilization }]]
}

set out [open $::env(TME_OUTLINE) w]
puts $out "export DIE_AREA  = $::env(DIE_AREA)"
puts $out "export CORE_AREA = $::env(CORE_AREA)"
puts $out [format "export TME_CELL_AREA = %.1f" $cell_area]
close $out
