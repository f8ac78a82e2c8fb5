# layout from the netlist to GDS, run from build/flow

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/triangle_me.v
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/func.sdc
FLOW_SDCS    ?= $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc
FLOW_THREADS ?= 8
FLOW_CONFIG  ?= $(FLOW_ROOT)/flow/base/config.mk
FLOW_VIEWS   ?= $(FLOW_ROOT)/build/views
FLOW_OUTLINE ?= $(FLOW_ROOT)/flow/outline.tcl
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/triangle_me/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/triangle_me/base

# the base's own tree, recovery and routed repair, which the other revisions' configurations leave out
ifeq ($(FLOW_CONFIG),$(FLOW_ROOT)/flow/base/config.mk)
FLOW_RECOVER_TCL ?= $(FLOW_ROOT)/flow/base/recover.tcl
FLOW_EXTRA_INPUTS ?= $(FLOW_ROOT)/flow/pins_released.tsv $(FLOW_ROOT)/flow/pins_copy.tcl
FLOW_CTS_EXTRA_INPUTS ?= $(addprefix $(FLOW_ROOT)/flow/base/,cts_prepare.tcl cts_repair.tcl macro_branch.tcl)
FLOW_ROUTE_EXTRA_INPUTS ?= $(addprefix $(FLOW_ROOT)/flow/,route_repair.tcl compact/global_route.tcl compact/route_repair.tcl)
endif

# the platform sets DONT_USE_CELLS itself, so it is given on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
	TME_OUTLINE=$(FLOW_WORK)/outline.mk NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# synthesis names its netlist by a relative path, so the absolute one is tied
# to it, or the flow would start from a stale netlist
ifdef SYNTH_NETLIST
$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST)
endif

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(sort $(FLOW_CONFIG) $(FLOW_ROOT)/flow/config.mk) $(addprefix $(FLOW_ROOT)/flow/, \
	outline.tcl scan_replace.tcl floorplan.tcl pins.tcl pdn.tcl) $(FLOW_EXTRA_INPUTS)
PLACE_INPUTS = $(FLOW_SDCS) $(addprefix $(FLOW_ROOT)/flow/, scan_stitch.tcl spare_cells.tcl checks.tcl report_timing.tcl) \
	$(FLOW_PLACE_EXTRA_INPUTS)
CTS_INPUTS = $(FLOW_SDCS) $(addprefix $(FLOW_ROOT)/flow/, cts_prepare.tcl cts_repair.tcl scan_reorder.tcl \
	report_timing.tcl) $(FLOW_CTS_EXTRA_INPUTS)
ROUTE_INPUTS = $(FLOW_SDCS) $(addprefix $(FLOW_ROOT)/flow/, route_layers.tcl route_overflow.tcl report_timing.tcl) \
	$(FLOW_ROUTE_EXTRA_INPUTS)
RECOVER_INPUTS = $(FLOW_SDCS) $(FLOW_RECOVER_TCL) $(FLOW_ROOT)/flow/report_timing.tcl
FINAL_INPUTS = $(FLOW_SDCS) $(addprefix $(FLOW_ROOT)/flow/, ir_drop.tcl power_activity.tcl) $(FLOW_ROOT)/scripts/clock_report.tcl \
	$(FLOW_ROOT)/scripts/hold_report.tcl

# two corners from the clock tree on; the constraints are read again after the
# tree, from the committed file
ORFS_CORNERS = $(ORFS) CORNERS="slow fast" TME_SDC=$(FLOW_SDC)

