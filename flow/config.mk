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

# floorplan: the outline comes from the netlist's area, see outline.tcl
TME_OUTLINE ?= $(TME_ROOT)/build/flow/outline.mk
-include $(TME_OUTLINE)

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
