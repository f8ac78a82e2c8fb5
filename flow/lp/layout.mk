# the low-power revision from release 1.7: its released floorplan and placement, with the base's tree, repair
# rule and recovery, and the clock branch feeding each macro's gate
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(TME_FLOW)/recovery.mk

export HOLD_SLACK_MARGIN = 12
export TME_MACRO_EARLY   = 46

# a second pass of the spare pool adds a cluster for any register of the dense units left farther than 16 um from
# every cluster, as in the grade and the compact derivative: with the netlist of the neighbor store's clear, the
# first pass left u_dw3.write_data[17] 18.4 um from its nearest cluster, beyond the plan's 18 um
export TME_SPARE_REACH = 16
