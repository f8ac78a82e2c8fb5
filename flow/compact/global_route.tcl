source [file join [file dirname [info script]] .. route_layers.tcl]

# hold is repaired after the clock tree and again on the routed design with
# extracted wires, but not at global route. its estimate put a clock trunk
# buffer 20 ps late (50.1 ps against 30.2 ps extracted, in the 1.2 GHz grade),
# and the repair there added 585 hold buffers that the extracted design
# did not need. in this floorplan it added 705, after which global route
# was over capacity at the channels' pin fronts
set ::env(HOLD_SLACK_MARGIN) -1000
