source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# views of this corner
set views $::env(TME_VIEWS_DIR)
set name $::env(TME_VIEW_NAME)
read_verilog $views/triangle_me.v
link_design triangle_me
read_spef -corner $::env(CORNERS) $views/triangle_me_$name.spef

# the mode's constraints are run command by command in a second interpreter. each command is applied to this
# session and kept with the comments above it, and each object query is kept as it is written. OpenSTA reads
# the calling commands as lists to name the line of a warning, so the calls below are made from a variable.
namespace eval handoff {
  variable objects {}
  variable references {}
  variable pending {}
  variable kept {}
  variable helper /opt/signoff/sdc.tcl
}

proc handoff::query {command args} {
  variable objects
  set text "\[[list $command {*}$args]\]"
  if { ![dict exists $objects $text] } {
    set call [list $command {*}$args]
    dict set objects $text [uplevel #0 $call]
  }
  return $text
}

proc handoff::apply {command args} {
  variable objects
  variable pending
  variable kept
  lappend kept [list $pending $command $args]
  set pending {}
  set call [list $command]
  foreach word $args {
    if { [dict exists $objects $word] } {
      lappend call [dict get $objects $word]
    } else {
      lappend call $word
    }
  }
  uplevel #0 $call
}

proc handoff::at_mean_arrival {clock} {
  variable objects
  variable references
  set call [list at_mean_arrival $clock]
  set words [uplevel #0 $call]
  set index [lsearch -exact $words -reference_pin]
  if { $index < 0 } {
    error "at_mean_arrival $clock gave no reference pin: [join $words]"
  }
  set pin [lindex $words $index+1]
  set text "\[[list get_pins [get_full_name $pin]]\]"
  dict set objects $text $pin
  dict set references $clock $pin
  lset words $index+1 $text
  return $words
}

proc handoff::source {file} {
  variable helper
  if { [file normalize $file] ne $helper } {
    error "$file is sourced by the constraints, and only $helper can be resolved"
  }
  set call [list source $file]
  uplevel #0 $call
}

set ::clock_tree_built 1
set reader [interp create]
$reader eval { set ::clock_tree_built 1 }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                 all_inputs all_outputs all_clocks all_registers current_design} {
  interp alias $reader $command {} handoff::query $command
}
foreach command {create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
                 set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_disable_timing
                 set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
                 set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path} {
  interp alias $reader $command {} handoff::apply $command
}
interp alias $reader at_mean_arrival {} handoff::at_mean_arrival
interp alias $reader source {} handoff::source

# read
set constraints $::env(TME_HANDOFF_SDC)
set mode [file rootname [file tail $constraints]]
set stream [open $constraints]
set command ""
foreach line [split [read $stream] \n] {
  if { $command eq "" && [regexp {^\s*(#.*)?$} $line] } {
    lappend handoff::pending $line
    continue
  }
  append command $line \n
  if { [info complete $command] } {
    $reader eval $command
    set command ""
  }
}
close $stream
if { $command ne "" } {
  error "$constraints ends inside a command"
}

proc handoff::words {arguments} {
  variable objects
  set words {}
  foreach word $arguments {
    if { [dict exists $objects $word] } {
      lappend words $word
    } else {
      lappend words [list $word]
    }
  }
  join $words
}

# the arrival that a reference pin adds to a delay: OpenSTA takes the late one for -max and the early one for
# -min, on outputs as on inputs, and removes no common path pessimism from either
proc handoff::resolve {command arguments} {
  variable objects
  set index [lsearch -exact $arguments -reference_pin]
  if { $index < 0 } {
    return [list "$command [words $arguments]"]
  }
  set pin [dict get $objects [lindex $arguments $index+1]]
  set arguments [lreplace $arguments $index $index+1]
  set edge [expr { "-clock_fall" in $arguments ? "fall" : "rise" }]
  set sides {}
  foreach side {max min} {
    if { "-$side" in $arguments } {
      lappend sides $side
    }
  }
  if { $sides eq {} } {
    set sides {max min}
  }
  set position -1
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    if { $word eq "-clock" } {
      incr index
    } elseif { [string is double -strict $word] } {
      set position $index
      break
    }
  }
  if { $position < 0 } {
    error "no delay in $command $arguments"
  }
  set lines {}
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_$edge]
    if { ![string is double -strict $arrival] } {
      error "no $side arrival at [get_full_name $pin]"
    }
    set delay [lindex $arguments $position]
    set delay [expr { $command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival }]
    set resolved [lreplace $arguments $position $position [format %.3f $delay]]
    if { "-$side" ni $resolved } {
      set resolved [linsert $resolved $position -$side]
    }
    lappend lines "$command [words $resolved]"
  }
  return $lines
}

# the reference registers, for the notes at the top
set notes {}
dict for {clock pin} $handoff::references {
  lappend notes [format "# %s: %s, early %.3f ps, late %.3f ps" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# write
set body {}
foreach entry $handoff::kept {
  lassign $entry comments command arguments
  foreach comment $comments {
    lappend body $comment
  }
  if { $command in {set_input_delay set_output_delay} } {
    lappend body {*}[handoff::resolve $command $arguments]
  } else {
    lappend body "$command [handoff::words $arguments]"
  }
}
while { [lindex $body 0] eq "" } {
  set body [lrange $body 1 end]
}
set text [join [list \
  "# generated by flow/handoff_sdc.tcl from constraints/$mode.sdc at the $name corner" \
  "# port delays include the clock arrival at the register nearest the mean of their clock, the late arrival in -max" \
  "# and the early one in -min, so they count from the clock edge at the port" \
  {*}$notes \
  "" \
  {*}$body] \n]
if { [regexp -line {^\s*source\M|-reference_pin} $text] } {
  error "the hand-off constraints still need the helper"
}
set output $views/triangle_me_${mode}_$name.sdc
set stream [open $output w]
puts $stream $text
close $stream
puts "wrote $output"
