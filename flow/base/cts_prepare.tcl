source [file join [file dirname [info script]] .. cts_prepare.tcl]

# the macros' clock pins leave the net before the tree is built, so that the
# tree builder balances the registers alone; cts_repair.tcl gives the macros a
# branch of their own, ahead of the registers that launch into them. where a
# macro has a clock gate of its own, the gate's clock input leaves the tree
# instead, and the branch feeds the gate
proc macro_gate { net } {
  if { [llength [$net getITerms]] != 2 } {
    return NULL
  }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]] } {
      return [$term getInst]
    }
  }
  return NULL
}

set ::macro_clock_pins {}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set term [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set gate [macro_gate [$term getNet]]
    if { $gate != "NULL" } {
      set gate_clock [$gate findITerm CLK]
      lappend ::macro_clock_pins [list [$inst getName] [[$term getMTerm] getName] [[$gate_clock getNet] getName] \
        [$gate getName]]
      $gate_clock disconnect
      incr gated
      continue
    }
    # any other clock net ahead of a macro would leave the macro off the branch
    if { [llength [[$term getNet] getBTerms]] == 0 } {
      utl::error FLW 884 "clock tree: [$inst getName] is clocked by [[$term getNet] getName], neither a clock port's net\
        nor a gate of its own"
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$term getMTerm] getName] [[$term getNet] getName]]
    $term disconnect
  }
}
utl::info FLW 880 "clock tree: [llength $::macro_clock_pins] macro clock pins set aside, $gated of them behind a gate"
