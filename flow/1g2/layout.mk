# the 1.2 GHz grade from release 1.7: its released floorplan and placement, with the base's tree, clock branch,
# repair rule and recovery
include $(dir $(lastword $(MAKEFILE_LIST)))../config_1g2.mk
include $(TME_FLOW)/recovery.mk

export HOLD_SLACK_MARGIN = 12
export TME_MACRO_EARLY   = 46

# the grade keeps 30 ps of setup in the recovery, 10 ps over the repair's margin, since detailed routing took
# its port paths 17 ps lower in an earlier layout, and the routed repair restores the margin
export TME_RECOVER_MARGIN = 30

# at 1.2 GHz the branch's BUFx12f at the tap drew 9 uW each in the first trial, so a BUFx6f drives the wire
export TME_MACRO_TAP_BUFFER = BUFx6f_ASAP7_75t_SL

# the trees stop at BUFx12f but at their roots: at 1.2 GHz the fabric tree's twenty BUFx24 leaves drew 0.38 mW in
# the first trial, against 0.27 mW for the whole released fabric tree
TME_TREE_BUFFERS = BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
	BUFx12f_ASAP7_75t_SL