# timing of every mode after a stage
define stage_timing
	$(foreach sdc,$(FLOW_SDCS),$(ORFS_CORNERS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_timing.tcl TME_REPORT_SDC=$(sdc) \
		TME_REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=$(2)_timing_$(basename $(notdir $(sdc))) &&) true
endef

# setup by class of path at a stage (place, cts, grt, route or final)
CLASS_STAGE ?= place

.PHONY: path-classes

path-classes:
	$(if $(filter place,$(CLASS_STAGE)),$(ORFS),$(ORFS_CORNERS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/path_classes.tcl \
		TME_REPORT_SDC=$(FLOW_SDC) TME_REPORT_STAGE=$(CLASS_STAGE) RUN_LOG_NAME_STEM=path_classes_$(CLASS_STAGE)
	grep -E '^(===|class) ' $(FLOW_WORK)/logs/asap7/triangle_me/base/path_classes_$(CLASS_STAGE).log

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

$(FLOW_WORK)/cts.inputs: $(CTS_INPUTS) FORCE
	$(content_stamp)

$(FLOW_WORK)/route.inputs: $(ROUTE_INPUTS) FORCE
	$(content_stamp)

$(FLOW_WORK)/recover.inputs: $(RECOVER_INPUTS) FORCE
	$(content_stamp)

$(FLOW_WORK)/final.inputs: $(FINAL_INPUTS) FORCE
	$(content_stamp)

.PHONY: floorplan place cts route final FORCE
FORCE:

floorplan: $(FLOW_WORK)/2_floorplan.odb
place: $(FLOW_WORK)/3_place.odb $(FLOW_WORK)/3_place.v
cts: $(FLOW_WORK)/4_cts.odb
route: $(FLOW_WORK)/5_route.odb
final: $(FLOW_WORK)/6_final.odb

$(FLOW_WORK)/2_floorplan.odb: $(FLOW_WORK)/floorplan.inputs
	rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_OUTLINE) RUN_LOG_NAME_STEM=2_0_outline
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
	cp $(FLOW_RESULTS)/scan_chains.tsv $(FLOW_WORK)/3_place_chains.tsv
	cp $(FLOW_RESULTS)/3_place.odb $@

# placed netlist with the stitched chains, for the equivalence check
$(FLOW_WORK)/3_place.v: $(FLOW_WORK)/3_place.odb
	rm -f $(FLOW_RESULTS)/3_place.odb.v
	$(ORFS) 3_place.odb.v
	cp $(FLOW_RESULTS)/3_place.odb.v $@

$(FLOW_WORK)/4_cts.odb: $(FLOW_WORK)/3_place.odb $(FLOW_WORK)/cts.inputs
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_WORK)/4_cts.*
	cp $(FLOW_WORK)/3_place_chains.tsv $(FLOW_RESULTS)/scan_chains.tsv
	$(ORFS_CORNERS) cts
	$(call stage_timing,cts,4_2)
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_WORK)/4_cts.sdc
	cp $(FLOW_RESULTS)/4_cts.odb $@

# area recovery, where a layout has it: its own database, which the router's stage then reads under the tree's name
ROUTE_START = $(if $(FLOW_RECOVER_TCL),$(FLOW_WORK)/4_recover.odb,$(FLOW_WORK)/4_cts.odb)

.PHONY: recover

recover: $(ROUTE_START)

$(FLOW_WORK)/4_recover.odb: $(FLOW_WORK)/4_cts.odb $(FLOW_WORK)/recover.inputs
	rm -f $(FLOW_RESULTS)/4_2_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_WORK)/4_recover.*
	cp $(FLOW_WORK)/4_cts.odb $(FLOW_RESULTS)/4_cts.odb
	cp $(FLOW_WORK)/4_cts.sdc $(FLOW_RESULTS)/4_cts.sdc
	$(ORFS_CORNERS) run RUN_SCRIPT=$(FLOW_RECOVER_TCL) RUN_LOG_NAME_STEM=4_3_recover
	cp $(FLOW_RESULTS)/4_2_recover.odb $(FLOW_RESULTS)/4_cts.odb
	cp $(FLOW_RESULTS)/4_2_recover.sdc $(FLOW_RESULTS)/4_cts.sdc
	$(call stage_timing,cts,4_4_recovered)
	cp $(FLOW_RESULTS)/4_2_recover.def $(FLOW_WORK)/4_recover.def
	cp $(FLOW_RESULTS)/4_2_recover.odb $@

# global route first, timed on its own, then detailed route and fill cells
$(FLOW_WORK)/5_route.odb: $(ROUTE_START) $(FLOW_WORK)/route.inputs
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/route.guide $(FLOW_WORK)/5_route.* \
		$(FLOW_REPORTS)/congestion*.rpt
	$(ORFS_CORNERS) grt
	$(call stage_timing,grt,5_1)
	$(ORFS_CORNERS) route
	$(call stage_timing,route,5_4)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_WORK)/5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# final report, GDS and the hand-off files; sign-off reads the DEF
