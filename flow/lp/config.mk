# the low-power revision: the base's floorplan and flow on its own netlist, with the released pins and a clock
# gate beside each macro's clock pin
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

TME_LP := $(TME_FLOW)/lp

export SYNTH_NETLIST_FILES = $(TME_ROOT)/build/lp/synth/triangle_me.v

# pins of the released block
export POST_MACRO_PLACE_TCL = $(TME_FLOW)/pins_copy.tcl
export TME_PIN_TABLE        = $(TME_FLOW)/pins_released.tsv

# macro clock gates, fixed beside the clock pins once the rows have their taps
export POST_TAPCELL_TCL = $(TME_LP)/macro_gates.tcl

# hold is repaired after the tree and on the routed design, not at global route,
# with the margins and routed repair of the later revisions
export PRE_GLOBAL_ROUTE_TCL   = $(TME_FLOW)/compact/global_route.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 20
export POST_DETAIL_ROUTE_TCL  = $(TME_FLOW)/compact/route_repair.tcl
export TME_ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export TME_ROUTE_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
