export DESIGN_NAME     = triangle_me
export DESIGN_NICKNAME = triangle_me
export PLATFORM        = asap7

TME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TME_FLOW := $(TME_ROOT)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(TME_ROOT)/build/synth/triangle_me.v
export SDC_FILE            ?= $(TME_ROOT)/constraints/func.sdc

# libraries: setup corner, three thresholds, flops and clock buffers in RVT
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# floorplan: the outline frozen with the RTL, see outline.tcl
export DIE_AREA  = 0 0 178.524 119.610
export CORE_AREA = 1.080 1.080 177.444 118.530

export POST_FLOORPLAN_TCL   = $(TME_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(TME_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TME_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export PDN_TCL              = $(TME_FLOW)/pdn.tcl

# routing layers, M8 and M9 are supply only
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# scan, stitched after the first global placement
export POST_GLOBAL_PLACE_TCL = $(TME_FLOW)/scan_stitch.tcl
export TME_SCAN_CHAINS_CORE  = 8
export TME_SCAN_CHAINS_FAB   = 1

# spare cells for metal-only changes, placed once the logic has its place
export PRE_RESIZE_TCL = $(TME_FLOW)/spare_cells.tcl

# corners from the clock tree on, passed by flow.mk: setup at SS, hold at SS
# and FF. the macros have a typical view only, which serves every corner
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree, with its skew bounded, or the tree builder spends skew on timing
export CTS_ARGS               = -max_skew 30
export PRE_CTS_TCL            = $(TME_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(TME_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold margin from the measured drift: the worst fast-corner hold slack fell
# from 15.0 ps after the tree to 13.8 at global route and 10.1 at sign-off,
# so 5 ps covers the drift, where 15 bought about 1,500 more buffers
export HOLD_SLACK_MARGIN      = 5

# routing
export PRE_GLOBAL_ROUTE_TCL  = $(TME_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TME_FLOW)/route_overflow.tcl

# final: the drop is analysed at the typical corner by ir_drop.tcl, power
# and drop take functional activity, and fakeram has no GDS
export PRE_FINAL_REPORT_TCL = $(TME_FLOW)/power_activity.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export GDS_ALLOW_EMPTY   = fakeram.*
