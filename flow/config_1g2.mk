# the 1.2 GHz grade: the base's settings, with the grade's netlist, constraints and pins, and the margins below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(TME_ROOT)/build/1g2/synth/triangle_me.v
export SDC_FILE            = $(TME_ROOT)/constraints/1g2/func.sdc

# pins of the released block, so that the grade drops into its place
export POST_MACRO_PLACE_TCL = $(TME_FLOW)/pins_copy.tcl
export TME_PIN_DEF          ?= $(TME_ROOT)/build/flow/2_floorplan.def

# hold margin from the trial's drift: the worst fast-corner hold slack fell from
# +8.0 ps after the repair at global route to +2.8 at sign-off, so 10 ps keeps
# about 5 ps at sign-off
export HOLD_SLACK_MARGIN = 10

# the hold repair may spend a path's setup slack down to this margin. at 0 it put
# up to six hold buffers on pixel-port paths and left them 15 ps from failing at
# sign-off; 20 ps, about 2.5% of the period, keeps hold buffers off such paths
export SETUP_SLACK_MARGIN = 20
