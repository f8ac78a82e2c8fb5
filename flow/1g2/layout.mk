# the 1.2 GHz grade from release 1.7: its released floorplan and placement, with the base's tree, clock branch,
# repair rule and recovery
include $(dir $(lastword $(MAKEFILE_LIST)))../config_1g2.mk
include $(TME_FLOW)/recovery.mk

export HOLD_SLACK_MARGIN = 12
export TME_MACRO_EARLY   = 46

# detailed routing lowers the grade's port paths by up to 17 ps, where the base's routing raised its worst path, so
# the recovery keeps 40 ps of setup
export TME_RECOVER_MARGIN = 40
