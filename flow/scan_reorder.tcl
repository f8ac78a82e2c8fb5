# the chains were stitched by position before the tree existed, so that
# neighbors in a chain often sit on different clock leaves. once the tree is
# built, each chain is ordered again so that the flops of one leaf follow one
# another, and the leaves of one branch too: a link pays hold for the skew
# and the derates of the clock path that its two flops do not share, and the
# derates alone, 5% each way on 60 ps or more, exceed the slack of a link

proc single_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return ""
}

# repair after placement can leave buffers, or pairs of inverters, between
# one flop's QN and the next SI: the next flop is found through them
proc is_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match INV* $master] }]
}

proc next_in_chain { net } {
  set nets [list [list $net 0 {}]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets item]
    lassign $item net inversions repeaters
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        continue
      }
      set load [$term getInst]
      if { [[$term getMTerm] getName] == "SI" } {
        return [list $load $inversions $repeaters]
      }
      if { [is_repeater $load] } {
        set inverting [string match INV* [[$load getMaster] getName]]
        lappend nets [list [[$load findITerm Y] getNet] [expr { $inversions + $inverting }] \
          [concat $repeaters [list $load]]]
      }
    }
  }
  return {}
}

# chain order as stitched: scan_in, repeaters, then QN to SI
proc traced_chain { index } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  set repeaters {}
  while { 1 } {
    set found [next_in_chain $net]
    if { [llength $found] == 0 } {
      break
    }
    lassign $found flop inversions between
    if { $inversions % 2 } {
      utl::error FLW 866 "an odd number of inverters feeds the scan input of [$flop getName]"
    }
    if { [llength $order] > 0 } {
      lappend repeaters {*}$between
    }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  return [list $order $repeaters]
}

# a repeater left without loads goes, and the repeaters ahead of it too
proc remove_unloaded { repeaters } {
  set removed 0
  set changed 1
  while { $changed } {
    set changed 0
    set kept {}
    foreach inst $repeaters {
      set net [[$inst findITerm Y] getNet]
      if { $net != "NULL" && [llength [$net getITerms]] > 1 } {
        lappend kept $inst
        continue
      }
      foreach term [$inst getITerms] {
        if { [$term getNet] != "NULL" && [$term getSigType] == "SIGNAL" } {
          $term disconnect
        }
      }
      if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
    set repeaters $kept
  }
  return $removed
}

# clock nets from the flop's leaf up to the root, through buffers and gates
proc clock_path { inst } {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    lappend nets $net
    set driver [single_driver $net]
    if { $driver == "" } {
      break
    }
    set input ""
    foreach term [$driver getITerms] {
      if { [$term isInputSignal] && [$term getNet] != "NULL" && [[$term getNet] getSigType] == "CLOCK" } {
        set input [$term getNet]
      }
    }
    if { $input == "" } {
      break
    }
    set net $input
  }
  return $nets
}

# stable grouping by one level of the tree, groups in order of first member
proc group_by_level { flops paths level } {
  set groups {}
  foreach flop $flops {
    set path [dict get $paths $flop]
    set key [expr { $level < [llength $path] ? [[lindex $path $level] getName] : "" }]
    dict lappend groups $key $flop
  }
  return [concat {*}[dict values $groups]]
}

proc qn_net { inst } {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
set source [open $chain_file]
gets $source
set clocks {}
set lengths {}
while { [gets $source line] >= 0 } {
  lassign [split $line \t] chain clock
  dict set clocks $chain $clock
  dict incr lengths $chain
}
close $source

set links_before 0
set links_after 0
set out [open $chain_file w]
puts $out "chain\tclock\tposition\tinstance"
foreach chain [lsort -integer [dict keys $clocks]] {
  lassign [traced_chain $chain] order repeaters
  set length [llength $order]
  if { $length != [dict get $lengths $chain] } {
    utl::error FLW 867 "scan chain $chain traced with $length flops, stitched with [dict get $lengths $chain]"
  }

  # grouped by leaf, then by each level above it; the last flop, cleared by
  # reset, stays last
  set last [lindex $order end]
  set body [lrange $order 0 end-1]
  set paths {}
  set depth 0
  set leaves {}
  foreach flop $body {
    set path [clock_path $flop]
    dict set paths $flop $path
    set depth [expr { max($depth, [llength $path]) }]
    dict set leaves [[lindex $path 0] getName] 1
  }
  for { set level 0 } { $level < $depth } { incr level } {
    set body [group_by_level $body $paths $level]
  }
  set new_order [concat $body [list $last]]
  if { [llength $new_order] != $length } {
    utl::error FLW 862 "scan chain $chain lost flops while ordered by clock leaf"
  }

  foreach flop $order next [lrange $order 1 end] {
    if { $next != "" && [[$flop findITerm CLK] getNet] != [[$next findITerm CLK] getNet] } {
      incr links_before
    }
  }
  foreach flop $new_order next [lrange $new_order 1 end] {
    if { $next != "" && [[$flop findITerm CLK] getNet] != [[$next findITerm CLK] getNet] } {
      incr links_after
    }
  }

  # rewire each QN to the next SI; the first flop and its link to scan_in
  # stay as they are
  if { [lindex $new_order 0] != [lindex $order 0] } {
    utl::error FLW 868 "scan chain $chain would start on another flop"
  }
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] disconnect
  }
  foreach flop [lrange $new_order 0 end-1] next [lrange $new_order 1 end] {
    [$next findITerm SI] connect [qn_net $flop]
  }

  set removed [remove_unloaded $repeaters]

  # every QN net still has a load, since the last flop stays last
  foreach flop $new_order {
    set net [[$flop findITerm QN] getNet]
    if { [llength [$net getITerms]] < 2 } {
      utl::error FLW 863 "[$flop getName] drives nothing after the chains were ordered again"
    }
  }

  set position 0
  foreach flop $new_order {
    puts $out "$chain\t[dict get $clocks $chain]\t$position\t[$flop getName]"
    incr position
  }
  utl::info FLW 864 "scan chain $chain: $length flops on [dict size $leaves] leaves, $removed repeaters removed"
}
close $out
utl::info FLW 865 "scan links between clock leaves: $links_before before, $links_after after ordering by leaf"
