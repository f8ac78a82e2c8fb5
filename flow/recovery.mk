# the base's tree, clock branch, repair rule and recovery, for a revision laid out again from its released
# placement; included after the revision's own settings, which it leaves as they are up to the clock tree

# clock tree in SLVT buffers, the macros on their own branch
TME_TREE_BUFFERS = BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
	BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS        = -max_skew 30 -buf_list {$(TME_TREE_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL     = $(TME_FLOW)/base/cts_prepare.tcl
export POST_CTS_TCL    = $(TME_FLOW)/base/cts_repair.tcl
export TME_MACRO_TAP_BUFFER = BUFx12f_ASAP7_75t_SL
export TME_MACRO_PIN_BUFFER = BUFx4f_ASAP7_75t_SL

# slew repaired after the chains are ordered, ahead of the hold repair
export TME_TREE_REPAIR_DESIGN = 1

# hold after the tree and on the routed design, not at global route
export PRE_GLOBAL_ROUTE_TCL   = $(TME_FLOW)/compact/global_route.tcl
export SETUP_SLACK_MARGIN     = 20
export POST_DETAIL_ROUTE_TCL  = $(TME_FLOW)/compact/route_repair.tcl
export TME_ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export TME_ROUTE_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)

# recovery down to the repair's setup margin and a slew of 90 ps
export TME_RECOVER_MARGIN = $(SETUP_SLACK_MARGIN)
export TME_RECOVER_SLEW   = 90
