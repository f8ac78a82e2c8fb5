# the routed repair keeps to the cells of the earlier stages. the detailed
# routing step sets no cells aside, so the repair took the kit's hold cells
# (HB1xp67 and the like, which the platform's pattern bars elsewhere), and one
# of them drove a macro input 17 um away with 156 ps of slew at SS
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] .. route_repair.tcl]
