source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TME_SDC)
source [file join [file dirname [info script]] power_activity.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)

# the platform gives M8 and M9 no resistance, which stops the analysis; the
# values are those of the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# macros at the power that the specification assumes, in W by master, from the settings where a design has
# other macros
set macro_power {fakeram_256x64 6e-3 fakeram7_128x64 3e-3}
if { [info exists ::env(TME_MACRO_POWER)] } {
  set macro_power $::env(TME_MACRO_POWER)
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  } elseif { [[$inst getMaster] getType] == "BLOCK" } {
    utl::error FLW 871 "no power is set for macro $master"
  }
}

# fed over the M9 pins at the typical supply, 0.70 V
report_power
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -error_file $::env(REPORTS_DIR)/ir_$net.rpt \
    -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
