# the compact derivative: the base's netlist, constraints and flow in an outline 80% of the base's area
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

TME_COMPACT := $(TME_FLOW)/compact

# outline from a 65% starting utilization, see outline.tcl
export DIE_AREA  = 0 0 159.948 106.650
export CORE_AREA = 1.080 1.080 158.868 105.570

export MACRO_PLACEMENT_TCL  = $(TME_COMPACT)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TME_COMPACT)/pins.tcl
export TME_PIN_TABLE        = $(TME_FLOW)/pins_released.tsv

# placement: the free area outside the macros and their halos is about 58%
# full once the design is repaired and routed
export PLACE_DENSITY = 0.70

export PRE_RESIZE_TCL = $(TME_COMPACT)/spare_cells.tcl

# fabric bus pins on every third M6 track, in two halves 26 um apart, so that
# M6 over the banks' middle is left to the read and write buses that turn
# there toward the array
export TME_FABRIC_TRACKS = 3
export TME_FABRIC_GAP    = 26

# routing: no hold repair at global route, see global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TME_COMPACT)/global_route.tcl

# hold and setup margins and the routed repair of the 1.2 GHz grade
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 20
export POST_DETAIL_ROUTE_TCL  = $(TME_COMPACT)/route_repair.tcl
export TME_ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export TME_ROUTE_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)

# a spare cluster within 16 um of every control and read-path register, as in the grade, so that the bound of
# 18 um holds after legalization
export TME_SPARE_REACH = 16
