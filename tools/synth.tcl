lassign $argv candidates out threads rtl sdc defines
if {$candidates eq ""} { set candidates 8 }
if {$out eq ""} { set out build/synth }
if {$threads eq ""} { set threads 8 }
if {$rtl eq ""} { set rtl rtl }
# the speed grade's constraints, and its defines as NAME or NAME=VALUE separated by commas
if {$sdc eq ""} { set sdc constraints/func.sdc }
file mkdir $out/reports
set_thread_count $threads

# slow corner libraries, macros last
# all three thresholds are offered, and SLVT goes only where a path needs it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# barred cells
# the platform bars the thin cells for pin access. DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock
# gates come only from scan insertion and the clock gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DH* DL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# design
set define_options {}
foreach define [split $defines ,] {
  if {$define ne ""} { lappend define_options -define $define }
}
read_rtl -top triangle_me -parameter CANDIDATES=$candidates {*}$define_options [lsort [glob $rtl/*.sv]]
set_reset_inputs {core_rst_n fab_rst_n}

# registers stay as written, for the register-by-register checks after layout
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# a late derate beyond the constraints' own keeps room for what placement and wires lose.
# port budgets count from the registers' mean clock arrival, so the tree's depth is left out of port paths.
set_layout_estimate -figures {derate 0.05 latency 0}

# the clock gates are instantiated on purpose, also where their enable is constant
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -stages $out/stages

# netlist and reports
write_netlist $out/triangle_me.v
write_register_record $out/reports/registers.tsv
report_results > $out/reports/results.rpt
report_cell_usage -flat > $out/reports/cells.rpt
report_design_area > $out/reports/area.rpt
report_estimate -path_count 4 > $out/reports/estimate.rpt
report_checks -path_count 30 -format end > $out/reports/endpoints.rpt
report_checks -path_count 10 > $out/reports/paths.rpt
report_check_types -violators > $out/reports/electrical.rpt