$(FLOW_WORK)/6_final.odb: $(FLOW_WORK)/5_route.odb $(FLOW_WORK)/final.inputs
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_WORK)/6_final.*
	$(ORFS_CORNERS) finish
	$(call stage_timing,final,6_2)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl CORNERS="slow typical fast" TME_SDC=$(FLOW_SDC) \
		RUN_LOG_NAME_STEM=6_3_clock_report
	$(ORFS_CORNERS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/hold_report.tcl RUN_LOG_NAME_STEM=6_5_hold_report
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ir_drop.tcl CORNERS=typical TME_SDC=$(FLOW_SDC) \
		RUN_LOG_NAME_STEM=6_4_ir_drop
	$(foreach type,def gds v sdc,cp $(FLOW_RESULTS)/6_final.$(type) $(FLOW_WORK)/6_final.$(type) &&) true
	cp $(FLOW_RESULTS)/6_final.odb $@

# hand-off views of a final database: views_rules FOLDER,VIEWS_FOLDER,TARGET writes them with one session a
# corner, because with several corners loaded every model gets the slow clock-to-output
VIEW_CORNERS := slow:SS typical:TT fast:FF
VIEW_MODES := $(basename $(notdir $(FLOW_SDCS)))
STA ?= sta
view_name = $(lastword $(subst :, ,$(1)))
view_files = $(addprefix $(1)/triangle_me, .gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(call view_name,$(corner)).lib \
	_$(call view_name,$(corner)).spef $(foreach mode,$(VIEW_MODES),_$(mode)_$(call view_name,$(corner)).sdc)))

# view_run FOLDER,VIEWS_FOLDER,SCRIPT,SETTINGS
view_run = $$(MAKE) --no-print-directory -C $(2) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(2) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" TME_FINAL_DB=$(1)/6_final.odb \
	TME_VIEWS_DIR=$(2) $(4) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(3)

# the stand-alone SDCs are written in OpenSTA, as sign-off times, from the netlist and each corner's SPEF,
# because the layout tool takes a reference pin's early arrival into a -max output delay, where OpenSTA takes the late one
define views_rules
.PHONY: $(3)

$(3): $(call view_files,$(2))

$(2)/views.inputs: $(addprefix $(1)/6_final.,odb gds v) $(FLOW_SDCS) /opt/signoff/sdc.tcl \
	$(addprefix $(FLOW_ROOT)/flow/,views.tcl views_lef.tcl handoff_sdc.tcl) FORCE
	$$(content_stamp)

$(call view_files,$(2)) &: $(2)/views.inputs
	rm -rf $(2)/triangle_me* $(2)/logs $(2)/objects
	cp $(1)/6_final.gds $(2)/triangle_me.gds
	cp $(1)/6_final.v $(2)/triangle_me.v
	$(call view_run,$(1),$(2),views_lef.tcl,RUN_LOG_NAME_STEM=views_lef)
	$(foreach corner,$(VIEW_CORNERS),$(call view_run,$(1),$(2),views.tcl,CORNERS=$(firstword $(subst :, ,$(corner))) \
		TME_VIEW_NAME=$(call view_name,$(corner)) TME_VIEW_SDC=$(FLOW_SDC) \
		RUN_LOG_NAME_STEM=views_$(call view_name,$(corner))) &&) true
	$(foreach corner,$(VIEW_CORNERS),$(foreach sdc,$(FLOW_SDCS),$(call view_run,$(1),$(2),handoff_sdc.tcl, \
		OPENROAD_EXE=$(STA) CORNERS=$(firstword $(subst :, ,$(corner))) TME_VIEW_NAME=$(call view_name,$(corner)) \
		TME_HANDOFF_SDC=$(sdc) RUN_LOG_NAME_STEM=handoff_$(basename $(notdir $(sdc)))_$(call view_name,$(corner))) &&)) true
endef

$(FLOW_WORK)/6_final.gds $(FLOW_WORK)/6_final.v: $(FLOW_WORK)/6_final.odb ;

$(eval $(call views_rules,$(FLOW_WORK),$(FLOW_VIEWS),views))

# late change: the vertical offset of the disparity search, as an ECO on the routed base database
ECO_WORK    := $(FLOW_ROOT)/build/eco/flow
ECO_RESULTS  = $(ECO_WORK)/results/asap7/triangle_me/base
ECO_INPUTS   = $(FLOW_WORK)/6_final.odb $(FLOW_RESULTS)/scan_chains.tsv $(FLOW_SDCS) \
	$(addprefix $(FLOW_ROOT)/flow/, eco_voffset.tcl route_layers.tcl report_timing.tcl)

ORFS_ECO = $(MAKE) --no-print-directory -C $(ECO_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ECO_WORK) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
	TME_OUTLINE=$(FLOW_WORK)/outline.mk NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" CORNERS="slow fast" TME_SDC=$(FLOW_SDC) \
	-o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: eco

