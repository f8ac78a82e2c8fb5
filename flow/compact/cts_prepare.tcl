source [file join [file dirname [info script]] .. cts_prepare.tcl]

# the macros' clock pins come off the tree while it is built, or the tree
# builder gives them a branch of their own balanced to the registers. they
# are hung on the register tree afterwards, one level above its leaves
set ::tme_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set term [$inst findITerm clk]
  lappend ::tme_macro_clocks [list [$inst getName] [[$term getNet] getName]]
  $term disconnect
}
utl::info FLW 831 "clock tree: [llength $::tme_macro_clocks] macro clock pins taken off"
