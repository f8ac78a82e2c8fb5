source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TME_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(TME_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# setup into the disparity bank row register, on extracted wires, before and after the change
proc late_change_path {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$label.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  foreach {source cells} {{window row} u_ctrl.window_row* offset u_loader.voffset*} {
    set sources [get_cells -quiet $cells]
    if { [llength $sources] == 0 } {
      continue
    }
    set path [lindex [find_timing_paths -from $sources -to [get_pins {u_dbank.row*/D}] -path_delay max -sort_by_slack] 0]
    utl::info FLW 907 [format "eco: %s, worst setup slack from the %s into the disparity bank row register %.1f ps" \
      $label $source [get_property $path slack]]
    report_checks -from $sources -to [get_pins {u_dbank.row*/D}] -path_delay max -fields {fanout cap slew} -digits 1
  }
}
late_change_path base

# the router keeps the base's routes and takes up only nets whose wires are removed below
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# start positions and masters, to count what the change moves and resizes
foreach inst [$block getInsts] {
  set start_location([$inst getName]) [$inst getLocation]
  set start_master([$inst getName]) [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getNet]
    }
  }
  return NULL
}

proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 900 "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# nets of the buffer and inverter tree below a net, each with its inversions from that net
proc tree_nets {net} {
  set found [list [list $net 0]]
  set queue $found
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { ![$term isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      set below [output_net $inst]
      if { $below == "NULL" } {
        continue
      }
      set item [list $below [expr { $parity ^ [string match INV* [[$inst getMaster] getName]] }]]
      lappend found $item
      lappend queue $item
    }
  }
  return $found
}

# the net of one polarity in such a tree whose driver stands nearest to a point
proc nearest_tap {net parity x y} {
  set best NULL
  set best_distance inf
  foreach item [tree_nets $net] {
    lassign $item candidate candidate_parity
    set driver [driver_of $candidate]
    if { $candidate_parity != $parity || $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 901 "eco: no net of parity $parity below [$net getName]"
  }
  return $best
}

set eco_cells {}
set eco_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_voffset_net_$name]
  lappend ::eco_nets $net
  return $net
}

proc new_cell {master name x y pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] eco_voffset_$name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

# offset registers
# they join the configuration registers on their gated clock leaf and take the same reset, so the offset
# is written by CONFIG like the lambdas
set lambda [find_one {u_loader.lambda_t\[0\]*}]
lassign [$lambda getLocation] lambda_x lambda_y
set config_clock [[$lambda findITerm CLK] getNet]
set scan_enable [[$lambda findITerm SE] getNet]
set reset_root [[[find_one {u_core_rst.rst_n*}] findITerm QN] getNet]
set reset [nearest_tap $reset_root 1 $lambda_x $lambda_y]

set offset_bars {}
for {set bit 0} {$bit < 3} {incr bit} {
  set port [[$block findBTerm "pix_data\[[expr { 36 + $bit }]\]"] getNet]
  set data [new_net offset_d_$bit]
  set bar [new_net offset_n_$bit]
  new_cell AND2x2 offset_reset_$bit $lambda_x $lambda_y [list A $reset B [nearest_tap $port 0 $lambda_x $lambda_y] Y $data]
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] "u_loader.voffset\\\[$bit\\\]\$_SDFF_PP0_"]
  foreach {pin net} [list CLK $config_clock D $data SE $scan_enable QN $bar] {
    [$flop findITerm $pin] connect $net
  }
  $flop setLocation $lambda_x $lambda_y
  $flop setPlacementStatus PLACED
  lappend eco_cells $flop
  lappend offset_flops $flop
  lappend offset_bars $bar
}

# scan: the three registers go into the chain just ahead of the lambda register
set chain_in [[$lambda findITerm SI] getNet]
[$lambda findITerm SI] disconnect
foreach flop $offset_flops bar $offset_bars {
  [$flop findITerm SI] connect $chain_in
  set chain_in $bar
}
[$lambda findITerm SI] connect $chain_in

