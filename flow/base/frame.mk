# the released base's frame: its outline, macro places and taps, with the pins of the released pin table
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export POST_MACRO_PLACE_TCL = $(TME_FLOW)/pins_copy.tcl
export TME_PIN_TABLE        = $(TME_FLOW)/pins_released.tsv
