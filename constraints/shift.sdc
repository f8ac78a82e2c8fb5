source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]

# each chain stays on one clock, so no path joins core_clk and fab_clk here either, and no exception separates them

# propagated once the flow sources this file again after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the kit gives these macros a typical view only, so their delays take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# scan shift mode
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 150 [current_design]

# scan chains, eight on core_clk and one on fab_clk
set core_outside [at_mean_arrival core_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set fabric_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]

# resets
# each reset pin changes at any time and is sampled by a two-stage synchronizer on its own clock. the zero input
# delay only ties the pin to that clock, the delay into the first stage is bounded, and hold does not apply.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# functional ports
# the tester holds these ports during shift, so they keep the functional budgets, which the 10 ns period meets easily
set_input_delay {*}$core_outside -max 450 [get_ports {pix_valid pix_last pix_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {pix_valid pix_last pix_data*}]
set_output_delay {*}$core_outside -max 450 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_ready]
set_input_delay {*}$core_outside -max 400 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {res_valid res_last res_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_last res_data*}]
set_input_delay {*}$fabric_outside -max 600 [get_ports fab_in_*]
set_input_delay {*}$fabric_outside -min 0 [get_ports fab_in_*]
set_output_delay {*}$fabric_outside -max 600 [get_ports fab_out_*]
set_output_delay {*}$fabric_outside -min 0 [get_ports fab_out_*]
