# layout through global placement, run from build/flow

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/triangle_me.v
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/func.sdc
FLOW_SDCS    ?= $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc
FLOW_THREADS ?= 8
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/triangle_me/base

# the platform sets DONT_USE_CELLS itself, so it is given on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
	TME_OUTLINE=$(FLOW_WORK)/outline.mk NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(addprefix $(FLOW_ROOT)/flow/, \
	config.mk outline.tcl scan_replace.tcl floorplan.tcl pins.tcl pdn.tcl)
PLACE_INPUTS = $(FLOW_SDCS) $(addprefix $(FLOW_ROOT)/flow/, scan_stitch.tcl checks.tcl report_timing.tcl)

# a stage reruns when the content of its inputs changes, not their dates
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_WORK)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(content_stamp)

$(FLOW_WORK)/place.inputs: $(PLACE_INPUTS) FORCE
	$(content_stamp)

.PHONY: floorplan place FORCE
FORCE:

floorplan: $(FLOW_WORK)/2_floorplan.odb
place: $(FLOW_WORK)/3_place.odb $(FLOW_WORK)/3_place.v

$(FLOW_WORK)/2_floorplan.odb: $(FLOW_WORK)/floorplan.inputs
	rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(ORFS) floorplan
	rm -f $(FLOW_RESULTS)/2_floorplan.odb.def
	$(ORFS) 2_floorplan.odb.def
	cp $(FLOW_RESULTS)/2_floorplan.odb.def $(FLOW_WORK)/2_floorplan.def
	cp $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_WORK)/2_floorplan.sdc
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

$(FLOW_WORK)/3_place.odb: $(FLOW_WORK)/2_floorplan.odb $(FLOW_WORK)/place.inputs
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_WORK)/3_place.*
	$(ORFS) place
	$(foreach sdc,$(FLOW_SDCS),$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/checks.tcl TME_CHECK_SDC=$(sdc) \
		RUN_LOG_NAME_STEM=3_7_checks_$(basename $(notdir $(sdc))) &&) true
	$(foreach sdc,$(FLOW_SDCS),$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_timing.tcl TME_REPORT_SDC=$(sdc) \
		RUN_LOG_NAME_STEM=3_8_timing_$(basename $(notdir $(sdc))) &&) true
	rm -f $(FLOW_RESULTS)/3_place.odb.def
	$(ORFS) 3_place.odb.def
	cp $(FLOW_RESULTS)/3_place.odb.def $(FLOW_WORK)/3_place.def
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_WORK)/3_place.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

# placed netlist with the stitched chains, for the equivalence check
$(FLOW_WORK)/3_place.v: $(FLOW_WORK)/3_place.odb
	rm -f $(FLOW_RESULTS)/3_place.odb.v
	$(ORFS) 3_place.odb.v
	cp $(FLOW_RESULTS)/3_place.odb.v $@
