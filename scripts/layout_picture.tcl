foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef fakeram7_128x64.lef] {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# congestion map from a fresh global route
if { [info exists ::env(CONGESTION)] } {
  # global route takes routed nets as done and counts no demand for them, so
  # their wires are dropped in memory first
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  source flow/route_layers.tcl
  global_route -allow_congestion
}

# supply mesh hides the cells: drop it in memory, after global route has seen it
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
if { [info exists ::env(CONGESTION)] } {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
}

# macros by unit name
set dbu [$block getDbUnitsPerMicron]
set text_size [expr { $::env(WIDTH) / 46 }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  regexp {^u_([^.]+)} [$inst getName] -> unit
  add_label -position [list $x $y] -anchor center -color white -size $text_size $unit
  gui::highlight_inst [$inst getName] 7
}

# the offscreen window shows no area of its own, so the die is given as the area
set die [$block getDieArea]
set area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
file delete $::env(PNG)
save_image -area $area -width $::env(WIDTH) $::env(PNG)

# save_image only warns when it can't write
if { ![file exists $::env(PNG)] } {
  error "no image written to $::env(PNG)"
}
