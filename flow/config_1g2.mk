# the 1.2 GHz grade: the base's settings, with the grade's netlist, constraints and pins, and the margins below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(TME_ROOT)/build/1g2/synth/triangle_me.v
export SDC_FILE            = $(TME_ROOT)/constraints/1g2/func.sdc

# pins of the released block, so that the grade drops into its place
export POST_MACRO_PLACE_TCL = $(TME_FLOW)/pins_copy.tcl
export TME_PIN_TABLE        = $(TME_FLOW)/pins_released.tsv

# hold margin from the trial's drift: the worst fast-corner hold slack fell from
# +8.0 ps after the repair at global route to +2.8 at sign-off, so 10 ps keeps
# about 5 ps at sign-off
export HOLD_SLACK_MARGIN = 10

# the hold repair may spend a path's setup slack down to this margin. at 0 it put
# up to six hold buffers on pixel-port paths and left them 15 ps from failing at
# sign-off; 20 ps, about 2.5% of the period, keeps hold buffers off such paths
export SETUP_SLACK_MARGIN = 20

# a spare cluster within 16 um of every control and read-path register, so that
# the floorplan check's bound of 18 um holds after legalization: the grade's
# timing pulls some channel registers toward the pixel port, away from the grid
export TME_SPARE_REACH = 16

# detailed routing left the pixel-port paths up to 20 ps below the setup margin
# in the grade, so the routed design is repaired once more to the same margins
export POST_DETAIL_ROUTE_TCL = $(TME_FLOW)/route_repair.tcl
export TME_ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export TME_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
