# setup and hold repair on the routed design with extracted wires, for the paths that detailed routing took below
# the repair margins. only repaired cells move, and only their nets are routed again, around the other wires.
set block [ord::get_db_block]

proc routed_slack { label } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/route_repair_$label.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # the constraints again, so that the port delays count from the clock arrivals on these wires, as in sign-off
  set ::clock_tree_built 1
  read_sdc $::env(TME_SDC)
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  utl::info FLW 870 [format "route repair: %s, worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
lassign [routed_slack before] setup hold
set setup_margin $::env(TME_ROUTE_SETUP_MARGIN)
set hold_margin $::env(TME_ROUTE_HOLD_MARGIN)
if { $setup >= $setup_margin && $hold >= $hold_margin } {
  utl::info FLW 871 "route repair: every path within the margins, nothing changed"
  return
}

foreach inst [$block getInsts] {
  set start_location([$inst getName]) [$inst getLocation]
  set start_master([$inst getName]) [[$inst getMaster] getName]
}

source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# new and resized cells find legal places, everything else stays put
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists start_location($name)] && $start_master($name) == [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" } {
    continue
  }
  foreach term [$net getITerms] {
    set name [[$term getInst] getName]
    if { ![info exists start_location($name)] || $start_location($name) != [[$term getInst] getLocation] \
      || $start_master($name) != [[[$term getInst] getMaster] getName] } {
      odb::dbWire_destroy [$net getWire]
      incr changed
      break
    }
  }
}
utl::info FLW 872 "route repair: $changed nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -output_maze $::env(RESULTS_DIR)/route_repair_maze.log \
  -verbose 1
routed_slack after
