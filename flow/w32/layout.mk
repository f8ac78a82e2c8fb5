# the 256x32 window derivative from release 1.7: its released floorplan and placement, with the base's tree,
# repair rule and recovery, and the clock branch feeding each macro's gate
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(TME_FLOW)/recovery.mk

export HOLD_SLACK_MARGIN = 12
export TME_MACRO_EARLY   = 46

# the grade's trees, which stop at BUFx12f but at their roots, and its BUFx6f at each tap of the macros' branch:
# on the netlist with the neighbor store's clear they gave 19.5 um2 less cell area and 0.28 mW less power than
# trees up to BUFx24 with BUFx12f taps
export TME_MACRO_TAP_BUFFER = BUFx6f_ASAP7_75t_SL
TME_TREE_BUFFERS = BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
	BUFx12f_ASAP7_75t_SL
