# triangle-me: RTL to placed design, with checks

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/triangle_me.toml
PLACED_DEF := build/flow/3_place.def
CHAIN_LIST := build/flow/3_place_chains.tsv

.PHONY: ci bench function check-floorplan early equiv-placed signoff clock-report hold-report clean picture eco-src eco-bench eco-signoff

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
	! $(PYTHON) scripts/count_cells.py tests/cases/count_cells_slvt.v > build/synth/check_bad.log 2>&1

# constraints and taps of the placed design, in every mode and corner
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# the placed netlist against the RTL
equiv-placed: place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/flow/3_place.v

ci:
	scripts/ci.sh

# the whole sign-off of the final layout, then the project's own checks of what it does not measure
signoff: final eco eco-synth
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 12; status=$$?; \
	  $(MAKE) --no-print-directory own-checks check-floorplan clock-report hold-report || status=1; \
	  $(MAKE) --no-print-directory eco-signoff || status=1; \
	  exit $$status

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
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-signoff: eco eco-synth
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j 12; status=$$?; \
	  $(MAKE) --no-print-directory own-checks CHECK_NETLIST=build/eco/flow/6_final.v \
	    CHECK_CHAINS=build/eco/flow/scan_chains.tsv CHECK_DIR=build/own_checks_eco || status=1; \
	  exit $$status

clock-report: final
	grep -E '^(clock|slew) ' build/flow/logs/asap7/triangle_me/base/6_3_clock_report.log

# hold buffers by the pins they serve, the channel mouths and the macros' clock arrival
hold-report: final
	grep -E '^(hold_buffers|channel_mouths|macro|worst) ' build/flow/logs/asap7/triangle_me/base/6_5_hold_report.log

clean:
	rm -rf build/*

# layout picture for the README, drawn from the placed DEF
picture: doc/images/placed.png

doc/images/placed.png: $(PLACED_DEF) scripts/layout_picture.tcl
	DEF=$(PLACED_DEF) PNG=$@ RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > build/flow/picture.log 2>&1
