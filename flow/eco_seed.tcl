source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TME_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(TME_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# setup on the paths that the change joins, on extracted wires, before and after it
proc seed_paths {label {registers {}}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$label.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  foreach {name pins} {
    "best cost" {u_cost.best_cost*/D}
    "winner cost" {u_cost.win_cost*/D}
    "queue bit 33" {u_result.g_entry*.stored?33?*/D}
    "seed" {}
  } {
    if { $name == "seed" } {
      set endpoints [lmap inst $registers { get_pins [$inst getName]/D }]
    } else {
      set endpoints [get_pins $pins]
    }
    if { [llength $endpoints] == 0 } {
      continue
    }
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $endpoints -path_delay $delay -sort_by_slack] 0]
      utl::info FLW 927 [format "eco: %s, worst %s slack into the %s registers %.1f ps" $label \
        [expr { $delay == "max" ? "setup" : "hold" }] $name [get_property $path slack]]
    }
    report_checks -to $endpoints -path_delay max -fields {fanout cap slew} -digits 1
  }
}
seed_paths base

# the router keeps the base's routes and takes up only the nets whose wires are removed below
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

foreach inst [$block getInsts] {
  set start_location([$inst getName]) [$inst getLocation]
  set start_master([$inst getName]) [[$inst getMaster] getName]
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isSequential] && [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 920 "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return NULL
}

# the register and the inversions behind a net, through buffers and inverters
proc source_of {net} {
  set parity 0
  while { 1 } {
    set inst [driver_of $net]
    if { $inst == "NULL" } {
      return [list NULL $parity]
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match INV* $master] } {
      set net [[$inst findITerm A] getNet]
      set parity [expr { !$parity }]
    } else {
      return [list $inst $parity]
    }
  }
}

# the input nets of an AND-OR gate, by product term: {A1 A2 ..} {B1 ..} {C}
proc terms_of {inst} {
  set terms {}
  foreach letter {A B C} {
    set term {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [$iterm isInputSignal] && [regexp "^${letter}\[0-9\]*\$" $pin] } {
        lappend term [$iterm getNet]
      }
    }
    if { [llength $term] > 0 } {
      lappend terms $term
    }
  }
  return $terms
}

# the nets of a term other than those that come from a register, and that register's net
proc split_term {term register} {
  set own {}
  set others {}
  foreach net $term {
    lassign [source_of $net] inst parity
    if { $inst == $register } {
      lappend own $net
    } else {
      lappend others $net
    }
  }
  return [list $own [lsort -unique $others]]
}

proc term_with {terms register} {
  foreach term $terms {
    if { [llength [lindex [split_term $term $register] 0]] > 0 } {
      return $term
    }
  }
  utl::error FLW 921 "eco: no product term reaches [$register getName]"
}

proc only {nets what} {
  if { [llength $nets] != 1 } {
    utl::error FLW 922 "eco: [llength $nets] nets found for $what"
  }
  return [lindex $nets 0]
}

# selects
# the running best and the winner keep their values through an AND-OR gate in front of each register.
# in the best's gate one term holds the register's own value with the hold enable, the other the
# candidate with the load enable. in the winner's gate the next-best mux sits in a second AND-OR gate,
# one term for the candidate with the replace select and one for the best with its complement
set best_cost [find_register {u_cost.best_cost\[0\]*}]
set win_cost [find_register {u_cost.win_cost\[0\]*}]
set candidate_cost [find_register {u_cost.candidate_cost\[0\]*}]

set best_gate [driver_of [[$best_cost findITerm D] getNet]]
set best_terms [terms_of $best_gate]
set best_hold [only [lindex [split_term [term_with $best_terms $best_cost] $best_cost] 1] "the best's hold enable"]
set best_load [only [lindex [split_term [term_with $best_terms $candidate_cost] $candidate_cost] 1] \
  "the best's load enable"]

set win_gate [driver_of [[$win_cost findITerm D] getNet]]
set win_terms [terms_of $win_gate]
set win_hold [only [lindex [split_term [term_with $win_terms $win_cost] $win_cost] 1] "the winner's hold enable"]
set next_gate NULL
foreach term $win_terms {
  foreach net $term {
    set inst [driver_of $net]
    if { $inst != "NULL" && [string match AO33* [[$inst getMaster] getName]] } {
      set next_gate $inst
    }
  }
}
if { $next_gate == "NULL" } {
  utl::error FLW 923 "eco: no next-best gate in front of [$win_cost getName]"
}
set next_terms [terms_of $next_gate]
lassign [split_term [term_with $next_terms $candidate_cost] $candidate_cost] - candidate_side
lassign [split_term [term_with $next_terms $best_cost] $best_cost] - best_side
set win_load [only [lmap net $candidate_side { expr { $net in $best_side ? $net : [continue] } }] \
  "the winner's load enable"]
