foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef] {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$lef
}
read_def $::env(DEF)
# supply wires hide the cells: drop them in memory only
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -resolution $::env(RESOLUTION) $::env(PNG)
if { [info exists ::env(HEAT)] } {
  save_image -resolution $::env(RESOLUTION) -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(HEAT)
}