# row taps
# each disparity bank row register takes the controller's window row through its input logic; the one pin of
# that logic which the row reaches is moved onto the offset row
set reserve [$block findRegion disparity_reserve]
set reserve_box [lindex [$reserve getBoundaries] 0]
set reserve_x [expr { ([$reserve_box xMin] + [$reserve_box xMax]) / 2 }]
set reserve_y [expr { ([$reserve_box yMin] + [$reserve_box yMax]) / 2 }]

set row_in {}
set row_pins {}
set row_parities {}
for {set bit 0} {$bit < 5} {incr bit} {
  set register [find_one "u_dbank.row\\\[$bit\\\]*"]
  set source [find_one "u_ctrl.window_row\\\[$bit\\\]*"]
  foreach item [tree_nets [[$source findITerm QN] getNet]] {
    set parity([[lindex $item 0] getName]) [lindex $item 1]
  }
  set hits {}
  set gates [list [[driver_of [[$register findITerm D] getNet]] getInst]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach gate $gates {
      foreach term [$gate getITerms] {
        set net [$term getNet]
        if { ![$term isInputSignal] || $net == "NULL" } {
          continue
        }
        if { [info exists parity([$net getName])] } {
          lappend hits [list $term $parity([$net getName])]
        } elseif { [driver_of $net] != "NULL" && ![[[[driver_of $net] getInst] getMaster] isSequential] } {
          lappend next [[driver_of $net] getInst]
        }
      }
    }
    set gates $next
  }
  array unset parity
  if { [llength $hits] != 1 } {
    utl::error FLW 902 "eco: window row bit $bit reaches its bank register at [llength $hits] pins"
  }
  lassign [lindex $hits 0] pin pin_parity
  utl::info FLW 903 "eco: row bit $bit enters at [[$pin getInst] getName]/[[$pin getMTerm] getName], parity $pin_parity"

  # the controller's register has only QN, so parity 1 is the true row. the row's own driver may be a small
  # cell, so a strong buffer or inverter beside it drives the wire to the reserve
  set net [$pin getNet]
  lassign [[[driver_of $net] getInst] getLocation] driver_x driver_y
  set true_row [new_net row_$bit]
  if { $pin_parity == 1 } {
    new_cell BUFx4 row_$bit $driver_x $driver_y [list A $net Y $true_row]
  } else {
    new_cell INVx4 row_$bit $driver_x $driver_y [list A $net Y $true_row]
  }
  lappend row_in $true_row
  $pin disconnect
  lappend row_pins $pin
  lappend row_parities $pin_parity
}

# add and clamp
# a ripple add of the sign-extended offset, then a clamp to rows 0 and 31: a carry out with a positive offset
# is past row 31, and no carry out with a negative one is above row 0
# the offset crosses the macro row from the configuration registers, so a strong inverter beside each
# register drives the wire, and the reserve makes the sign's complement again for the clamp
set offset {}
for {set bit 0} {$bit < 3} {incr bit} {
  set net [new_net offset_$bit]
  new_cell INVx4 offset_$bit $lambda_x $lambda_y [list A [lindex $offset_bars $bit] Y $net]
  lappend offset $net
}
set sign_bar [new_net offset_n_2_local]
new_cell INVx1 offset_n_2_local $reserve_x $reserve_y [list A [lindex $offset 2] Y $sign_bar]
set extended [concat $offset [list [lindex $offset 2] [lindex $offset 2]]]

