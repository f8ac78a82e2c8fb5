# functional activity for the flow's power and drop figures: scan enable low, scan inputs still, resets
# released. case analysis does not reach the activity propagation, and a toggling scan enable would carry
# each chain neighbour's activity into every scan flop, so the figure would follow the chain order
set_power_activity -input_ports [get_ports {scan_en scan_in*}] -activity 0 -duty 0
set_power_activity -input_ports [get_ports {core_rst_n fab_rst_n}] -activity 0 -duty 1
