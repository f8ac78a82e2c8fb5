# triangle-me: RTL to placed design, with checks

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 4
# options of every revision's whole sign-off, such as --record
SIGNOFF_OPTIONS ?=
SIGNOFF_CONFIG := signoff/triangle_me.toml
PLACED_DEF := build/flow/3_place.def
CHAIN_LIST := build/flow/3_place_chains.tsv

.PHONY: ci bench function check-floorplan early equiv-placed signoff final-cells clock-report hold-report unit-cells handoff-check clean picture congestion-picture eco-src eco-bench eco-signoff metal-src metal-bench metal-edits metal-signoff

# testbench on the RTL, its coverage and mutants, as sign-off runs them
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# placed design against the floorplan and scan targets
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py build/flow/2_floorplan.def --outline build/flow/outline.mk
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --outline build/flow/outline.mk --chains $(CHAIN_LIST)
	! $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad/wrong_side_and_orientation.def --outline build/flow/outline.mk > build/flow/check_bad.log 2>&1
	sed '/ spare_/d' $(PLACED_DEF) > build/flow/check_bad_spares.def
	! $(PYTHON) scripts/check_floorplan.py build/flow/check_bad_spares.def --outline build/flow/outline.mk > build/flow/check_bad_spares.log 2>&1
	grep -q '^FAIL .*spare clusters' build/flow/check_bad_spares.log
	! $(PYTHON) scripts/count_cells.py tests/cases/count_cells_slvt.v > build/synth/check_bad.log 2>&1
	! $(PYTHON) scripts/unit_cells.py tests/cases/unit_cells_expression.v > build/synth/unit_cells_bad.log 2>&1

# constraints and taps of the placed design, in every mode and corner
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_THREADS)

# the placed netlist against the RTL
equiv-placed: place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/flow/3_place.v

ci:
	scripts/ci.sh

# the whole sign-off of the final layout, then the project's own checks of what it does not measure
signoff: final base-frame eco eco-synth metal metal-synth 1g2-final compact-final lp-final w32-final 1g2-frame compact-frame \
  lp-frame w32-frame
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) -j 12; status=$$?; \
	  $(MAKE) --no-print-directory own-checks check-floorplan clock-report hold-report power-breakdown area-classes final-cells \
	    || status=1; \
	  $(MAKE) --no-print-directory eco-signoff || status=1; \
	  $(MAKE) --no-print-directory metal-signoff || status=1; \
	  $(MAKE) --no-print-directory 1g2-signoff || status=1; \
	  $(MAKE) --no-print-directory compact-signoff || status=1; \
	  $(MAKE) --no-print-directory lp-signoff || status=1; \
	  $(MAKE) --no-print-directory w32-signoff || status=1; \
	  $(MAKE) --no-print-directory -j $(VIEW_JOBS) -O views eco-views metal-views 1g2-views compact-views lp-views w32-views \
	    || status=1; \
	  $(MAKE) --no-print-directory -j $(VIEW_JOBS) -O handoff-check || status=1; \
	  exit $$status

# the seven revisions' views and the hand-off check's 43 comparisons, each a session of its own, side by side
VIEW_JOBS := 6