set sum0 [new_net sum_0]
set carry [new_net carry_1]
new_cell XOR2x1 sum_0 $reserve_x $reserve_y [list A [lindex $row_in 0] B [lindex $offset 0] Y $sum0]
new_cell AND2x2 carry_1 $reserve_x $reserve_y [list A [lindex $row_in 0] B [lindex $offset 0] Y $carry]
set sums [list $sum0]
for {set bit 1} {$bit < 5} {incr bit} {
  set half [new_net half_$bit]
  set sum [new_net sum_$bit]
  set carry_out [new_net carry_[expr { $bit + 1 }]]
  new_cell XOR2x1 half_$bit $reserve_x $reserve_y [list A [lindex $row_in $bit] B [lindex $extended $bit] Y $half]
  new_cell XOR2x1 sum_$bit $reserve_x $reserve_y [list A $half B $carry Y $sum]
  new_cell MAJx2 carry_[expr { $bit + 1 }] $reserve_x $reserve_y \
    [list A [lindex $row_in $bit] B [lindex $extended $bit] C $carry Y $carry_out]
  lappend sums $sum
  set carry $carry_out
}

set high [new_net high]
set keep [new_net keep]
new_cell AND2x2 high $reserve_x $reserve_y [list A $sign_bar B $carry Y $high]
new_cell OR2x2 keep $reserve_x $reserve_y [list A $sign_bar B $carry Y $keep]

for {set bit 0} {$bit < 5} {incr bit} {
  set shifted [new_net shifted_$bit]
  new_cell AO21x1 shifted_$bit $reserve_x $reserve_y [list A1 [lindex $sums $bit] A2 $keep B $high Y $shifted]
  if { [lindex $row_parities $bit] == 1 } {
    [lindex $row_pins $bit] connect $shifted
  } else {
    set bar [new_net shifted_n_$bit]
    new_cell INVx1 shifted_n_$bit $reserve_x $reserve_y [list A $shifted Y $bar]
    [lindex $row_pins $bit] connect $bar
  }
}

utl::info FLW 904 "eco: [llength $eco_cells] cells and [llength $eco_nets] nets added"

# placement
# the logic goes into the reserve fence beside the bank register, the registers beside the lambdas. every
# cell of the base stays locked, so only new cells, and later the repair's, are legalized
set group [$block findGroup disparity_reserve]
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  if { $x == $reserve_x && $y == $reserve_y } {
    $group addInst $inst
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if { [lsearch -exact $eco_cells $inst] < 0 && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# what changed
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists start_location($name)] } {
    if { [$inst getMaster] != "NULL" && ![string match FILL* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]] && ![string match TAP* [[$inst getMaster] getName]] } {
      incr added
    }
    continue
  }
  if { $start_location($name) != [$inst getLocation] } {
    incr moved
  }
  if { $start_master($name) != [[$inst getMaster] getName] } {
    incr resized
  }
}
utl::info FLW 905 "eco: $added cells added, $moved moved, $resized resized"

# routing: the touched nets lose their wires and are routed again around the rest
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" && [$net getSigType] == "SIGNAL" } {
    set touched 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set name [$inst getName]
      if { ![info exists start_location($name)] || $start_location($name) != [$inst getLocation] } {
        set touched 1
        break
      }
    }
    if { $touched } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net [list {*}$eco_nets $config_clock $reset $chain_in] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
late_change_path eco

# the new registers' chain, for the scan check
set chains [open $::env(TME_BASE_CHAINS)]
set lines [split [string trimright [read $chains] "\n"] "\n"]
close $chains
set lambda_name [$lambda getName]
set out [open $::env(RESULTS_DIR)/scan_chains.tsv w]
set shift 0
set chain_of_lambda ""
foreach line $lines {
  lassign [split $line "\t"] chain clock position name
  if { [string map {\\ {}} $name] == [string map {\\ {}} $lambda_name] } {
    set chain_of_lambda $chain
    foreach flop $offset_flops {
      puts $out [join [list $chain $clock [expr { $position + $shift }] [$flop getName]] "\t"]
      incr shift
    }
  }
  if { $chain != $chain_of_lambda } {
    set shift 0
  }
  if { $position eq "position" } {
    puts $out $line
  } else {
    puts $out [join [list $chain $clock [expr { $position + $shift }] $name] "\t"]
  }
}
close $out
if { $chain_of_lambda eq "" } {
  utl::error FLW 906 "eco: [$lambda getName] is on no scan chain in $::env(TME_BASE_CHAINS)"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
