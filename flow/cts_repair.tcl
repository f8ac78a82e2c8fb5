set block [ord::get_db_block]

# a gate of ten registers or fewer can be left without a buffer of its own
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads [expr { [llength [$net getITerms]] - 1 }]
  set buffered 0
  foreach term [$net getITerms] {
    if { [string match BUF* [[[$term getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { !$buffered && $loads <= 10 } {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name [$inst getName]_leaf -net_name [$net getName]_leaf
    utl::info FLW 842 "clock tree: buffer added behind [$inst getName], $loads registers"
  }
}

# scan order by clock leaf, now that the leaves exist
source [file join [file dirname [info script]] scan_reorder.tcl]

# constraints again with the tree in place, so that port delays count from
# the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TME_SDC)

# scan_en stays free during repair, so that the shift paths of the chains
# get hold buffers too; each mode's own constraints time them afterwards
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
if { [info exists ::env(TME_TREE_REPAIR_DESIGN)] } {
  repair_design
  estimate_parasitics -placement
}
repair_timing_helper

# repair can take out the buffer behind an input port, which every port
# must keep: it is put back and kept from later repairs
foreach port [all_inputs] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set bare 0
  foreach term [$net getITerms] {
    if { ![string match BUF* [[[$term getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer -net_name [$net getName]_buffered]
    set_dont_touch $buffer
    utl::info FLW 843 "port [get_full_name $port] buffered again"
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