eco: $(ECO_WORK)/6_final.odb

$(ECO_WORK)/eco.inputs: $(ECO_INPUTS) FORCE
	$(content_stamp)

# the change, then the stock final report and GDS merge on its database
$(ECO_WORK)/6_final.odb: $(ECO_WORK)/eco.inputs
	rm -rf $(ECO_RESULTS) $(ECO_WORK)/logs $(ECO_WORK)/reports $(ECO_WORK)/objects $(ECO_WORK)/6_final.*
	mkdir -p $(ECO_RESULTS)
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_voffset.tcl TME_BASE_DB=$(FLOW_WORK)/6_final.odb \
		TME_BASE_CHAINS=$(FLOW_RESULTS)/scan_chains.tsv RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	$(foreach sdc,$(FLOW_SDCS),$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_timing.tcl TME_REPORT_SDC=$(sdc) \
		TME_REPORT_STAGE=final RUN_LOG_NAME_STEM=6_2_timing_$(basename $(notdir $(sdc))) &&) true
	$(foreach type,def gds v sdc,cp $(ECO_RESULTS)/6_final.$(type) $(ECO_WORK)/6_final.$(type) &&) true
	cp $(ECO_RESULTS)/scan_chains.tsv $(ECO_WORK)/scan_chains.tsv
	cp $(ECO_RESULTS)/6_final.odb $@

$(ECO_WORK)/6_final.gds $(ECO_WORK)/6_final.v $(ECO_WORK)/scan_chains.tsv: $(ECO_WORK)/6_final.odb ;

$(eval $(call views_rules,$(ECO_WORK),$(FLOW_ROOT)/build/eco/views,eco-views))

# late change: the seed flag of the result beat, made with the base's spare cells on its routed database
METAL_WORK    := $(FLOW_ROOT)/build/metal/flow
METAL_RESULTS  = $(METAL_WORK)/results/asap7/triangle_me/base
METAL_INPUTS   = $(FLOW_WORK)/6_final.odb $(FLOW_RESULTS)/scan_chains.tsv $(FLOW_SDCS) \
	$(addprefix $(FLOW_ROOT)/flow/, eco_seed.tcl route_layers.tcl report_timing.tcl)

ORFS_METAL = $(MAKE) --no-print-directory -C $(METAL_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(METAL_WORK) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
	TME_OUTLINE=$(FLOW_WORK)/outline.mk NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" CORNERS="slow fast" TME_SDC=$(FLOW_SDC) \
	-o $(METAL_RESULTS)/1_2_yosys.v -o $(METAL_RESULTS)/1_2_yosys.sdc

.PHONY: metal

metal: $(METAL_WORK)/6_final.odb

$(METAL_WORK)/metal.inputs: $(METAL_INPUTS) FORCE
	$(content_stamp)

# the change, then the stock final report and GDS merge on its database
$(METAL_WORK)/6_final.odb: $(METAL_WORK)/metal.inputs
	rm -rf $(METAL_RESULTS) $(METAL_WORK)/logs $(METAL_WORK)/reports $(METAL_WORK)/objects $(METAL_WORK)/6_final.*
	mkdir -p $(METAL_RESULTS)
	$(ORFS_METAL) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_seed.tcl TME_BASE_DB=$(FLOW_WORK)/6_final.odb \
		TME_BASE_CHAINS=$(FLOW_RESULTS)/scan_chains.tsv RUN_LOG_NAME_STEM=6_0_eco
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS_METAL) do-6_report do-gds
	$(foreach sdc,$(FLOW_SDCS),$(ORFS_METAL) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_timing.tcl TME_REPORT_SDC=$(sdc) \
		TME_REPORT_STAGE=final RUN_LOG_NAME_STEM=6_2_timing_$(basename $(notdir $(sdc))) &&) true
	$(foreach type,def gds v sdc,cp $(METAL_RESULTS)/6_final.$(type) $(METAL_WORK)/6_final.$(type) &&) true
	cp $(METAL_RESULTS)/scan_chains.tsv $(METAL_WORK)/scan_chains.tsv
	cp $(METAL_RESULTS)/6_final.odb $@

$(METAL_WORK)/6_final.gds $(METAL_WORK)/6_final.v $(METAL_WORK)/scan_chains.tsv: $(METAL_WORK)/6_final.odb ;

$(eval $(call views_rules,$(METAL_WORK),$(FLOW_ROOT)/build/metal/views,metal-views))