set replace [only [lsearch -all -inline -not -exact $candidate_side $win_load] "the replace select"]
set keep_best [only [lsearch -all -inline -not -exact $best_side $win_load] "the replace select's complement"]

# the seed start selects the seed inputs of the candidate registers. the restart register takes it ANDed with
# the first group
set restart [find_register {u_cost.candidate_restart*}]
set restart_gate [driver_of [[$restart findITerm D] getNet]]
set seed_start {}
foreach iterm [$restart_gate getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [source_of [$iterm getNet]] inst parity
    if { ![string match {*sad_first_group*} [$inst getName]] } {
      lappend seed_start [$iterm getNet]
    }
  }
}
set seed_start [only $seed_start "the seed start"]

foreach {name net} [list "best hold" $best_hold "best load" $best_load "winner hold" $win_hold \
  "winner load" $win_load replace $replace "keep best" $keep_best "seed start" $seed_start] {
  utl::info FLW 924 "eco: $name is [$net getName]"
}

# spares
# each function takes the nearest unused spare of its kind to the pins that it joins
set used {}
set touched {}

proc location_of {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
      incr count
    }
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

proc take_spare {kind nets} {
  lassign [location_of $nets] x y
  set best NULL
  set best_distance inf
  foreach inst [$::block getInsts] {
    if { ![regexp "^spare_\[0-9\]+_\[0-9\]+_$kind\[0-9\]+\$" [$inst getName]] || $inst in $::used } {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 925 "eco: no spare $kind left"
  }
  lappend ::used $best
  $best setDoNotTouch 0
  utl::info FLW 926 [format "eco: %s for %s, %.1f um from its pins" [$best getName] [join [lmap net $nets \
    { $net getName }] ", "] [expr { $best_distance / 1000.0 }]]
  return $best
}

# the pool's tie nets are don't-touch, which holds only for the rewiring itself
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    lappend ::touched $old
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  lappend ::touched $net
}

proc output_net {inst name} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $::block eco_seed_$name]
        $iterm connect $net
      }
      lappend ::touched $net
      return $net
    }
  }
}

proc cluster_high {inst} {
  regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> prefix
  return [$::block findNet ${prefix}_high]
}

# seed registers
# candidate_seed samples the seed start. best_seed and win_seed hold through an AOI22 mux on the same
# enables as the running best and the winner, and each register's QN is the complement of its value.
# each spare register's clock pin moves from its tie cell to the clock leaf of its neighbour in the RTL
set candidate_flop [take_spare flop [list $seed_start]]
connect_pin $candidate_flop D $seed_start
connect_pin $candidate_flop CLK [[$restart findITerm CLK] getNet]
set candidate_bar [output_net $candidate_flop candidate_seed_n]

set best_flop [take_spare flop [list $best_load $best_hold]]
connect_pin $best_flop CLK [[$best_cost findITerm CLK] getNet]
set best_bar [output_net $best_flop best_seed_n]
set best_mux [take_spare aoi [list $best_load $best_hold $candidate_bar]]
foreach {pin net} [list A1 $best_load A2 $candidate_bar B1 $best_hold B2 $best_bar] {
  connect_pin $best_mux $pin $net
}
connect_pin $best_flop D [output_net $best_mux best_seed_d]

set win_flop [take_spare flop [list $win_load $win_hold]]
connect_pin $win_flop CLK [[$win_cost findITerm CLK] getNet]
set win_bar [output_net $win_flop win_seed_n]
set next_mux [take_spare ao [list $replace $keep_best $candidate_bar $best_bar]]
foreach {pin net} [list A1 $replace A2 $candidate_bar B1 $keep_best B2 $best_bar] {
  connect_pin $next_mux $pin $net
}
set next_bar [output_net $next_mux next_seed_n]
set win_mux [take_spare aoi [list $win_load $win_hold $next_bar]]
foreach {pin net} [list A1 $win_load A2 $next_bar B1 $win_hold B2 $win_bar] {
  connect_pin $win_mux $pin $net
}
connect_pin $win_flop D [output_net $win_mux win_seed_d]

