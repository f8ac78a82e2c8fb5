# the 256x32 window derivative from release 1.7: its released floorplan and placement, with the base's tree,
# repair rule and recovery, and the clock branch feeding each macro's gate
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(TME_FLOW)/recovery.mk

export HOLD_SLACK_MARGIN = 12
export TME_MACRO_EARLY   = 46
