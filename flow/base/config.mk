# the base's layout from release 1.6: the released floorplan and placement, a shorter clock tree with a branch
# of the macros' own, hold repair to the later revisions' rule, and a recovery stage
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

TME_BASE := $(TME_FLOW)/base

# the released pins, from the released pin table, as the other revisions take them: the pin placer's own choice of
# places for the clock, reset and scan enable in their region follows the netlist
export POST_MACRO_PLACE_TCL = $(TME_FLOW)/pins_copy.tcl
export TME_PIN_TABLE        = $(TME_FLOW)/pins_released.tsv

# clock tree in SLVT buffers, the macros on their own branch; the trees stop at BUFx12f but at their roots, as in
# the grade, which on the netlist with the neighbor store's clear gave 20.5 um2 less cell area than trees up to BUFx24
TME_TREE_BUFFERS = BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
	BUFx12f_ASAP7_75t_SL
export CTS_ARGS        = -max_skew 30 -buf_list {$(TME_TREE_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL     = $(TME_BASE)/cts_prepare.tcl
export POST_CTS_TCL    = $(TME_BASE)/cts_repair.tcl
export TME_MACRO_EARLY  = 42
# a BUFx6f at each tap of the macros' branch, as in the grade
export TME_MACRO_TAP_BUFFER = BUFx6f_ASAP7_75t_SL
export TME_MACRO_PIN_BUFFER = BUFx4f_ASAP7_75t_SL

# slew repaired after the chains are ordered, ahead of the hold repair
export TME_TREE_REPAIR_DESIGN = 1

# hold after the tree and on the routed design, not at global route
export PRE_GLOBAL_ROUTE_TCL   = $(TME_FLOW)/compact/global_route.tcl
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 20
export POST_DETAIL_ROUTE_TCL  = $(TME_FLOW)/compact/route_repair.tcl
export TME_ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export TME_ROUTE_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)

# recovery: sizes down where setup keeps the repair's margin, since global
# route and its repair raised the worst setup from there in the trial, and
# where the slew stays within 90 ps
export TME_RECOVER_MARGIN = $(SETUP_SLACK_MARGIN)
export TME_RECOVER_SLEW   = 90
