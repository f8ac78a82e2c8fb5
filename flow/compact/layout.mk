# the compact derivative from release 1.7: its released floorplan and placement, with the base's tree, clock
# branch, repair rule and recovery
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(TME_FLOW)/recovery.mk

export HOLD_SLACK_MARGIN = 12
export TME_MACRO_EARLY   = 46
