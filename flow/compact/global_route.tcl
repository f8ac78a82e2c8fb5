source [file join [file dirname [info script]] .. route_layers.tcl]

# hold is repaired after the clock tree and again on the routed design with
# extracted wires, but not at global route. its estimate put a clock trunk
# buffer 20 ps late (50.1 ps against 30.2 ps extracted, in the 1.2 GHz grade),
# and the repair there added about 600 hold buffers that the extracted design
# did not need, most of them at the channels' pin fronts, where they left
# global route over capacity
set ::env(HOLD_SLACK_MARGIN) -1000
