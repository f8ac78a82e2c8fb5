source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TME_FINAL_DB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
set name $::env(TME_VIEW_NAME)
set base $::env(TME_VIEWS_DIR)/triangle_me_$name

# parasitics
# the kit has one set of extraction rules, so the three corners get the same wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $base.spef
read_spef -corner $corner $base.spef

# constraints
# set_driving_cell would put the slow buffer's delay into every arc of the model, and the chip drives the pins
# with cells of its own, so those lines are left out of a copy of the func constraints made here
set source [open $::env(TME_VIEW_SDC)]
set filtered [open $::env(OBJECTS_DIR)/views_$name.sdc w]
foreach line [split [read $source] \n] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    puts $filtered $line
  }
}
close $source
close $filtered
read_sdc $::env(OBJECTS_DIR)/views_$name.sdc

write_timing_model -scene $corner -library_name triangle_me_$name -cell_name triangle_me $base.lib
