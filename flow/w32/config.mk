# the 256x32 window derivative: the low-power revision's netlist form with each window in eight 256x32 macros,
# in the released outline with the released pins
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

TME_W32 := $(TME_FLOW)/w32

export SYNTH_NETLIST_FILES = $(TME_ROOT)/build/w32/synth/triangle_me.v

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# sixteen window macros in one row with eight channels, see floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TME_W32)/floorplan.tcl

# pins of the released block
export POST_MACRO_PLACE_TCL = $(TME_FLOW)/pins_copy.tcl
export TME_PIN_TABLE        = $(TME_FLOW)/pins_released.tsv

# placement checks: sixteen window macros and three block macros
export TME_MACRO_COUNT = 19

# spare cells: the dense grid covers all eight disparity wrappers, the late change's read path
export TME_SPARE_UNITS = u_ctrl u_cost u_result u_loader u_tbank u_dbank u_dw0 u_dw1 u_dw2 u_dw3 u_dw4 u_dw5 u_dw6 u_dw7

# macro clock gates, fixed beside the clock pins once the rows have their taps
export POST_TAPCELL_TCL = $(TME_FLOW)/lp/macro_gates.tcl

# hold is repaired after the tree and on the routed design, not at global route,
# with the margins and routed repair of the later revisions
export PRE_GLOBAL_ROUTE_TCL   = $(TME_FLOW)/compact/global_route.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 20
export POST_DETAIL_ROUTE_TCL  = $(TME_FLOW)/compact/route_repair.tcl
export TME_ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export TME_ROUTE_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)

# final reports: the specification's macro power for the drop, and the window macro for the hold report's
# channel mouths
export TME_MACRO_POWER  = fakeram7_256x32 3e-3 fakeram7_128x64 3e-3
export TME_WINDOW_MACRO = fakeram7_256x32