# scan: each seed register goes into the chain just ahead of its clock neighbour, and takes its scan enable
set links [list $candidate_flop $restart $best_flop $best_cost $win_flop $win_cost]
foreach {spare neighbour} $links {
  connect_pin $spare SE [[$neighbour findITerm SE] getNet]
  connect_pin $spare SI [[$neighbour findITerm SI] getNet]
  connect_pin $neighbour SI [[$spare findITerm QN] getNet]
}

# result queue
# entry 3 takes the flag on a push. entries 0 to 2 keep their NOR2 for the shift from the entry behind,
# and an AO22 adds the flag under the entry's push select, which is the NOR2's other input
set last_entry [find_register {u_result.g_entry\[3\].stored\[33\]*}]
set seed_inverter [take_spare inv [list $win_bar [[$last_entry findITerm D] getNet]]]
connect_pin $seed_inverter A $win_bar
set seed [output_net $seed_inverter win_seed]
connect_pin $last_entry D $seed

for {set entry 0} {$entry < 3} {incr entry} {
  set flop [find_register "u_result.g_entry\\\[$entry\\\].stored\\\[33\\\]*"]
  set next [find_register "u_result.g_entry\\\[[expr { $entry + 1 }]\\\].stored\\\[33\\\]*"]
  set shift [[$flop findITerm D] getNet]
  lassign [source_of $shift] gate parity
  if { ![string match NOR2* [[$gate getMaster] getName]] || $parity != 0 } {
    utl::error FLW 928 "eco: entry $entry's bit 33 is not a NOR2 of the entry behind"
  }
  set push {}
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [lindex [source_of [$iterm getNet]] 0] != $next } {
      lappend push [$iterm getNet]
    }
  }
  set push [only $push "entry $entry's push select"]
  set mux [take_spare ao [list $push $shift $seed]]
  foreach {pin net} [list A1 $seed A2 $push B1 $shift B2 [cluster_high $mux]] {
    connect_pin $mux $pin $net
  }
  connect_pin $flop D [output_net $mux entry_${entry}_seed]
}

# what changed
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists start_location($name)] } {
    incr added
  } elseif { $start_location($name) != [$inst getLocation] } {
    incr moved
  } elseif { $start_master($name) != [[$inst getMaster] getName] } {
    incr resized
  }
}
utl::info FLW 929 "eco: [llength $used] spares used, $added cells added, $moved moved, $resized resized"

# what the pool has left within 20 um of the cost unit's and the result queue's registers
set near [expr { round(20 * [$block getDbUnitsPerMicron]) }]
set anchors {}
foreach inst [$block getInsts] {
  if { [regexp {^u_(cost|result)\.} [$inst getName]] && [[$inst getMaster] isSequential] } {
    lappend anchors [$inst getLocation]
  }
}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_[0-9]+_[0-9]+_([a-z]+)[0-9]+$} [$inst getName] -> kind] || $inst in $used } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach anchor $anchors {
    lassign $anchor ax ay
    if { abs($ax - $x) + abs($ay - $y) <= $near } {
      incr left($kind)
      break
    }
  }
}
utl::info FLW 932 "eco: spares left within 20 um of the cost and result registers:\
  [join [lmap kind [lsort [array names left]] { format "%s %d" $kind $left($kind) }] {, }]"

# routing: the touched nets lose their wires and are routed again around the rest
set touched [lsort -unique $touched]
foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 930 "eco: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
seed_paths eco [list $candidate_flop $best_flop $win_flop]

# the chain list with the seed registers, for the scan check
foreach {spare neighbour} $links {
  set ahead_of([string map {\\ {}} [$neighbour getName]]) [$spare getName]
}
set chains [open $::env(TME_BASE_CHAINS)]
set lines [split [string trimright [read $chains] "\n"] "\n"]
close $chains
set out [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $out [lindex $lines 0]
set shift 0
set last_chain ""
set linked 0
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] chain clock position name
  if { $chain != $last_chain } {
    set shift 0
    set last_chain $chain
  }
  if { [info exists ahead_of([string map {\\ {}} $name])] } {
    puts $out [join [list $chain $clock [expr { $position + $shift }] $ahead_of([string map {\\ {}} $name])] "\t"]
    incr shift
    incr linked
  }
  puts $out [join [list $chain $clock [expr { $position + $shift }] $name] "\t"]
}
close $out
if { $linked != [llength $links] / 2 } {
  utl::error FLW 931 "eco: $linked of [expr { [llength $links] / 2 }] seed registers found a place in the chain list"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