# late change: the sources with eco/voffset.patch applied, signed off on the ECO database with the same checks
ECO_SRC := build/eco/src
ECO_SIGNOFF_CONFIG := signoff/triangle_me_eco.toml
ECO_SOURCES = $(RTL_FILES) $(wildcard sim/*.sv model/*.sv tb/*.sv) design.json eco/voffset.patch

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO_SOURCES),)

# design.json of the copy names its own files
$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/sim $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/design.json
	cp -r rtl sim model tb design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/voffset.patch
	sed -E 's#"(rtl|sim|model|tb)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > build/eco/design.json
	touch $@

# the patched copy's testbench on its RTL, as sign-off runs it
eco-bench: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/eco_bench

eco-signoff: eco eco-synth
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) -j 12; status=$$?; \
	  $(MAKE) --no-print-directory own-checks CHECK_NETLIST=build/eco/flow/6_final.v \
	    CHECK_CHAINS=build/eco/flow/scan_chains.tsv CHECK_DIR=build/own_checks_eco || status=1; \
	  $(PYTHON) scripts/count_cells.py build/eco/flow/6_final.v || status=1; \
	  $(MAKE) --no-print-directory eco-reports || status=1; \
	  $(MAKE) --no-print-directory power-breakdown BREAKDOWN_NAME=triangle_me-eco \
	    BREAKDOWN_LIMITS=signoff/triangle_me.limits.toml || status=1; \
	  exit $$status

# clock and hold reports of a late change's database, with the hold report's bounds
.PHONY: eco-reports metal-reports

eco-reports: eco
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl CORNERS="slow typical fast" RUN_LOG_NAME_STEM=6_3_clock_report \
	  > /dev/null
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/hold_report.tcl RUN_LOG_NAME_STEM=6_5_hold_report > /dev/null
	grep -E '^(clock|slew) ' $(ECO_WORK)/logs/asap7/triangle_me/base/6_3_clock_report.log
	$(MAKE) --no-print-directory hold-report -o final HOLD_REPORT=$(ECO_WORK)/logs/asap7/triangle_me/base/6_5_hold_report.log

metal-reports: metal
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl CORNERS="slow typical fast" \
	  RUN_LOG_NAME_STEM=6_3_clock_report > /dev/null
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/scripts/hold_report.tcl RUN_LOG_NAME_STEM=6_5_hold_report > /dev/null
	grep -E '^(clock|slew) ' $(METAL_WORK)/logs/asap7/triangle_me/base/6_3_clock_report.log
	$(MAKE) --no-print-directory hold-report -o final HOLD_REPORT=$(METAL_WORK)/logs/asap7/triangle_me/base/6_5_hold_report.log

# late change in metal: the sources with eco/seed.patch applied, signed off on the metal-only ECO database
METAL_SRC := build/metal/src
METAL_SIGNOFF_CONFIG := signoff/triangle_me_metal.toml
METAL_SOURCES = $(RTL_FILES) $(wildcard sim/*.sv model/*.sv tb/*.sv) design.json doc/interface.rst eco/seed.patch

metal-src: $(METAL_SRC)/applied

$(METAL_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(METAL_SOURCES),)

$(METAL_SRC)/applied: $(METAL_SRC)/inputs.sha
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/sim $(METAL_SRC)/model $(METAL_SRC)/tb $(METAL_SRC)/doc $(METAL_SRC)/design.json
	mkdir -p $(METAL_SRC)/doc
	cp -r rtl sim model tb design.json $(METAL_SRC)/
	cp doc/interface.rst $(METAL_SRC)/doc/
	patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch < eco/seed.patch
	sed -E 's#"(rtl|sim|model|tb)/#"$(METAL_SRC)/\1/#' $(METAL_SRC)/design.json > build/metal/design.json
	touch $@

metal-bench: metal-src
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/metal_bench

# the metal-only change's routed wire and vias against the base's, by layer
metal-edits: metal
	$(PYTHON) scripts/wire_changes.py build/flow/6_final.def build/metal/flow/6_final.def | tee build/metal/wire_changes.txt

metal-signoff: metal metal-synth
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) -j 12; status=$$?; \
	  $(MAKE) --no-print-directory own-checks CHECK_NETLIST=build/metal/flow/6_final.v \
	    CHECK_CHAINS=build/metal/flow/scan_chains.tsv CHECK_DIR=build/own_checks_metal || status=1; \
	  $(PYTHON) scripts/count_cells.py build/metal/flow/6_final.v || status=1; \
	  $(MAKE) --no-print-directory metal-reports || status=1; \
	  $(MAKE) --no-print-directory power-breakdown BREAKDOWN_NAME=triangle_me-metal \
	    BREAKDOWN_LIMITS=signoff/triangle_me.limits.toml || status=1; \
	  exit $$status

# the final netlist against the specification's size and SLVT limits
final-cells: final
	$(PYTHON) scripts/count_cells.py build/flow/6_final.v

clock-report: final
	grep -E '^(clock|slew) ' build/flow/logs/asap7/triangle_me/base/6_3_clock_report.log

# hold buffers by the pins they serve, the channel mouths and the macros' clock arrival
# and the area recovery's bounds: at most 1,200 hold buffers in the base, at most 300 of them at macro inputs in
# every revision
HOLD_REPORT ?= build/flow/logs/asap7/triangle_me/base/6_5_hold_report.log
HOLD_BUFFERS_MAX ?= 1200
HOLD_MACRO_MAX ?= 300

hold-report: final
	grep -E '^(hold_buffers|hold_class|hold_port|channel_mouths|macro|worst) ' $(HOLD_REPORT)
	@awk -v total_max=$(HOLD_BUFFERS_MAX) -v macro_max=$(HOLD_MACRO_MAX) \
	  '$$1 == "hold_class" && $$2 == "total" { total = $$3 } $$1 == "hold_class" && $$2 == "macro_input" { macro = $$3 } \
	  END { if (total == "" || macro == "") { print "FAIL hold bounds: no hold_class lines"; exit 1 } \
	  verdict = (total <= total_max && macro <= macro_max) ? "PASS" : "FAIL"; \
	  printf "%s hold bounds: %d hold buffers (at most %d), %d at macro inputs (at most %d)\n", verdict, total, total_max, macro, macro_max; \
	  exit verdict != "PASS" }' $(HOLD_REPORT)

# cell area of a layout by class
AREA_DEF ?= build/flow/6_final.def

.PHONY: area-classes

area-classes:
	$(PYTHON) scripts/area_classes.py $(AREA_DEF)

# cells of the synthesized netlist by unit
unit-cells: synth
	$(PYTHON) scripts/unit_cells.py $(SYNTH_NETLIST)

# hand-off SDCs against the constraints that they come from, each read in a fresh session on the views' netlist and
# SPEF. a worst slack that moves by more than 1 ps fails. both revisions are checked.
HANDOFF_CHECK := build/handoff_check
HANDOFF_REVISIONS := base:build/views eco:build/eco/views metal:build/metal/views 1g2:build/1g2/views \
	compact:build/compact/views lp:build/lp/views w32:build/w32/views
handoff_constraints = $(if $(filter 1g2,$(1)),constraints/1g2,constraints)
handoff_config = $(if $(filter w32,$(1)),$(CURDIR)/flow/w32/config.mk)

# compare_run FOLDER,CORNER,VIEWS,NAME,SETTINGS[,FLOW_CONFIG]
compare_run = $(MAKE) --no-print-directory -C $(1) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(or $(6),$(CURDIR)/flow/config.mk) \
	WORK_HOME=$(CURDIR)/$(1) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(STA) CORNERS=$(2) TME_VIEWS_DIR=$(CURDIR)/$(3) \
	TME_VIEW_NAME=$(4) $(5) run RUN_SCRIPT=$(CURDIR)/scripts/compare_sdc.tcl > /dev/null

# handoff_check REVISION,VIEWS,CORNER,NAME,MODE
define handoff_check
.PHONY: handoff-check-$(1)-$(5)-$(4)

handoff-check: handoff-check-$(1)-$(5)-$(4)

handoff-check-$(1)-$(5)-$(4): $(if $(filter base,$(1)),views,$(1)-views)
	@mkdir -p $(HANDOFF_CHECK)/$(1)
	@rm -f $(HANDOFF_CHECK)/$(1)/$(5)_$(4).*
	@$$(call compare_run,$(HANDOFF_CHECK)/$(1),$(3),$(2),$(4),TME_COMPARE_SDC=$(CURDIR)/$(call handoff_constraints,$(1))/$(5).sdc \
	  TME_COMPARE_REPORT=$(CURDIR)/$(HANDOFF_CHECK)/$(1)/$(5)_$(4).constraints RUN_LOG_NAME_STEM=$(5)_$(4)_constraints,$(call handoff_config,$(1))) \
	  || { cat $(HANDOFF_CHECK)/$(1)/$(5)_$(4).constraints; echo "FAIL $(1) $(5) $(4), see $(HANDOFF_CHECK)/$(1)/logs"; false; }
	@$$(call compare_run,$(HANDOFF_CHECK)/$(1),$(3),$(2),$(4),TME_COMPARE_SDC=$(CURDIR)/$(2)/triangle_me_$(5)_$(4).sdc \
	  TME_COMPARE_AGAINST=$(CURDIR)/$(HANDOFF_CHECK)/$(1)/$(5)_$(4).constraints \
	  TME_COMPARE_REPORT=$(CURDIR)/$(HANDOFF_CHECK)/$(1)/$(5)_$(4).handoff RUN_LOG_NAME_STEM=$(5)_$(4)_handoff,$(call handoff_config,$(1))); \
	  status=$$$$?; echo "$(1) $(5) $(4)"; cat $(HANDOFF_CHECK)/$(1)/$(5)_$(4).handoff; exit $$$$status
endef

before_colon = $(firstword $(subst :, ,$(1)))
after_colon = $(lastword $(subst :, ,$(1)))
handoff_pairs = $(call handoff_check,$(call before_colon,$(1)),$(call after_colon,$(1)),$(call before_colon,$(2)),$(call after_colon,$(2)),$(3))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
	$(eval $(call handoff_pairs,$(revision),$(corner),$(mode))))))

# a copy of the functional SS hand-off SDC, with the port of its worst input path 100 ps late, must fail
.PHONY: handoff-check-wrong

handoff-check: handoff-check-wrong

handoff-check-wrong: handoff-check-base-func-SS
	@tclsh scripts/shift_input_delay.tcl $(HANDOFF_CHECK)/base/func_SS.constraints build/views/triangle_me_func_SS.sdc 100 \
	  $(HANDOFF_CHECK)/base/wrong_func_SS.sdc
	@$(call compare_run,$(HANDOFF_CHECK)/base,slow,build/views,SS,TME_COMPARE_SDC=$(CURDIR)/$(HANDOFF_CHECK)/base/wrong_func_SS.sdc \
	  TME_COMPARE_AGAINST=$(CURDIR)/$(HANDOFF_CHECK)/base/func_SS.constraints \
	  TME_COMPARE_REPORT=$(CURDIR)/$(HANDOFF_CHECK)/base/wrong_func_SS.handoff RUN_LOG_NAME_STEM=wrong_func_SS_handoff); \
	  status=$$?; cat $(HANDOFF_CHECK)/base/wrong_func_SS.handoff; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL setup_inputs ' $(HANDOFF_CHECK)/base/wrong_func_SS.handoff; then \
	    echo "PASS handoff-check rejects $(HANDOFF_CHECK)/base/wrong_func_SS.sdc"; \
	  else \
	    echo "FAIL handoff-check accepts $(HANDOFF_CHECK)/base/wrong_func_SS.sdc"; false; \
	  fi

# a revision laid out again with the base's tree, clock branch and recovery takes its settings from layout.mk in
# its folder, which includes its released settings: layout_flow CONFIG,RELEASED_CONFIG gives that layout's stage and
# inputs
layout_flow = $(if $(filter %/layout.mk,$(1)),FLOW_RECOVER_TCL=$(CURDIR)/flow/base/recover.tcl \
	FLOW_CTS_EXTRA_INPUTS="$(addprefix $(CURDIR)/flow/base/,cts_prepare.tcl cts_repair.tcl macro_branch.tcl)" \
	FLOW_ROUTE_EXTRA_INPUTS="$(addprefix $(CURDIR)/flow/,route_repair.tcl compact/global_route.tcl compact/route_repair.tcl)")
layout_inputs = $(if $(filter %/layout.mk,$(1)),$(2) $(CURDIR)/flow/recovery.mk)

# the 1.2 GHz grade: its own netlist, constraints, flow settings and build folder, through the shared flow rules
G2_SIGNOFF_CONFIG := signoff/triangle_me_1g2.toml
G2_DESIGN := design_1g2.json
G2_DEFINES := $(shell $(PYTHON) -c 'import json; print(",".join(json.load(open("$(G2_DESIGN)")).get("defines") or []))')
G2_WORK ?= $(CURDIR)/build/1g2/flow
G2_CONFIG ?= $(CURDIR)/flow/1g2/layout.mk
G2_VIEWS ?= $(CURDIR)/build/1g2/views
G2_FLOW = FLOW_WORK=$(G2_WORK) FLOW_CONFIG=$(G2_CONFIG) FLOW_VIEWS=$(G2_VIEWS) \
	FLOW_EXTRA_INPUTS="$(CURDIR)/flow/pins_released.tsv $(CURDIR)/flow/pins_copy.tcl \
	  $(call layout_inputs,$(G2_CONFIG),$(CURDIR)/flow/config_1g2.mk)" \
	$(or $(call layout_flow,$(G2_CONFIG)),FLOW_ROUTE_EXTRA_INPUTS=$(CURDIR)/flow/route_repair.tcl) \
	FLOW_NETLIST=$(CURDIR)/$(G2_SYNTH_NETLIST) FLOW_SDC=$(CURDIR)/constraints/1g2/func.sdc \
	FLOW_SDCS="$(CURDIR)/constraints/1g2/func.sdc $(CURDIR)/constraints/1g2/shift.sdc"

.PHONY: 1g2-floorplan 1g2-place 1g2-cts 1g2-route 1g2-final 1g2-views 1g2-classes 1g2-picture pin-table

1g2-floorplan 1g2-place 1g2-cts 1g2-route 1g2-final 1g2-views: 1g2-%: 1g2-synth
	$(MAKE) --no-print-directory $* $(G2_FLOW)

# the released block's pin table, which the grade copies, from the base's final DEF
pin-table: final
	$(PYTHON) scripts/pin_table.py build/flow/6_final.def --source "the base's final DEF, by make pin-table" \
	  > flow/pins_released.tsv

# setup by class of path at a stage of the grade: make 1g2-classes CLASS_STAGE=cts
1g2-classes:
	$(MAKE) --no-print-directory path-classes $(G2_FLOW)

.PHONY: 1g2-check-floorplan 1g2-early 1g2-equiv 1g2-own-checks 1g2-clock-report 1g2-hold-report 1g2-signoff

# the grade's placed design against the floorplan and scan targets
1g2-check-floorplan: 1g2-place
	$(PYTHON) scripts/check_floorplan.py $(G2_WORK)/2_floorplan.def --outline $(G2_WORK)/outline.mk --fixed-outline
	$(PYTHON) scripts/check_floorplan.py $(G2_WORK)/3_place.def --outline $(G2_WORK)/outline.mk --fixed-outline \
	  --chains $(G2_WORK)/3_place_chains.tsv

# constraints and taps of the grade's placed design
1g2-early: 1g2-place
	$(SIGNOFF) run $(G2_SIGNOFF_CONFIG) --early $(G2_WORK)/3_place.def -j $(SIGNOFF_THREADS) --out build/signoff/1g2_early

# the grade's placed netlist against the RTL
1g2-equiv: 1g2-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/1g2/flow/3_place.v EQUIV_HINTS=$(G2_SYNTH_DIR)/stages \
	  EQUIV_DIR=build/1g2/equiv

# scan shift and four-state reset on the grade's final netlist
1g2-own-checks: 1g2-final
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=build/1g2/flow/6_final.v \
	  CHECK_CHAINS=build/1g2/flow/results/asap7/triangle_me/base/scan_chains.tsv CHECK_DIR=build/own_checks_1g2
	$(PYTHON) scripts/count_cells.py --limits signoff/triangle_me_1g2.limits.toml build/1g2/flow/6_final.v

1g2-clock-report: 1g2-final
	grep -E '^(clock|slew) ' build/1g2/flow/logs/asap7/triangle_me/base/6_3_clock_report.log

1g2-hold-report: 1g2-final
	$(MAKE) --no-print-directory hold-report -o final HOLD_REPORT=$(G2_WORK)/logs/asap7/triangle_me/base/6_5_hold_report.log \
	  HOLD_BUFFERS_MAX=1512

1g2-signoff: 1g2-final 1g2-frame
	$(SIGNOFF) run $(G2_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) -j 12; status=$$?; \
	  $(MAKE) --no-print-directory 1g2-own-checks 1g2-check-floorplan 1g2-clock-report 1g2-hold-report || status=1; \
	  exit $$status

# the compact derivative: the base's netlist and constraints in its own outline, flow settings and build folder
CP_SIGNOFF_CONFIG := signoff/triangle_me_compact.toml
CP_WORK ?= $(CURDIR)/build/compact/flow
CP_CONFIG ?= $(CURDIR)/flow/compact/layout.mk
CP_VIEWS ?= $(CURDIR)/build/compact/views
CP_FLOW = FLOW_WORK=$(CP_WORK) FLOW_CONFIG=$(CP_CONFIG) FLOW_VIEWS=$(CP_VIEWS) \
	FLOW_OUTLINE=$(CURDIR)/flow/compact/outline.tcl \
	FLOW_EXTRA_INPUTS="$(CURDIR)/flow/pins_released.tsv $(addprefix $(CURDIR)/flow/compact/,outline.tcl floorplan.tcl pins.tcl) \
	  $(call layout_inputs,$(CP_CONFIG),$(CURDIR)/flow/compact/config.mk)" \
	FLOW_PLACE_EXTRA_INPUTS=$(CURDIR)/flow/compact/spare_cells.tcl \
	FLOW_ROUTE_EXTRA_INPUTS="$(addprefix $(CURDIR)/flow/,route_repair.tcl compact/global_route.tcl compact/route_repair.tcl)" \
	$(call layout_flow,$(CP_CONFIG))

.PHONY: compact-floorplan compact-place compact-cts compact-route compact-final compact-views compact-classes

compact-floorplan compact-place compact-cts compact-route compact-final compact-views: compact-%: synth
	$(MAKE) --no-print-directory $* $(CP_FLOW)

# setup by class of path at a stage of the derivative: make compact-classes CLASS_STAGE=grt
compact-classes:
	$(MAKE) --no-print-directory path-classes $(CP_FLOW)

.PHONY: compact-check-floorplan compact-early compact-equiv compact-own-checks compact-clock-report compact-hold-report \
	compact-signoff compact-picture compact-congestion-picture

# the derivative's placed design against its floorplan and scan targets
compact-check-floorplan: compact-place
	$(PYTHON) scripts/check_floorplan.py $(CP_WORK)/2_floorplan.def --outline $(CP_WORK)/outline.mk --compact
	$(PYTHON) scripts/check_floorplan.py $(CP_WORK)/3_place.def --outline $(CP_WORK)/outline.mk --compact \
	  --chains $(CP_WORK)/3_place_chains.tsv
	sed -f tests/cases/floorplan_bad/compact_mirrored_bank_and_pin_order.sed $(CP_WORK)/2_floorplan.def \
	  > $(CP_WORK)/check_bad.def
	! $(PYTHON) scripts/check_floorplan.py $(CP_WORK)/check_bad.def --outline $(CP_WORK)/outline.mk --compact \
	  > $(CP_WORK)/check_bad.log 2>&1
	grep -q '^FAIL u_tw0\.u_macro orientation N' $(CP_WORK)/check_bad.log
	grep -q '^FAIL north edge: .* is pix_valid where the released block has pix_ready' $(CP_WORK)/check_bad.log

compact-early: compact-place
	$(SIGNOFF) run $(CP_SIGNOFF_CONFIG) --early $(CP_WORK)/3_place.def -j $(SIGNOFF_THREADS) --out build/signoff/compact_early

compact-equiv: compact-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/compact/flow/3_place.v EQUIV_DIR=build/compact/equiv

compact-own-checks: compact-final
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=build/compact/flow/6_final.v \
	  CHECK_CHAINS=build/compact/flow/results/asap7/triangle_me/base/scan_chains.tsv CHECK_DIR=build/own_checks_compact
	$(PYTHON) scripts/count_cells.py --limits signoff/triangle_me_compact.limits.toml build/compact/flow/6_final.v

compact-clock-report: compact-final
	grep -E '^(clock|slew) ' build/compact/flow/logs/asap7/triangle_me/base/6_3_clock_report.log

compact-hold-report: compact-final
	$(MAKE) --no-print-directory hold-report -o final HOLD_REPORT=$(CP_WORK)/logs/asap7/triangle_me/base/6_5_hold_report.log \
	  HOLD_BUFFERS_MAX=1382

compact-signoff: compact-final compact-frame
	$(SIGNOFF) run $(CP_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) -j 12; status=$$?; \
	  $(MAKE) --no-print-directory compact-own-checks compact-check-floorplan compact-clock-report compact-hold-report \
	    || status=1; \
	  exit $$status

compact-picture: runs/images/layout_compact.png

compact-congestion-picture: runs/images/congestion_compact.png

# the low-power revision: the base's RTL with the defines of its design JSON, in the base's floorplan with the
# released pins, its own flow settings and build folder
LP_SIGNOFF_CONFIG := signoff/triangle_me_lp.toml
LP_DESIGN := design_lp.json
LP_DEFINES := $(shell $(PYTHON) -c 'import json; print(",".join(json.load(open("$(LP_DESIGN)")).get("defines") or []))')
LP_WORK ?= $(CURDIR)/build/lp/flow
LP_CONFIG ?= $(CURDIR)/flow/lp/layout.mk
LP_VIEWS ?= $(CURDIR)/build/lp/views
LP_FLOW = FLOW_WORK=$(LP_WORK) FLOW_CONFIG=$(LP_CONFIG) FLOW_VIEWS=$(LP_VIEWS) \
	FLOW_NETLIST=$(CURDIR)/$(LP_SYNTH_NETLIST) \
	FLOW_EXTRA_INPUTS="$(CURDIR)/flow/pins_released.tsv $(CURDIR)/flow/pins_copy.tcl $(CURDIR)/flow/lp/macro_gates.tcl \
	  $(call layout_inputs,$(LP_CONFIG),$(CURDIR)/flow/lp/config.mk)" \
	FLOW_ROUTE_EXTRA_INPUTS="$(addprefix $(CURDIR)/flow/,route_repair.tcl compact/global_route.tcl compact/route_repair.tcl)" \
	$(call layout_flow,$(LP_CONFIG))

.PHONY: lp-floorplan lp-place lp-cts lp-route lp-final lp-views lp-classes

lp-floorplan lp-place lp-cts lp-route lp-final lp-views: lp-%: lp-synth
	$(MAKE) --no-print-directory $* $(LP_FLOW)

# setup by class of path at a stage of the revision: make lp-classes CLASS_STAGE=grt
lp-classes:
	$(MAKE) --no-print-directory path-classes $(LP_FLOW)

# the revision's testbench on its RTL, with coverage and mutants, as sign-off runs them
lp-function:
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/lp_function

.PHONY: lp-function lp-check-floorplan lp-early lp-equiv lp-own-checks lp-clock-report lp-hold-report lp-signoff lp-picture

# the revision's placed design against the base's floorplan and scan targets
lp-check-floorplan: lp-place
	$(PYTHON) scripts/check_floorplan.py $(LP_WORK)/2_floorplan.def --outline $(LP_WORK)/outline.mk --fixed-outline \
	  --macro-gates
	$(PYTHON) scripts/check_floorplan.py $(LP_WORK)/3_place.def --outline $(LP_WORK)/outline.mk --fixed-outline \
	  --macro-gates --chains $(LP_WORK)/3_place_chains.tsv
	sed -E '/- u_dw2\\?\.u_macro_gate\\?\.u_icg /s/\( [0-9]+ ([0-9]+) \)/( 20000 \1 )/' $(LP_WORK)/2_floorplan.def \
	  > $(LP_WORK)/check_bad.def
	! $(PYTHON) scripts/check_floorplan.py $(LP_WORK)/check_bad.def --outline $(LP_WORK)/outline.mk --fixed-outline \
	  --macro-gates > $(LP_WORK)/check_bad.log 2>&1
	grep -q '^FAIL 11 macro clock gates within .* (u_dw2.u_macro)' $(LP_WORK)/check_bad.log

lp-early: lp-place
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --early $(LP_WORK)/3_place.def -j $(SIGNOFF_THREADS) --out build/signoff/lp_early

lp-equiv: lp-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/lp/flow/3_place.v EQUIV_HINTS=$(LP_SYNTH_DIR)/stages \
	  EQUIV_DIR=build/lp/equiv EQUIV_DEFINES=$(LP_DEFINES)

lp-own-checks: lp-final
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=build/lp/flow/6_final.v \
	  CHECK_CHAINS=build/lp/flow/results/asap7/triangle_me/base/scan_chains.tsv CHECK_DIR=build/own_checks_lp
	$(PYTHON) scripts/count_cells.py --limits signoff/triangle_me_lp.limits.toml build/lp/flow/6_final.v

lp-clock-report: lp-final
	grep -E '^(clock|slew) ' build/lp/flow/logs/asap7/triangle_me/base/6_3_clock_report.log

lp-hold-report: lp-final
	$(MAKE) --no-print-directory hold-report -o final HOLD_REPORT=$(LP_WORK)/logs/asap7/triangle_me/base/6_5_hold_report.log \
	  HOLD_BUFFERS_MAX=1223

lp-signoff: lp-final lp-frame
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) -j 12; status=$$?; \
	  $(MAKE) --no-print-directory lp-own-checks lp-check-floorplan lp-clock-report lp-hold-report lp-clock-activity \
	    lp-clock-activity-netlist lp-port-trace lp-review-tests || status=1; \
	  $(MAKE) --no-print-directory power-breakdown BREAKDOWN_NAME=triangle_me_lp || status=1; \
	  exit $$status

# workload power by class, from a sign-off run's power report: make power-breakdown BREAKDOWN_NAME=triangle_me_lp
BREAKDOWN_NAME ?= triangle_me
BREAKDOWN_LIMITS ?= signoff/$(subst -,_,$(BREAKDOWN_NAME)).limits.toml
BREAKDOWN_DIR = build/power_breakdown/$(BREAKDOWN_NAME)

.PHONY: power-breakdown

# a copy of the report with its power table cut off mid-line must fail
power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)/bad/power
	$(PYTHON) scripts/power_breakdown.py build/signoff/$(BREAKDOWN_NAME) $(BREAKDOWN_LIMITS) --work $(BREAKDOWN_DIR)/work \
	  --threads 4 > $(BREAKDOWN_DIR)/report.txt; status=$$?; cat $(BREAKDOWN_DIR)/report.txt; test $$status -eq 0
	ln -sfn $(CURDIR)/build/signoff/$(BREAKDOWN_NAME)/report.json $(CURDIR)/build/signoff/$(BREAKDOWN_NAME)/activity \
	  $(CURDIR)/build/signoff/$(BREAKDOWN_NAME)/layout $(BREAKDOWN_DIR)/bad/
	ln -sfn $(CURDIR)/build/signoff/$(BREAKDOWN_NAME)/power/power.tcl $(CURDIR)/build/signoff/$(BREAKDOWN_NAME)/power/mode.sdc \
	  $(CURDIR)/build/signoff/$(BREAKDOWN_NAME)/power/ports.sdc $(BREAKDOWN_DIR)/bad/power/
	head -c 2000000 build/signoff/$(BREAKDOWN_NAME)/power/instances.tsv > $(BREAKDOWN_DIR)/bad/power/instances.tsv
	! $(PYTHON) scripts/power_breakdown.py $(BREAKDOWN_DIR)/bad $(BREAKDOWN_LIMITS) > $(BREAKDOWN_DIR)/bad.log 2>&1
	grep '^FAIL .*instances.tsv: the last line is cut off' $(BREAKDOWN_DIR)/bad.log

lp-picture: runs/images/layout_lp.png

runs/images/layout_lp.png: build/lp/flow/6_final.odb scripts/layout_picture.tcl
	mkdir -p $(@D)
	DEF=build/lp/flow/6_final.def PNG=$@ WIDTH=800 $(PICTURE) > build/lp/flow/picture.log 2>&1

# the 256x32 window derivative: the RTL with the defines of its design JSON, sixteen window macros in the base's
# row, the released pins, its own flow settings, floorplan and build folder
W32_SIGNOFF_CONFIG := signoff/triangle_me_w32.toml
W32_DESIGN := design_w32.json
W32_DEFINES := $(shell $(PYTHON) -c 'import json; print(",".join(json.load(open("$(W32_DESIGN)")).get("defines") or []))')
W32_WORK ?= $(CURDIR)/build/w32/flow
W32_CONFIG ?= $(CURDIR)/flow/w32/layout.mk
W32_VIEWS ?= $(CURDIR)/build/w32/views
W32_FLOW = FLOW_WORK=$(W32_WORK) FLOW_CONFIG=$(W32_CONFIG) FLOW_VIEWS=$(W32_VIEWS) \
	FLOW_NETLIST=$(CURDIR)/$(W32_SYNTH_NETLIST) \
	FLOW_EXTRA_INPUTS="$(addprefix $(CURDIR)/flow/,pins_released.tsv pins_copy.tcl lp/macro_gates.tcl w32/floorplan.tcl) \
	  $(call layout_inputs,$(W32_CONFIG),$(CURDIR)/flow/w32/config.mk)" \
	FLOW_ROUTE_EXTRA_INPUTS="$(addprefix $(CURDIR)/flow/,route_repair.tcl compact/global_route.tcl compact/route_repair.tcl)" \
	$(call layout_flow,$(W32_CONFIG))

.PHONY: w32-floorplan w32-place w32-cts w32-route w32-final w32-views w32-classes

w32-floorplan w32-place w32-cts w32-route w32-final w32-views: w32-%: w32-synth
	$(MAKE) --no-print-directory $* $(W32_FLOW)

# setup by class of path at a stage of the derivative: make w32-classes CLASS_STAGE=grt
w32-classes:
	$(MAKE) --no-print-directory path-classes $(W32_FLOW)

# the derivative's testbench on its RTL, with coverage and mutants, as sign-off runs them
w32-function:
	$(SIGNOFF) run $(W32_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/w32_function

.PHONY: w32-function w32-check-floorplan w32-early w32-equiv w32-own-checks w32-clock-report w32-hold-report w32-signoff w32-picture

# the derivative's placed design against its floorplan and scan targets
w32-check-floorplan: w32-place
	$(PYTHON) scripts/check_floorplan.py $(W32_WORK)/2_floorplan.def --outline $(W32_WORK)/outline.mk --w32 \
	  --macro-gates
	$(PYTHON) scripts/check_floorplan.py $(W32_WORK)/3_place.def --outline $(W32_WORK)/outline.mk --w32 \
	  --macro-gates --chains $(W32_WORK)/3_place_chains.tsv
	sed -E -e '/- u_dw5\\?\.u_macro /s/\( [0-9]+ ([0-9]+) \)/( 145072 \1 )/' -e '/- u_tw6\\?\.u_macro /s/\) FN ;/) N ;/' \
	  $(W32_WORK)/2_floorplan.def > $(W32_WORK)/check_bad.def
	! $(PYTHON) scripts/check_floorplan.py $(W32_WORK)/check_bad.def --outline $(W32_WORK)/outline.mk --w32 \
	  > $(W32_WORK)/check_bad.log 2>&1
	grep -q '^FAIL channel u_dw4 to u_dw5 3\.292 um' $(W32_WORK)/check_bad.log
	grep -q '^FAIL u_tw6\.u_macro orientation N, expected FN' $(W32_WORK)/check_bad.log
	sed -E '/- u_dw6\\?\.u_macro_gate\\?\.u_icg /s/\( [0-9]+ ([0-9]+) \)/( 20000 \1 )/' $(W32_WORK)/2_floorplan.def \
	  > $(W32_WORK)/check_bad_gate.def
	! $(PYTHON) scripts/check_floorplan.py $(W32_WORK)/check_bad_gate.def --outline $(W32_WORK)/outline.mk --w32 \
	  --macro-gates > $(W32_WORK)/check_bad_gate.log 2>&1
	grep -q '^FAIL 19 macro clock gates within .* (u_dw6.u_macro)' $(W32_WORK)/check_bad_gate.log

w32-early: w32-place
	$(SIGNOFF) run $(W32_SIGNOFF_CONFIG) --early $(W32_WORK)/3_place.def -j $(SIGNOFF_THREADS) --out build/signoff/w32_early

w32-equiv: w32-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/w32/flow/3_place.v EQUIV_HINTS=$(W32_SYNTH_DIR)/stages \
	  EQUIV_DIR=build/w32/equiv EQUIV_DEFINES=$(W32_DEFINES)

w32-own-checks: w32-final
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=build/w32/flow/6_final.v \
	  CHECK_CHAINS=build/w32/flow/results/asap7/triangle_me/base/scan_chains.tsv CHECK_DIR=build/own_checks_w32
	$(PYTHON) scripts/count_cells.py --limits signoff/triangle_me_w32.limits.toml build/w32/flow/6_final.v

w32-clock-report: w32-final
	grep -E '^(clock|slew) ' build/w32/flow/logs/asap7/triangle_me/base/6_3_clock_report.log

w32-hold-report: w32-final
	$(MAKE) --no-print-directory hold-report -o final HOLD_REPORT=$(W32_WORK)/logs/asap7/triangle_me/base/6_5_hold_report.log \
	  HOLD_BUFFERS_MAX=1263

w32-signoff: w32-final w32-frame
	$(SIGNOFF) run $(W32_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) -j 12; status=$$?; \
	  $(MAKE) --no-print-directory w32-own-checks w32-check-floorplan w32-clock-report w32-hold-report \
	    w32-clock-activity w32-clock-activity-netlist w32-port-trace w32-review-tests || status=1; \
	  $(MAKE) --no-print-directory power-breakdown BREAKDOWN_NAME=triangle_me_w32 || status=1; \
	  exit $$status

w32-picture: runs/images/layout_w32.png

runs/images/layout_w32.png: build/w32/flow/6_final.odb scripts/layout_picture.tcl
	mkdir -p $(@D)
	DEF=build/w32/flow/6_final.def PNG=$@ WIDTH=800 $(PICTURE) > build/w32/flow/picture.log 2>&1

clean:
	rm -rf build/*

# routed layout for the README and its congestion map for the run record. openroad can't read the router's
# databases, so both are drawn from the DEF that the final stage writes beside 6_final.odb.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -no_settings -no_init -exit -threads 4 scripts/layout_picture.tcl

picture: doc/images/layout.png

congestion-picture: runs/images/congestion.png

doc/images/layout.png: $(FLOW_WORK)/6_final.odb scripts/layout_picture.tcl
	DEF=$(FLOW_WORK)/6_final.def PNG=$@ WIDTH=800 $(PICTURE) > build/flow/picture.log 2>&1

# the 1.2 GHz grade's routed layout, for its run record
1g2-picture: runs/images/layout_1g2.png

runs/images/layout_1g2.png: build/1g2/flow/6_final.odb scripts/layout_picture.tcl
	mkdir -p $(@D)
	DEF=build/1g2/flow/6_final.def PNG=$@ WIDTH=800 $(PICTURE) > build/1g2/flow/picture.log 2>&1

runs/images/layout_compact.png: build/compact/flow/6_final.odb scripts/layout_picture.tcl
	mkdir -p $(@D)
	DEF=build/compact/flow/6_final.def PNG=$@ WIDTH=800 $(PICTURE) > build/compact/flow/picture.log 2>&1

runs/images/congestion_compact.png: build/compact/flow/6_final.odb scripts/layout_picture.tcl flow/route_layers.tcl
	mkdir -p $(@D)
	DEF=build/compact/flow/6_final.def PNG=$@ WIDTH=900 CONGESTION=1 $(PICTURE) > build/compact/flow/congestion_picture.log 2>&1

runs/images/congestion.png: $(FLOW_WORK)/6_final.odb scripts/layout_picture.tcl flow/route_layers.tcl
	mkdir -p $(@D)
	DEF=$(FLOW_WORK)/6_final.def PNG=$@ WIDTH=900 CONGESTION=1 $(PICTURE) > build/flow/congestion_picture.log 2>&1

# the released base's frame for the frozen check: the floorplan of the released outline and macro places, with the
# pins of the released pin table, its fixed cells only and no nets
FRAME_WORK := $(CURDIR)/build/frame/flow

.PHONY: base-frame

base-frame: synth
	$(MAKE) --no-print-directory floorplan FLOW_WORK=$(FRAME_WORK) FLOW_CONFIG=$(CURDIR)/flow/base/frame.mk \
	  FLOW_VIEWS=$(CURDIR)/build/frame/views \
	  FLOW_EXTRA_INPUTS="$(CURDIR)/flow/pins_released.tsv $(CURDIR)/flow/pins_copy.tcl"
	$(PYTHON) scripts/frame_def.py $(FRAME_WORK)/2_floorplan.def build/frame/frame.def --fixed-only

# a revision's frame for the frozen check: the floorplan of its released settings, with its outline, pins, macro
# places and taps, its fixed cells only and no nets
# revision_frame NAME,PREFIX,RELEASED_CONFIG
define revision_frame
.PHONY: $(1)-frame

$(1)-frame:
	$$(MAKE) --no-print-directory $(1)-floorplan $(2)_WORK=$(CURDIR)/build/$(1)/frame/flow $(2)_CONFIG=$(3) \
	  $(2)_VIEWS=$(CURDIR)/build/$(1)/frame/views
	$$(PYTHON) scripts/frame_def.py build/$(1)/frame/flow/2_floorplan.def build/$(1)/frame.def --fixed-only
endef

$(eval $(call revision_frame,1g2,G2,$(CURDIR)/flow/config_1g2.mk))
$(eval $(call revision_frame,compact,CP,$(CURDIR)/flow/compact/config.mk))
$(eval $(call revision_frame,lp,LP,$(CURDIR)/flow/lp/config.mk))
$(eval $(call revision_frame,w32,W32,$(CURDIR)/flow/w32/config.mk))
