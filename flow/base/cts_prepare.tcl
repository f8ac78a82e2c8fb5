source [file join [file dirname [info script]] .. cts_prepare.tcl]

# the macros' clock pins leave the net before the tree is built, so that the
# tree builder balances the registers alone; cts_repair.tcl gives the macros a
# branch of their own, ahead of the registers that launch into them
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set term [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    lappend ::macro_clock_pins [list [$inst getName] [[$term getMTerm] getName] [[$term getNet] getName]]
    $term disconnect
  }
}
utl::info FLW 880 "clock tree: [llength $::macro_clock_pins] macro clock pins set aside"
