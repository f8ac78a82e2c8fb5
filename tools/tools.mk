# tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3

# OpenROAD-flow-scripts runs laypnr in place of openroad
ifndef OPENROAD_EXE
OPENROAD_EXE := $(shell command -v $(LAYPNR))
endif
export OPENROAD_EXE

# the project's simulator; sign-off runs the same testbench in Verilator
SIMULATOR ?= $(POPPY) sim
VERILATOR ?= verilator

CANDIDATES ?= 10
CANDIDATE_SWEEP ?= 6 7 8 9 10
SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 4

comma := ,
RTL_FILES := $(sort $(wildcard rtl/*.sv))
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,L R SL,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram7_128x64.lib

# content stamps
# a stage reruns when the checksums of its inputs, its settings or its tool's version change, whatever the file dates
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth synth-candidates equiv FORCE
.DELETE_ON_ERROR:
FORCE:

# synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/triangle_me.v
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl scripts/count_cells.py
SYNTH_OUTPUTS := $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),candidates $(CANDIDATES) $(shell $(GATESYN) --version))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(GATESYN) tools/synth.tcl $(CANDIDATES) $(SYNTH_DIR) $(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; false; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	$(PYTHON) scripts/count_cells.py $@ > $(SYNTH_DIR)/reports/count.rpt; status=$$?; cat $(SYNTH_DIR)/reports/count.rpt; exit $$status

# trial synthesis at each candidate count, one folder each
synth-candidates: $(foreach count,$(CANDIDATE_SWEEP),build/synth_$(count)/triangle_me.v)

.PRECIOUS: build/synth_%/inputs.sha build/synth_%/triangle_me.v

build/synth_%/inputs.sha: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),candidates $* $(shell $(GATESYN) --version))

build/synth_%/triangle_me.v: build/synth_%/inputs.sha
	rm -rf $(@D)/stages $(@D)/reports
	$(GATESYN) tools/synth.tcl $* $(@D) $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	$(PYTHON) scripts/count_cells.py --no-limits $@ > $(@D)/reports/count.rpt

# equivalence of a netlist with the RTL
# macros are compared at their pins. scan_en is held low and the scan outputs are taken off both sides, because
# the RTL ties them low and the chains are stitched later. with two clocks the pulse rule is off, so glitches and
# crossings are left to the crossing check of sign-off. where the reference holds an x (an index past the end of a
# word, say), the netlist may take any value there.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= build/equiv
EQUIV_DEFINES ?=
EQUIV_OUTPUTS := $(EQUIV_DIR)/passed $(EQUIV_DIR)/eqcheck.log $(EQUIV_DIR)/report.json

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha: FORCE | $(EQUIV_NETLIST)
	$(call stamp,$@,$(RTL_FILES) $(EQUIV_NETLIST) $(wildcard $(EQUIV_HINTS)/*) tools/tools.mk,candidates $(CANDIDATES) defines $(EQUIV_DEFINES) $(shell $(EQCHECK) --version) $(shell $(GATESYN) --version))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	rm -rf $(EQUIV_DIR)/in $@
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top triangle_me $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -G CANDIDATES=$(CANDIDATES) \
	  $(addprefix -D ,$(subst $(comma), ,$(EQUIV_DEFINES))) --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
	perl -0pe 's{(module\s+triangle_me\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$h$$p$$t"}se; s{^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;}{$$1wire$$2 scan_out;}m' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	golden_x=free; \
	  if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; then golden_x=dont_care; fi; \
	  { echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: triangle_me"; \
	  echo "verilog_design2_top: triangle_me"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(MACRO_LIBS) $(CELL_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: $$golden_x"; \
	  echo "clock: [core_clk, fab_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; test $$status -eq 0
	tail -1 $(EQUIV_DIR)/eqcheck.log > $@

# synthesis of the late change's patched copy, for its equivalence and sign-off
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/triangle_me.v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: build/eco/src/applied FORCE
	$(call stamp,$@,build/eco/src/rtl/*.sv constraints/func.sdc tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl,candidates $(CANDIDATES) $(shell $(GATESYN) --version))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/reports
	$(GATESYN) tools/synth.tcl $(CANDIDATES) $(ECO_SYNTH_DIR) $(SYNTH_THREADS) build/eco/src/rtl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; false; }
	$(PYTHON) scripts/count_cells.py $@ > $(ECO_SYNTH_DIR)/reports/count.rpt; status=$$?; cat $(ECO_SYNTH_DIR)/reports/count.rpt; exit $$status

# synthesis of the metal-only change's patched copy
METAL_SYNTH_DIR := build/metal/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/triangle_me.v

.PHONY: metal-synth

metal-synth: $(METAL_SYNTH_NETLIST)

$(METAL_SYNTH_DIR)/inputs.sha: build/metal/src/applied FORCE
	$(call stamp,$@,build/metal/src/rtl/*.sv constraints/func.sdc tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl,candidates $(CANDIDATES) $(shell $(GATESYN) --version))

$(METAL_SYNTH_NETLIST): $(METAL_SYNTH_DIR)/inputs.sha
	rm -rf $(METAL_SYNTH_DIR)/stages $(METAL_SYNTH_DIR)/reports
	$(GATESYN) tools/synth.tcl $(CANDIDATES) $(METAL_SYNTH_DIR) $(SYNTH_THREADS) build/metal/src/rtl > $(METAL_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(METAL_SYNTH_DIR)/synth.log; false; }
	$(PYTHON) scripts/count_cells.py $@ > $(METAL_SYNTH_DIR)/reports/count.rpt; status=$$?; cat $(METAL_SYNTH_DIR)/reports/count.rpt; exit $$status

# own checks
# scan shift through every chain and a four-state reset, on a netlist in the simulator with the kit's cell models.
# the kit models only its R cells, so the L and SL cells are renamed copies of them, written into the build folder.
# each check also runs on a bad copy of the netlist, which it must reject.
# the final netlist once there is one
CHECK_NETLIST ?= $(firstword $(wildcard build/flow/6_final.v) build/flow/3_place.v)
CHECK_CHAINS ?= build/flow/results/asap7/triangle_me/base/scan_chains.tsv
CHECK_DIR ?= build/own_checks
CHECK_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_FILES = $(wildcard $(CHECK_CELL_DIR)/asap7sc7p5t_*.v) $(CHECK_CELL_DIR)/empty.v
CHECK_MACRO_MODELS := sim/fakeram_256x64.sv sim/fakeram7_256x32.sv sim/fakeram7_128x64.sv
CHECK_MODELS := $(CHECK_DIR)/cells/asap7_cells.v $(CHECK_MACRO_MODELS)
CHECK_SIM = $(POPPY) sim -nospecify --threads 4 --build-threads 4
SCAN_CUT_CHAIN ?= 3
RESET_DROPPED ?= u_result.occupied[0]$$_SDFF_PP0_

.PHONY: own-checks scan-check reset-check

own-checks: scan-check reset-check

$(CHECK_DIR)/cells/inputs.sha: FORCE
	$(call stamp,$@,$(CHECK_CELL_FILES),thresholds R L SL)

$(CHECK_DIR)/cells/asap7_cells.v: $(CHECK_DIR)/cells/inputs.sha
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CHECK_CELL_FILES); done > $@

# scan shift, then the same chains with one link of chain SCAN_CUT_CHAIN tied low
scan-check: $(CHECK_DIR)/scan/passed
	@cat $<

$(CHECK_DIR)/scan/inputs.sha: FORCE
	$(call stamp,$@,$(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_CELL_FILES) $(CHECK_MACRO_MODELS) \
	  tests/scan/tb_scan_shift.sv tests/scan/scan_expect.py tools/tools.mk,cut $(SCAN_CUT_CHAIN) $(shell $(POPPY) --version))

$(CHECK_DIR)/scan/passed: $(CHECK_DIR)/scan/inputs.sha $(CHECK_DIR)/cells/asap7_cells.v
	rm -f $@ $(@D)/verdict
	@test -f $(CHECK_NETLIST) -a -f $(CHECK_CHAINS) || { echo "FAIL scan-check: $(CHECK_NETLIST) or $(CHECK_CHAINS) missing"; false; }
	$(PYTHON) tests/scan/scan_expect.py $(CHECK_CHAINS) $(CHECK_NETLIST) $(@D)/scan_chains.svh \
	  --cut $(SCAN_CUT_CHAIN) --cut-netlist $(@D)/cut.v > $(@D)/expect.log 2>&1 \
	  || { cat $(@D)/expect.log; echo "FAIL scan-check: no expected chains"; false; }
	@start=$$(date +%s); \
	  $(CHECK_SIM) -I $(@D) $(CHECK_MODELS) $(CHECK_NETLIST) tests/scan/tb_scan_shift.sv --top tb_scan_shift > $(@D)/shift.log 2>&1; \
	  good=$$?; \
	  $(CHECK_SIM) -I $(@D) $(CHECK_MODELS) $(@D)/cut.v tests/scan/tb_scan_shift.sv --top tb_scan_shift > $(@D)/cut.log 2>&1; \
	  bad=$$?; \
	  grep -E '^(PASS|FAIL)' $(@D)/shift.log; \
	  if [ $$good -eq 0 ] && grep -q '^PASS scan shift' $(@D)/shift.log; then \
	    echo "PASS scan-check: $(CHECK_NETLIST), $$(( $$(date +%s) - start )) s for both runs"; \
	  else \
	    echo "FAIL scan-check: $(CHECK_NETLIST), see $(@D)/shift.log"; \
	  fi >> $(@D)/verdict; \
	  if [ $$bad -ne 0 ] && grep -q '^FAIL chain $(SCAN_CUT_CHAIN) ' $(@D)/cut.log; then \
	    echo "PASS scan-check rejects $(@D)/cut.v: $$(grep '^cut:' $(@D)/expect.log)"; \
	  else \
	    echo "FAIL scan-check accepts $(@D)/cut.v, see $(@D)/cut.log"; \
	  fi >> $(@D)/verdict; \
	  ! grep -q '^FAIL' $(@D)/verdict || { cat $(@D)/verdict; false; }
	@mv $(@D)/verdict $@

# four-state reset, then a copy in which RESET_DROPPED keeps its power-up value
reset-check: $(CHECK_DIR)/reset/passed
	@cat $<

$(CHECK_DIR)/reset/inputs.sha: FORCE
	$(call stamp,$@,$(CHECK_NETLIST) $(CHECK_CELL_FILES) $(CHECK_MACRO_MODELS) \
	  tests/reset/tb_reset_x.sv tests/reset/unreset_flop.py tools/tools.mk,dropped $(RESET_DROPPED) $(shell $(POPPY) --version))

$(CHECK_DIR)/reset/passed: $(CHECK_DIR)/reset/inputs.sha $(CHECK_DIR)/cells/asap7_cells.v
	rm -f $@ $(@D)/verdict
	@test -f $(CHECK_NETLIST) || { echo "FAIL reset-check: $(CHECK_NETLIST) missing"; false; }
	$(PYTHON) tests/reset/unreset_flop.py $(CHECK_NETLIST) '$(RESET_DROPPED)' $(@D)/unreset.v > $(@D)/unreset.log 2>&1 \
	  || { cat $(@D)/unreset.log; echo "FAIL reset-check: no bad copy"; false; }
	@start=$$(date +%s); \
	  $(CHECK_SIM) $(CHECK_MODELS) $(CHECK_NETLIST) tests/reset/tb_reset_x.sv --top tb_reset_x > $(@D)/reset.log 2>&1; \
	  good=$$?; \
	  $(CHECK_SIM) $(CHECK_MODELS) $(@D)/unreset.v tests/reset/tb_reset_x.sv --top tb_reset_x > $(@D)/unreset_sim.log 2>&1; \
	  bad=$$?; \
	  grep -E '^(PASS|FAIL)' $(@D)/reset.log; \
	  if [ $$good -eq 0 ] && grep -q '^PASS reset four-state' $(@D)/reset.log; then \
	    echo "PASS reset-check: $(CHECK_NETLIST), $$(( $$(date +%s) - start )) s for both runs"; \
	  else \
	    echo "FAIL reset-check: $(CHECK_NETLIST), see $(@D)/reset.log"; \
	  fi >> $(@D)/verdict; \
	  if [ $$bad -ne 0 ] && grep -q '^FAIL reset: res_valid unknown' $(@D)/unreset_sim.log; then \
	    echo "PASS reset-check rejects $(@D)/unreset.v: $$(cat $(@D)/unreset.log)"; \
	  else \
	    echo "FAIL reset-check accepts $(@D)/unreset.v, see $(@D)/unreset_sim.log"; \
	  fi >> $(@D)/verdict; \
	  ! grep -q '^FAIL' $(@D)/verdict || { cat $(@D)/verdict; false; }
	@mv $(@D)/verdict $@

# synthesis of the 1.2 GHz grade: the same RTL with the grade's constraints and the defines of its design JSON
G2_SYNTH_DIR := build/1g2/synth
G2_SYNTH_NETLIST := $(G2_SYNTH_DIR)/triangle_me.v
G2_SYNTH_SDC := constraints/1g2/func.sdc
G2_DEFINES ?=

.PHONY: 1g2-synth

1g2-synth: $(G2_SYNTH_NETLIST)

$(G2_SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(G2_SYNTH_SDC) tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl scripts/count_cells.py,candidates $(CANDIDATES) defines $(G2_DEFINES) $(shell $(GATESYN) --version))

$(G2_SYNTH_NETLIST): $(G2_SYNTH_DIR)/inputs.sha
	rm -rf $(G2_SYNTH_DIR)/stages $(G2_SYNTH_DIR)/reports
	$(GATESYN) tools/synth.tcl $(CANDIDATES) $(G2_SYNTH_DIR) $(SYNTH_THREADS) rtl $(G2_SYNTH_SDC) "$(G2_DEFINES)" > $(G2_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(G2_SYNTH_DIR)/synth.log; false; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(G2_SYNTH_DIR)/synth.log || true
	$(PYTHON) scripts/count_cells.py --limits signoff/triangle_me_1g2.limits.toml $@ > $(G2_SYNTH_DIR)/reports/count.rpt; \
	  status=$$?; cat $(G2_SYNTH_DIR)/reports/count.rpt; exit $$status

# the flow names the grade's netlist by its absolute path
$(abspath $(G2_SYNTH_NETLIST)): $(G2_SYNTH_NETLIST)

# synthesis of the low-power revision: the base's RTL and constraints with the defines of its design JSON
LP_SYNTH_DIR := build/lp/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/triangle_me.v
LP_DEFINES ?=

.PHONY: lp-synth

lp-synth: $(LP_SYNTH_NETLIST)

$(LP_SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),candidates $(CANDIDATES) defines $(LP_DEFINES) $(shell $(GATESYN) --version))

$(LP_SYNTH_NETLIST): $(LP_SYNTH_DIR)/inputs.sha
	rm -rf $(LP_SYNTH_DIR)/stages $(LP_SYNTH_DIR)/reports
	$(GATESYN) tools/synth.tcl $(CANDIDATES) $(LP_SYNTH_DIR) $(SYNTH_THREADS) rtl constraints/func.sdc "$(LP_DEFINES)" \
	  > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LP_SYNTH_DIR)/synth.log; false; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(LP_SYNTH_DIR)/synth.log || true
	$(PYTHON) scripts/count_cells.py --limits signoff/triangle_me_lp.limits.toml $@ > $(LP_SYNTH_DIR)/reports/count.rpt; \
	  status=$$?; cat $(LP_SYNTH_DIR)/reports/count.rpt; exit $$status

$(abspath $(LP_SYNTH_NETLIST)): $(LP_SYNTH_NETLIST)

# synthesis of the 256x32 window derivative: the base's RTL and constraints with the defines of its design JSON
W32_SYNTH_DIR := build/w32/synth
W32_SYNTH_NETLIST := $(W32_SYNTH_DIR)/triangle_me.v
W32_DEFINES ?=

.PHONY: w32-synth

w32-synth: $(W32_SYNTH_NETLIST)

$(W32_SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),candidates $(CANDIDATES) defines $(W32_DEFINES) $(shell $(GATESYN) --version))

$(W32_SYNTH_NETLIST): $(W32_SYNTH_DIR)/inputs.sha
	rm -rf $(W32_SYNTH_DIR)/stages $(W32_SYNTH_DIR)/reports
	@test -n "$(W32_DEFINES)" || { echo "FAIL w32-synth: the derivative's design JSON gives no defines"; false; }
	$(GATESYN) tools/synth.tcl $(CANDIDATES) $(W32_SYNTH_DIR) $(SYNTH_THREADS) rtl constraints/func.sdc "$(W32_DEFINES)" \
	  > $(W32_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(W32_SYNTH_DIR)/synth.log; false; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(W32_SYNTH_DIR)/synth.log || true
	$(PYTHON) scripts/count_cells.py --limits signoff/triangle_me_w32.limits.toml $@ > $(W32_SYNTH_DIR)/reports/count.rpt; \
	  status=$$?; cat $(W32_SYNTH_DIR)/reports/count.rpt; exit $$status

$(abspath $(W32_SYNTH_NETLIST)): $(W32_SYNTH_NETLIST)

# checks of the 256x32 window derivative
# it runs the base's bench with the defines of its design JSON, so its RTL, its clock gates and its macros are
# compared with the base and the macro models by the same monitors as the low-power revision
W32_DESIGN ?= design_w32.json
W32_SIM_DEFINES = $(addprefix +define+,$(subst $(comma), ,$(W32_DEFINES)))
W32_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(W32_DESIGN)"))["bench"]["files"]))')
W32_TESTS = $(shell $(PYTHON) -c 'import json; print(" ".join(",".join(test.split()) for test in json.load(open("design.json"))["bench"]["plusargs"]))')
W32_OWN_TESTS = $(shell $(PYTHON) -c 'import json; print(" ".join(",".join(test.split()) for test in json.load(open("$(W32_DESIGN)"))["bench"]["plusargs"]))')

# registers start at 0, as in the low-power revision's runs
W32_SIM = $(POPPY) sim --threads 4 --build-threads 4 --timescale 1ns/1ps --x-initial 0

# port traces of the derivative
# every bench test runs on the base RTL and on the derivative's, first with the macro models as they are and then
# with a random word wherever a model gives unknown read data, from a fixed seed so that a run repeats. in both
# modes the derivative must give the base's trace exactly. a random word reaches a port only through logic that
# uses read data outside a read. a macro that the skip mask leaves out is not clocked and holds its last word, so
# a wrong skip shows as a stale word in a result. three bad copies run on the workload against the base and must be
# rejected: two disparity macros that exchange their read data slots, the skip moved to a word that the array uses,
# and a disparity macro that writes its word from the wrong half of the beat.
W32_TRACE_DIR ?= build/w32/port_trace
W32_TRACE_SEED ?= 1
W32_TRACE_MONITOR := tests/port_trace/tme_port_trace.sv
W32_TRACE_PATCHES := tests/w32_port_trace/rotate_word.sed tests/w32_port_trace/skip_used.sed \
	tests/w32_port_trace/write_half.sed tests/w32_port_trace/random_word.sed

.PHONY: w32-port-trace

w32-port-trace: $(W32_TRACE_DIR)/passed
	@cat $<

$(W32_TRACE_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(wildcard sim/*.sv) $(W32_BENCH) $(W32_TRACE_MONITOR) $(W32_TRACE_PATCHES) \
	  tests/port_trace/compare.py tools/tools.mk design.json $(W32_DESIGN),defines $(W32_DEFINES) seed $(W32_TRACE_SEED) $(shell $(POPPY) --version))

$(W32_TRACE_DIR)/passed: $(W32_TRACE_DIR)/inputs.sha
	rm -rf $@ $(@D)/verdict $(@D)/times $(@D)/tests $(@D)/random_word $(@D)/rotate_word $(@D)/skip_used $(@D)/write_half
	@test -n "$(W32_DEFINES)" || { echo "FAIL w32-port-trace: $(W32_DESIGN) gives no defines"; false; }
	@test -n "$(W32_TESTS)" || { echo "FAIL w32-port-trace: design.json lists no bench test"; false; }
	@test "$(W32_TESTS)" = "$(W32_OWN_TESTS)" || { echo "FAIL w32-port-trace: $(W32_DESIGN) and design.json list other bench tests"; false; }

# random words in the macro models, and the bad copies
	mkdir -p $(@D)/random_word/sim
	cp sim/*.sv $(@D)/random_word/sim/
	@for model in sim/fakeram*.sv; do \
	  sed -i -f tests/w32_port_trace/random_word.sed $(@D)/random_word/$$model || exit 1; \
	  ! cmp -s $$model $(@D)/random_word/$$model || { echo "FAIL w32-port-trace: random_word.sed leaves $$model as it is"; exit 1; }; \
	done
	@for copy in rotate_word:triangle_me.sv skip_used:tme_ctrl.sv write_half:triangle_me.sv; do \
	  name=$${copy%%:*}; file=$${copy#*:}; \
	  mkdir -p $(@D)/$$name/rtl && cp $(RTL_FILES) $(@D)/$$name/rtl/ || exit 1; \
	  sed -i -f tests/w32_port_trace/$$name.sed $(@D)/$$name/rtl/$$file || exit 1; \
	  ! cmp -s rtl/$$file $(@D)/$$name/rtl/$$file || { echo "FAIL w32-port-trace: $$name.sed leaves $$file as it is"; exit 1; }; \
	done

# runs and comparisons, test by test: base and derivative with unknown read data, then both with random words
	@for test in $(W32_TESTS) rotate_word skip_used write_half; do \
	  plusargs=$$(echo $$test | tr , ' '); name=$$(echo $$test | sed 's/+[a-z_]*=//g; s/,/_/g'); \
	  runs='base w32 base_random w32_random'; rtl=rtl; folder=$(@D)/tests/$$name; reference=$$folder/base.trace; \
	  case $$test in \
	    rotate_word|skip_used|write_half) plusargs=+test=workload; runs=w32; rtl=$(@D)/$$test/rtl; folder=$(@D)/$$test; \
	      reference=$(@D)/tests/workload/base.trace ;; \
	  esac; \
	  mkdir -p $$folder; \
	  for run in $$runs; do \
	    defines='$(W32_SIM_DEFINES)'; models=sim; sources=$$rtl; options=; \
	    case $$run in base*) defines=; sources=rtl ;; esac; \
	    case $$run in *_random) models=$(@D)/random_word/sim; options='--seed $(W32_TRACE_SEED)' ;; esac; \
	    start=$$(date +%s%N); \
	    $(W32_SIM) $$options $$defines $$sources/*.sv $$models/*.sv $(W32_BENCH) $(W32_TRACE_MONITOR) \
	      --top tb_triangle_me --top tme_port_trace $$plusargs +port_trace=$$folder/$$run.trace > $$folder/$$run.log 2>&1; \
	    status=$$?; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    echo "$$name $$run: exit $$status, $$(( tenths / 10 )).$$(( tenths % 10 )) s" >> $(@D)/times; \
	  done; \
	  for mode in '' _random; do \
	    [ -f $$folder/w32$$mode.log ] || continue; \
	    $(PYTHON) tests/port_trace/compare.py $${reference%.trace}$$mode.trace $$folder/w32$$mode.trace \
	      --names base$$mode,w32$$mode --label "port trace of $$name$$mode" --ports-from rtl/triangle_me.sv > $$folder/compare$$mode.log; \
	    echo $$? > $$folder/compare$$mode.status; \
	  done; \
	done

# verdicts
	@for test in $(W32_TESTS); do \
	  name=$$(echo $$test | sed 's/+[a-z_]*=//g; s/,/_/g'); folder=$(@D)/tests/$$name; keep=0; \
	  for mode in '' _random; do \
	    times=$$(grep -E "^$$name (base|w32)$$mode: " $(@D)/times | sed 's/^[^ ]* \([a-z0-9_]*\): exit [0-9]*, /\1 /' | paste -sd, | sed 's/,/, /g'); \
	    bench=; \
	    for run in base$$mode w32$$mode; do \
	      grep -q "^$$name $$run: exit 0," $(@D)/times && grep -q '^BENCH PASS$$' $$folder/$$run.log \
	        || bench="$$bench$${bench:+, }bench on $$run: $$(grep -m 1 -E '^(BENCH FAIL|ERROR)' $$folder/$$run.log || echo 'no BENCH PASS')"; \
	    done; \
	    if [ -z "$$bench" ] && [ "$$(cat $$folder/compare$$mode.status)" = 0 ]; then \
	      echo "PASS w32-port-trace $$name$$mode: $$(sed 's/^PASS [^:]*: //' $$folder/compare$$mode.log), $$times"; \
	    else \
	      compare=$$(sed 's/^FAIL [^:]*: //; /^PASS /d' $$folder/compare$$mode.log); \
	      echo "FAIL w32-port-trace $$name$$mode: $$compare$${compare:+$${bench:+, }}$$bench, see $$folder"; \
	      keep=1; \
	    fi; \
	  done; \
	  [ $$keep = 1 ] || rm -f $$folder/*.trace; \
	done >> $(@D)/verdict
	@for copy in rotate_word skip_used write_half; do \
	  if grep -q -E '^FAIL [^:]*: first difference at ' $(@D)/$$copy/compare.log; then \
	    echo "PASS w32-port-trace rejects $$copy: $$(sed 's/^FAIL [^:]*: //' $(@D)/$$copy/compare.log | cut -c 1-240), bench on it $$(grep -m 1 -E '^BENCH (PASS|FAIL)' $(@D)/$$copy/w32.log || echo 'gave no verdict')"; \
	    rm -f $(@D)/$$copy/w32.trace; \
	  else \
	    echo "FAIL w32-port-trace does not reject $$copy, see $(@D)/$$copy/compare.log"; \
	  fi; \
	done >> $(@D)/verdict
	@! grep -q '^FAIL' $(@D)/verdict || { cat $(@D)/verdict; false; }
	@mv $(@D)/verdict $@

# clock activity of the derivative
# the workload runs with the clock monitor, which counts the pulses of all nineteen macros and of every
# register-group gate. a window macro is judged against the accesses that it is needed for: the writes to its pair
# and the reads of its bank whose span uses its word, worked out from the read's rotate and shift rather than from
# the controller's skip mask. it must pass with an allowance of 0, and eight bad inputs must be rejected for their
# own fault: the macro gates' enable held high, one cycle late, held low, and their test enable held high, the
# derivative without TME_LOW_POWER and so without macro gates, a gate model without its latch, the skip mask stuck
# at zero (every window macro clocked on every read of its bank) and the skip moved to a used word.
W32_CLOCK_DIR ?= build/w32/clock_activity
W32_CLOCK_MONITOR := tests/clock_activity/tme_clock_counter.sv tests/clock_activity/tme_clock_monitor.sv
W32_CLOCK_PATCHES := tests/clock_activity/enable_stuck.sed tests/clock_activity/enable_late.sed \
	tests/clock_activity/enable_test_stuck.sed tests/clock_activity/enable_low.sed tests/clock_activity/gate_latchless.sed \
	tests/w32_clock_activity/skip_stuck.sed tests/w32_port_trace/skip_used.sed

.PHONY: w32-clock-activity

w32-clock-activity: $(W32_CLOCK_DIR)/passed
	@cat $<

$(W32_CLOCK_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(wildcard sim/*.sv) $(W32_BENCH) $(W32_CLOCK_MONITOR) $(W32_CLOCK_PATCHES) \
	  tests/clock_activity/judge.py tools/tools.mk $(W32_DESIGN),defines $(W32_DEFINES) $(shell $(POPPY) --version))

# the monitor's list of gates is written by hand, so it must count as many as the derivative's netlist has
$(W32_CLOCK_DIR)/passed: $(W32_CLOCK_DIR)/inputs.sha $(W32_SYNTH_NETLIST)
	rm -rf $@ $(@D)/verdict $(@D)/times $(@D)/w32 $(@D)/stuck $(@D)/late $(@D)/test_stuck $(@D)/low $(@D)/ungated \
	  $(@D)/latchless $(@D)/skip_stuck $(@D)/skip_used
	@test -n "$(W32_DEFINES)" || { echo "FAIL w32-clock-activity: $(W32_DESIGN) gives no defines"; false; }

# bad copies
	@for copy in stuck late test_stuck low skip_stuck skip_used; do \
	  mkdir -p $(@D)/$$copy/rtl && cp $(RTL_FILES) $(@D)/$$copy/rtl/ || exit 1; \
	  case $$copy in \
	    skip_stuck) patches=tests/w32_clock_activity/skip_stuck.sed:tme_ctrl.sv ;; \
	    skip_used) patches=tests/w32_port_trace/skip_used.sed:tme_ctrl.sv ;; \
	    *) patches="tests/clock_activity/enable_$$copy.sed:tme_window_ram32.sv tests/clock_activity/enable_$$copy.sed:tme_block_ram.sv" ;; \
	  esac; \
	  for patch in $$patches; do \
	    script=$${patch%%:*}; file=$${patch#*:}; \
	    sed -i -f $$script $(@D)/$$copy/rtl/$$file || exit 1; \
	    ! cmp -s rtl/$$file $(@D)/$$copy/rtl/$$file || { echo "FAIL w32-clock-activity: $$script leaves $$file as it is"; exit 1; }; \
	  done; \
	done
	mkdir -p $(@D)/latchless/sim
	cp sim/*.sv $(@D)/latchless/sim/
	sed -i -f tests/clock_activity/gate_latchless.sed $(@D)/latchless/sim/ICGx1_ASAP7_75t_R.sv
	@! cmp -s sim/ICGx1_ASAP7_75t_R.sv $(@D)/latchless/sim/ICGx1_ASAP7_75t_R.sv \
	  || { echo "FAIL w32-clock-activity: gate_latchless.sed leaves the gate model as it is"; false; }

# workload runs
	@for run in w32 stuck late test_stuck low ungated latchless skip_stuck skip_used; do \
	  defines='$(W32_SIM_DEFINES)'; rtl=rtl; models=sim; \
	  case $$run in \
	    ungated) defines=$$(echo '$(W32_SIM_DEFINES)' | sed 's/+define+TME_LOW_POWER\b//'); \
	      [ "$$defines" != '$(W32_SIM_DEFINES)' ] || { echo "FAIL w32-clock-activity: $(W32_DESIGN) has no TME_LOW_POWER to leave out"; exit 1; } ;; \
	    latchless) models=$(@D)/latchless/sim ;; \
	    w32) ;; \
	    *) rtl=$(@D)/$$run/rtl ;; \
	  esac; \
	  mkdir -p $(@D)/$$run; \
	  start=$$(date +%s); \
	  $(W32_SIM) $$defines $$rtl/*.sv $$models/*.sv $(W32_BENCH) $(W32_CLOCK_MONITOR) \
	    --top tb_triangle_me --top tme_clock_monitor +test=workload > $(@D)/$$run/sim.log 2>&1; \
	  echo "$$run: exit $$?, $$(( $$(date +%s) - start )) s" >> $(@D)/times; \
	  $(PYTHON) tests/clock_activity/judge.py --window-macros 8 --label "clock activity of $$run" $(@D)/$$run/sim.log \
	    > $(@D)/$$run/judge.log; \
	  echo $$? > $(@D)/$$run/judge.status; \
	done

# verdicts
	@gates=$$(grep -c '^ *ICG[a-z0-9]*_ASAP7_75t_[A-Z]* ' $(W32_SYNTH_NETLIST)); \
	  counted=$$(grep -c '^clock_activity \(macro\|gate\) ' $(@D)/w32/sim.log); \
	  if [ "$$gates" -gt 0 ] && [ "$$gates" -eq "$$counted" ]; then \
	    echo "PASS w32-clock-activity: $$counted gates and macros counted, $$gates clock gates in $(W32_SYNTH_NETLIST)"; \
	  else \
	    echo "FAIL w32-clock-activity: $$counted gates and macros counted, $$gates clock gates in $(W32_SYNTH_NETLIST)"; \
	  fi >> $(@D)/verdict
	@if grep -q '^w32: exit 0,' $(@D)/times && [ "$$(cat $(@D)/w32/judge.status)" = 0 ]; then \
	  grep -v '^PASS' $(@D)/w32/judge.log; \
	  echo "PASS w32-clock-activity: $$(grep '^PASS' $(@D)/w32/judge.log | sed 's/^PASS [^:]*: //'), $$(grep '^w32:' $(@D)/times | sed 's/.*, //')"; \
	else \
	  echo "FAIL w32-clock-activity: $$(grep '^w32:' $(@D)/times), $$(grep -c '^FAIL' $(@D)/w32/judge.log) faults, such as $$(grep -m 1 '^FAIL' $(@D)/w32/judge.log | sed 's/^FAIL //'), see $(@D)/w32/judge.log"; \
	fi >> $(@D)/verdict
	@for run in stuck:'macro [^ ]+: clocked in [0-9]+ cycles with no access' late:'macro [^ ]+: [0-9]+ of [0-9]+ accesses with no pulse' \
	    test_stuck:'macro [^ ]+: clocked in [0-9]+ cycles with no access' low:'macro [^ ]+: [0-9]+ of [0-9]+ accesses with no pulse' \
	    ungated:'macro dut\.u_[td]w[0-7]\.u_macro: clocked in [0-9]+ cycles with no access' \
	    latchless:'gate [^ ]+: [0-9]+ pulses against [0-9]+ enable cycles' \
	    skip_stuck:'macro dut\.u_[td]w[0-7]\.u_macro: clocked in [0-9]+ cycles with no access' \
	    skip_used:'macro dut\.u_[td]w[0-7]\.u_macro: [0-9]+ of [0-9]+ accesses with no pulse'; do \
	  copy=$${run%%:*}; reason=$${run#*:}; \
	  if [ "$$(cat $(@D)/$$copy/judge.status)" != 0 ] && grep -q -E "^FAIL $$reason" $(@D)/$$copy/judge.log; then \
	    echo "PASS w32-clock-activity rejects $$copy: $$(grep -c '^FAIL \(macro\|gate\) ' $(@D)/$$copy/judge.log) faults, such as $$(grep -m 1 -E "^FAIL $$reason" $(@D)/$$copy/judge.log | sed 's/^FAIL //')"; \
	  else \
	    echo "FAIL w32-clock-activity does not reject $$copy for its fault, see $(@D)/$$copy/judge.log"; \
	  fi; \
	done >> $(@D)/verdict
	@! grep -q '^FAIL' $(@D)/verdict || { cat $(@D)/verdict; false; }
	@mv $(@D)/verdict $@

# clock activity of the derivative's routed netlist
# the workload runs on the final netlist with the kit's cell models, and the monitor counts the pulses at each
# macro's clock pin behind the clock tree and at each register-group gate's output, against the chip enable at the
# macro's pin. the judge must pass, every count must equal that of the RTL run, whose window macros were judged
# against the accesses that their words need, and a copy of the netlist with the enable of one macro gate tied high
# must be rejected by both.
W32_NETLIST_CLOCK_DIR ?= build/w32/clock_activity_netlist
W32_NETLIST_CLOCK_PATCH := tests/clock_activity/netlist_enable_stuck.sed
W32_NETLIST_CLOCK_MACRO := dut.u_dw2.u_macro

# CHECK_NETLIST names the base's netlist unless it is given on the command line
W32_CLOCK_NETLIST = $(if $(filter command line,$(origin CHECK_NETLIST)),$(CHECK_NETLIST),build/w32/flow/6_final.v)

# the kit's flops hold the inverted value in their tables, so these start at 1 to give the RTL run's state
W32_NETLIST_CLOCK_SIM = $(CHECK_SIM) --timescale 1ns/1ps --x-initial 0 -initreg 1 +define+TME_NETLIST

.PHONY: w32-clock-activity-netlist

w32-clock-activity-netlist: $(W32_NETLIST_CLOCK_DIR)/passed
	@cat $<

$(W32_NETLIST_CLOCK_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(W32_CLOCK_NETLIST) $(CHECK_CELL_FILES) $(CHECK_MACRO_MODELS) $(W32_BENCH) $(W32_CLOCK_MONITOR) \
	  $(W32_NETLIST_CLOCK_PATCH) tests/clock_activity/netlist_counters.py tests/clock_activity/judge.py \
	  tests/clock_activity/compare_counts.py tools/tools.mk $(W32_DESIGN),netlist $(W32_CLOCK_NETLIST) $(shell $(POPPY) --version))

$(W32_NETLIST_CLOCK_DIR)/passed: $(W32_NETLIST_CLOCK_DIR)/inputs.sha $(CHECK_DIR)/cells/asap7_cells.v $(W32_CLOCK_DIR)/passed
	rm -rf $@ $(@D)/verdict $(@D)/times $(@D)/netlist $(@D)/stuck
	@test -f $(W32_CLOCK_NETLIST) || { echo "FAIL w32-clock-activity-netlist: $(W32_CLOCK_NETLIST) missing"; false; }

# counters and the bad copy
	mkdir -p $(@D)/netlist $(@D)/stuck
	$(PYTHON) tests/clock_activity/netlist_counters.py $(W32_CLOCK_NETLIST) $(@D)/tme_clock_netlist.svh > $(@D)/counters.log 2>&1 \
	  || { cat $(@D)/counters.log; echo "FAIL w32-clock-activity-netlist: no counters for $(W32_CLOCK_NETLIST)"; false; }
	sed -f $(W32_NETLIST_CLOCK_PATCH) $(W32_CLOCK_NETLIST) > $(@D)/stuck/6_final.v
	@! cmp -s $(W32_CLOCK_NETLIST) $(@D)/stuck/6_final.v \
	  || { echo "FAIL w32-clock-activity-netlist: $(W32_NETLIST_CLOCK_PATCH) leaves $(W32_CLOCK_NETLIST) as it is"; false; }

# workload runs, each judged and compared with the RTL run
	@for run in netlist stuck; do \
	  netlist=$(W32_CLOCK_NETLIST); \
	  [ $$run = netlist ] || netlist=$(@D)/$$run/6_final.v; \
	  start=$$(date +%s); \
	  $(W32_NETLIST_CLOCK_SIM) -I $(@D) $(CHECK_MODELS) $$netlist $(W32_BENCH) \
	    $(W32_CLOCK_MONITOR) --top tb_triangle_me --top tme_clock_monitor +test=workload > $(@D)/$$run/sim.log 2>&1; \
	  echo "$$run: exit $$?, $$(( $$(date +%s) - start )) s" >> $(@D)/times; \
	  $(PYTHON) tests/clock_activity/judge.py --window-macros 8 --label "clock activity of $$run" $(@D)/$$run/sim.log \
	    > $(@D)/$$run/judge.log; \
	  echo $$? > $(@D)/$$run/judge.status; \
	  $(PYTHON) tests/clock_activity/compare_counts.py --label "$$run against the RTL" \
	    $(W32_CLOCK_DIR)/w32/sim.log $(@D)/$$run/sim.log > $(@D)/$$run/compare.log; \
	  echo $$? > $(@D)/$$run/compare.status; \
	done

# verdicts
	@gates=$$(grep -c '^ *ICG[a-z0-9]*_ASAP7_75t_[A-Z]* ' $(W32_CLOCK_NETLIST)); \
	  counted=$$(grep -c '^clock_activity \(macro\|gate\) ' $(@D)/netlist/sim.log); \
	  if [ "$$gates" -gt 0 ] && [ "$$gates" -eq "$$counted" ]; then \
	    echo "PASS w32-clock-activity-netlist: $$counted gates and macros counted, $$gates clock gates in $(W32_CLOCK_NETLIST)"; \
	  else \
	    echo "FAIL w32-clock-activity-netlist: $$counted gates and macros counted, $$gates clock gates in $(W32_CLOCK_NETLIST)"; \
	  fi >> $(@D)/verdict
	@if grep -q '^netlist: exit 0,' $(@D)/times && [ "$$(cat $(@D)/netlist/judge.status)" = 0 ]; then \
	  echo "PASS w32-clock-activity-netlist: $$(grep '^PASS' $(@D)/netlist/judge.log | sed 's/^PASS [^:]*: //'), $$(grep '^netlist:' $(@D)/times | sed 's/.*, //')"; \
	else \
	  echo "FAIL w32-clock-activity-netlist: $$(grep '^netlist:' $(@D)/times), $$(grep -c '^FAIL' $(@D)/netlist/judge.log) faults, such as $$(grep -m 1 '^FAIL' $(@D)/netlist/judge.log | sed 's/^FAIL //'), see $(@D)/netlist/judge.log"; \
	fi >> $(@D)/verdict
	@grep -v -E '^(PASS|FAIL)' $(@D)/netlist/compare.log; \
	if [ "$$(cat $(@D)/netlist/compare.status)" = 0 ]; then \
	  echo "PASS w32-clock-activity-netlist: $$(grep '^PASS' $(@D)/netlist/compare.log | sed 's/^PASS [^:]*: //') as in $(W32_CLOCK_DIR)/w32/sim.log"; \
	else \
	  echo "FAIL w32-clock-activity-netlist: $$(grep -c '^FAIL' $(@D)/netlist/compare.log) counts differ from $(W32_CLOCK_DIR)/w32/sim.log, such as $$(grep -m 1 '^FAIL' $(@D)/netlist/compare.log | sed 's/^FAIL //'), see $(@D)/netlist/compare.log"; \
	fi >> $(@D)/verdict
	@if [ "$$(cat $(@D)/stuck/judge.status)" != 0 ] \
	    && grep -q -E '^FAIL macro $(W32_NETLIST_CLOCK_MACRO): clocked in [0-9]+ cycles with no access' $(@D)/stuck/judge.log; then \
	  echo "PASS w32-clock-activity-netlist rejects stuck: $$(grep -m 1 '^FAIL macro $(W32_NETLIST_CLOCK_MACRO): ' $(@D)/stuck/judge.log | sed 's/^FAIL //')"; \
	else \
	  echo "FAIL w32-clock-activity-netlist does not reject stuck for its fault, see $(@D)/stuck/judge.log"; \
	fi >> $(@D)/verdict
	@if [ "$$(cat $(@D)/stuck/compare.status)" != 0 ] && grep -q '^FAIL macro $(W32_NETLIST_CLOCK_MACRO): ' $(@D)/stuck/compare.log; then \
	  echo "PASS w32-clock-activity-netlist tells stuck from the RTL: $$(grep -m 1 '^FAIL macro $(W32_NETLIST_CLOCK_MACRO): ' $(@D)/stuck/compare.log | sed 's/^FAIL //')"; \
	else \
	  echo "FAIL w32-clock-activity-netlist gives stuck the counts of the RTL, see $(@D)/stuck/compare.log"; \
	fi >> $(@D)/verdict
	@! grep -q '^FAIL' $(@D)/verdict || { cat $(@D)/verdict; false; }
	@mv $(@D)/verdict $@

# memory tests of the derivative, and the directed tests of its review
# two banks of eight window wrappers, wired as the top wires them, run against the 256x32 macro model: reads at
# each first word and skip at both ends of both windows, reload writes and reads in turn, the first block after
# reset, reset in the middle, shift and capture. three bad wrappers must be rejected. then the window writes of the
# workload are checked at the macro pins against the window map, once as the loader makes them and once with every
# beat moved to an even base word column, which writes the words that the loader never does, and a copy whose macro
# 0 takes the wrong word of the beat must be rejected there. the review's tests then run one bank with a read and
# a beat made to meet, and the twelve bench tests with a monitor of every window read
W32_REVIEW_DIR ?= build/w32/ram

.PHONY: w32-review-tests

w32-review-tests: $(W32_REVIEW_DIR)/passed
	@cat $<

$(W32_REVIEW_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(wildcard sim/*.sv) $(W32_BENCH) $(wildcard tests/w32_ram/*) $(wildcard tests/w32_review/*) tests/clock_activity/enable_late.sed \
	  tests/lp_review/test_enable_low.sed tools/tools.mk $(W32_DESIGN),$(shell $(POPPY) --version))

$(W32_REVIEW_DIR)/passed: $(W32_REVIEW_DIR)/inputs.sha
	rm -f $@
	SIMULATOR="$(POPPY) sim --threads 4 --build-threads 4 --timescale 1ns/1ps" bash tests/w32_ram/run.sh \
	  $(W32_REVIEW_DIR)/run > $(W32_REVIEW_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed, ' $(W32_REVIEW_DIR)/run.log; test $$status -eq 0
	SIMULATOR="$(POPPY) sim --threads 4 --build-threads 4" bash tests/w32_review/run.sh $(W32_REVIEW_DIR)/review \
	  > $(W32_REVIEW_DIR)/review.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed, ' $(W32_REVIEW_DIR)/review.log; test $$status -eq 0
	{ tail -1 $(W32_REVIEW_DIR)/run.log; tail -1 $(W32_REVIEW_DIR)/review.log; } > $@

# mutants of the derivative's own logic
# each mutant is a sed copy of one of the lines under TME_W32, and runs through the cheapest check that kills it:
# the port trace of one bench test against the base, the clock activity of one test, the window writes with every
# beat at an even column, or the wrapper tests. every check must pass on the unchanged RTL first. a mutant that
# survives fails the run unless the list calls it a miss, and it is reported either way
W32_MUTANTS_DIR ?= build/w32/mutants

.PHONY: w32-mutants

w32-mutants: $(W32_MUTANTS_DIR)/passed
	@cat $<

$(W32_MUTANTS_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(wildcard sim/*.sv) $(W32_BENCH) $(wildcard tests/w32_mutants/*) $(wildcard tests/w32_ram/*) \
	  $(W32_TRACE_MONITOR) $(W32_CLOCK_MONITOR) tests/port_trace/compare.py tests/clock_activity/judge.py tools/tools.mk \
	  design.json $(W32_DESIGN),$(shell $(POPPY) --version))

$(W32_MUTANTS_DIR)/passed: $(W32_MUTANTS_DIR)/inputs.sha
	rm -f $@
	SIMULATOR="$(POPPY) sim --threads 4 --build-threads 4 --timescale 1ns/1ps" bash tests/w32_mutants/run.sh \
	  $(W32_MUTANTS_DIR)/run > $(W32_MUTANTS_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|MISS)|^mutants: |passed, ' $(W32_MUTANTS_DIR)/run.log; test $$status -eq 0
	grep -E '^MISS |^mutants: ' $(W32_MUTANTS_DIR)/run.log > $@

# clock activity of the low-power revision
# the workload runs with a monitor beside the testbench, which counts each macro's clock pulses against its
# accesses and each register-group gate's pulses against its enables. it runs on the revision's RTL, which must
# pass, and on six bad inputs that the judge must reject for their own fault: the macro gates' enable held high,
# the same enable one cycle late, their test enable held high, their enable held low, the base RTL without the
# defines, and a gate model without its latch.
LP_CLOCK_DIR ?= build/lp/clock_activity
LP_CLOCK_MONITOR := tests/clock_activity/tme_clock_counter.sv tests/clock_activity/tme_clock_monitor.sv
LP_CLOCK_PATCHES := tests/clock_activity/enable_stuck.sed tests/clock_activity/enable_late.sed \
	tests/clock_activity/enable_test_stuck.sed tests/clock_activity/enable_low.sed tests/clock_activity/gate_latchless.sed
LP_CLOCK_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["bench"]["files"]))')
LP_CLOCK_DEFINES = $(addprefix +define+,$(subst $(comma), ,$(LP_DEFINES)))

# registers start at 0. in four states the RAM wrappers' assertion fires on the unknown enables of the cycles
# before the bench's first reset, and that alone ends the run with exit 1
LP_CLOCK_SIM = $(POPPY) sim --threads 4 --build-threads 4 --timescale 1ns/1ps --x-initial 0

.PHONY: lp-clock-activity

lp-clock-activity: $(LP_CLOCK_DIR)/passed
	@cat $<

$(LP_CLOCK_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(wildcard sim/*.sv) $(LP_CLOCK_BENCH) $(LP_CLOCK_MONITOR) $(LP_CLOCK_PATCHES) \
	  tests/clock_activity/judge.py tools/tools.mk $(LP_DESIGN),defines $(LP_DEFINES) $(shell $(POPPY) --version))

# the monitor's list of gates is written by hand, so it must count as many as the revision's netlist has
$(LP_CLOCK_DIR)/passed: $(LP_CLOCK_DIR)/inputs.sha $(LP_SYNTH_NETLIST)
	rm -rf $@ $(@D)/verdict $(@D)/times $(@D)/lp $(@D)/stuck $(@D)/late $(@D)/test_stuck $(@D)/low $(@D)/base $(@D)/latchless
	@test -n "$(LP_DEFINES)" || { echo "FAIL lp-clock-activity: $(LP_DESIGN) gives no defines"; false; }

# bad copies
	mkdir -p $(@D)/stuck/rtl $(@D)/late/rtl $(@D)/test_stuck/rtl $(@D)/low/rtl $(@D)/latchless/sim
	@for copy in stuck late test_stuck low; do \
	  cp $(RTL_FILES) $(@D)/$$copy/rtl/ || exit 1; \
	  for file in tme_window_ram.sv tme_block_ram.sv; do \
	    sed -i -f tests/clock_activity/enable_$$copy.sed $(@D)/$$copy/rtl/$$file || exit 1; \
	    ! cmp -s rtl/$$file $(@D)/$$copy/rtl/$$file || { echo "FAIL lp-clock-activity: enable_$$copy.sed leaves $$file as it is"; exit 1; }; \
	  done; \
	done
	cp sim/*.sv $(@D)/latchless/sim/
	sed -i -f tests/clock_activity/gate_latchless.sed $(@D)/latchless/sim/ICGx1_ASAP7_75t_R.sv
	@! cmp -s sim/ICGx1_ASAP7_75t_R.sv $(@D)/latchless/sim/ICGx1_ASAP7_75t_R.sv \
	  || { echo "FAIL lp-clock-activity: gate_latchless.sed leaves the gate model as it is"; false; }

# workload runs
	@for run in lp stuck late test_stuck low base latchless; do \
	  defines='$(LP_CLOCK_DEFINES)'; rtl=rtl; models=sim; \
	  case $$run in \
	    stuck|late|test_stuck|low) rtl=$(@D)/$$run/rtl ;; \
	    base) defines= ;; \
	    latchless) models=$(@D)/latchless/sim ;; \
	  esac; \
	  mkdir -p $(@D)/$$run; \
	  start=$$(date +%s); \
	  $(LP_CLOCK_SIM) $$defines $$rtl/*.sv $$models/*.sv $(LP_CLOCK_BENCH) $(LP_CLOCK_MONITOR) \
	    --top tb_triangle_me --top tme_clock_monitor +test=workload > $(@D)/$$run/sim.log 2>&1; \
	  echo "$$run: exit $$?, $$(( $$(date +%s) - start )) s" >> $(@D)/times; \
	  $(PYTHON) tests/clock_activity/judge.py --label "clock activity of $$run" $(@D)/$$run/sim.log > $(@D)/$$run/judge.log; \
	  echo $$? > $(@D)/$$run/judge.status; \
	done

# verdicts
	@gates=$$(grep -c '^ *ICG[a-z0-9]*_ASAP7_75t_[A-Z]* ' $(LP_SYNTH_NETLIST)); \
	  counted=$$(grep -c '^clock_activity \(macro\|gate\) ' $(@D)/lp/sim.log); \
	  if [ "$$gates" -gt 0 ] && [ "$$gates" -eq "$$counted" ]; then \
	    echo "PASS lp-clock-activity: $$counted gates and macros counted, $$gates clock gates in $(LP_SYNTH_NETLIST)"; \
	  else \
	    echo "FAIL lp-clock-activity: $$counted gates and macros counted, $$gates clock gates in $(LP_SYNTH_NETLIST)"; \
	  fi >> $(@D)/verdict
	@if grep -q '^lp: exit 0,' $(@D)/times && [ "$$(cat $(@D)/lp/judge.status)" = 0 ]; then \
	  grep -v '^PASS' $(@D)/lp/judge.log; \
	  echo "PASS lp-clock-activity: $$(grep '^PASS' $(@D)/lp/judge.log | sed 's/^PASS [^:]*: //'), $$(grep '^lp:' $(@D)/times | sed 's/.*, //')"; \
	else \
	  echo "FAIL lp-clock-activity: $$(grep '^lp:' $(@D)/times), $$(grep -c '^FAIL' $(@D)/lp/judge.log) faults, such as $$(grep -m 1 '^FAIL' $(@D)/lp/judge.log | sed 's/^FAIL //'), see $(@D)/lp/judge.log"; \
	fi >> $(@D)/verdict
	@for run in stuck:'clocked in [0-9]+ cycles with no access' late:'[0-9]+ of [0-9]+ accesses with no pulse' \
	    test_stuck:'clocked in [0-9]+ cycles with no access' low:'[0-9]+ of [0-9]+ accesses with no pulse' \
	    base:'clocked in [0-9]+ cycles with no access' latchless:'[0-9]+ pulses against [0-9]+ enable cycles'; do \
	  copy=$${run%%:*}; reason=$${run#*:}; \
	  if [ "$$(cat $(@D)/$$copy/judge.status)" != 0 ] && grep -q -E "^FAIL (macro|gate) [^ ]+: $$reason" $(@D)/$$copy/judge.log; then \
	    echo "PASS lp-clock-activity rejects $$copy: $$(grep -c '^FAIL \(macro\|gate\) ' $(@D)/$$copy/judge.log) faults, such as $$(grep -m 1 -E "^FAIL (macro|gate) [^ ]+: $$reason" $(@D)/$$copy/judge.log | sed 's/^FAIL //')"; \
	  else \
	    echo "FAIL lp-clock-activity does not reject $$copy for its fault, see $(@D)/$$copy/judge.log"; \
	  fi; \
	done >> $(@D)/verdict
	@! grep -q '^FAIL' $(@D)/verdict || { cat $(@D)/verdict; false; }
	@mv $(@D)/verdict $@
# port traces of the low-power revision
# every bench test runs on the base RTL and on the revision's RTL, with a monitor beside the testbench that writes
# each output port at every rising edge of its clock where the port changed. the revision must give the base's
# trace exactly. where the base's macro model gives x after an edge without chip enable, the gated macro holds its
# last word, so an x in one trace against a known value in the other means that logic uses read data outside a
# read. two bad copies must be rejected on the workload: the window macros' gate enable one cycle late (against
# the base's trace), and the block macros' read data taken one cycle late (the copy's own base against its
# revision, where the base must show x). traces of a test that passes are removed, because the pass-through bus
# changes on every fabric edge (about 40 MB in the workload).
LP_TRACE_DIR ?= build/lp/port_trace
LP_TRACE_MONITOR := tests/port_trace/tme_port_trace.sv
LP_TRACE_PATCHES := tests/clock_activity/enable_late.sed tests/port_trace/read_late.sed
LP_TRACE_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LP_TRACE_TESTS = $(shell $(PYTHON) -c 'import json; print(" ".join(",".join(test.split()) for test in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: lp-port-trace

lp-port-trace: $(LP_TRACE_DIR)/passed
	@cat $<

$(LP_TRACE_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(wildcard sim/*.sv) $(LP_TRACE_BENCH) $(LP_TRACE_MONITOR) $(LP_TRACE_PATCHES) \
	  tests/port_trace/compare.py tools/tools.mk design.json $(LP_DESIGN),defines $(LP_DEFINES) $(shell $(POPPY) --version))

$(LP_TRACE_DIR)/passed: $(LP_TRACE_DIR)/inputs.sha
	rm -rf $@ $(@D)/verdict $(@D)/times $(@D)/tests $(@D)/enable_late $(@D)/read_late
	@test -n "$(LP_DEFINES)" || { echo "FAIL lp-port-trace: $(LP_DESIGN) gives no defines"; false; }
	@test -n "$(LP_TRACE_TESTS)" || { echo "FAIL lp-port-trace: design.json lists no bench test"; false; }

# bad copies
	mkdir -p $(@D)/enable_late/rtl $(@D)/read_late/rtl
	cp $(RTL_FILES) $(@D)/enable_late/rtl/
	cp $(RTL_FILES) $(@D)/read_late/rtl/
	sed -i -f tests/clock_activity/enable_late.sed $(@D)/enable_late/rtl/tme_window_ram.sv
	sed -i -f tests/port_trace/read_late.sed $(@D)/read_late/rtl/tme_block_ram.sv
	@! cmp -s rtl/tme_window_ram.sv $(@D)/enable_late/rtl/tme_window_ram.sv \
	  || { echo "FAIL lp-port-trace: enable_late.sed leaves tme_window_ram.sv as it is"; false; }
	@! cmp -s rtl/tme_block_ram.sv $(@D)/read_late/rtl/tme_block_ram.sv \
	  || { echo "FAIL lp-port-trace: read_late.sed leaves tme_block_ram.sv as it is"; false; }

# runs and comparison, test by test
	@for test in $(LP_TRACE_TESTS) enable_late read_late; do \
	  plusargs=$$(echo $$test | tr , ' '); name=$$(echo $$test | sed 's/+[a-z_]*=//g; s/,/_/g'); \
	  runs='base lp'; rtl=rtl; folder=$(@D)/tests/$$name; reference=$$folder/base.trace; \
	  case $$test in \
	    enable_late) plusargs=+test=workload; runs=lp; rtl=$(@D)/$$test/rtl; folder=$(@D)/$$test; \
	      reference=$(@D)/tests/workload/base.trace ;; \
	    read_late) plusargs=+test=workload; rtl=$(@D)/$$test/rtl; folder=$(@D)/$$test; reference=$$folder/base.trace ;; \
	  esac; \
	  mkdir -p $$folder; \
	  for run in $$runs; do \
	    defines='$(LP_CLOCK_DEFINES)'; \
	    if [ $$run = base ]; then defines=; fi; \
	    start=$$(date +%s%N); \
	    $(LP_CLOCK_SIM) $$defines $$rtl/*.sv sim/*.sv $(LP_TRACE_BENCH) $(LP_TRACE_MONITOR) \
	      --top tb_triangle_me --top tme_port_trace $$plusargs +port_trace=$$folder/$$run.trace > $$folder/$$run.log 2>&1; \
	    status=$$?; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    echo "$$name $$run: exit $$status, $$(( tenths / 10 )).$$(( tenths % 10 )) s" >> $(@D)/times; \
	  done; \
	  $(PYTHON) tests/port_trace/compare.py $$reference $$folder/lp.trace --names base,lp --label "port trace of $$name" \
	    --ports-from rtl/triangle_me.sv > $$folder/compare.log; \
	  echo $$? > $$folder/compare.status; \
	done

# verdicts
	@for test in $(LP_TRACE_TESTS); do \
	  name=$$(echo $$test | sed 's/+[a-z_]*=//g; s/,/_/g'); folder=$(@D)/tests/$$name; \
	  times=$$(grep "^$$name " $(@D)/times | sed 's/^[^ ]* \([a-z]*\): exit [0-9]*, /\1 /' | paste -sd, | sed 's/,/, /g'); \
	  bench=; \
	  for run in base lp; do \
	    grep -q "^$$name $$run: exit 0," $(@D)/times && grep -q '^BENCH PASS$$' $$folder/$$run.log \
	      || bench="$$bench$${bench:+, }bench on $$run: $$(grep -m 1 -E '^(BENCH FAIL|ERROR)' $$folder/$$run.log || echo 'no BENCH PASS')"; \
	  done; \
	  if [ -z "$$bench" ] && [ "$$(cat $$folder/compare.status)" = 0 ]; then \
	    echo "PASS lp-port-trace $$name: $$(sed 's/^PASS [^:]*: //' $$folder/compare.log), $$times"; \
	    rm -f $$folder/base.trace $$folder/lp.trace; \
	  else \
	    compare=$$(sed 's/^FAIL [^:]*: //; /^PASS /d' $$folder/compare.log); \
	    echo "FAIL lp-port-trace $$name: $$compare$${compare:+$${bench:+, }}$$bench, see $$folder"; \
	  fi; \
	done >> $(@D)/verdict
	@for run in enable_late:'first difference at ' read_late:'first difference at .*, unknown in base where lp is known'; do \
	  copy=$${run%%:*}; reason=$${run#*:}; \
	  if grep -q -E "^FAIL [^:]*: $$reason" $(@D)/$$copy/compare.log; then \
	    echo "PASS lp-port-trace rejects $$copy: $$(sed 's/^FAIL [^:]*: //' $(@D)/$$copy/compare.log), bench on lp $$(grep -m 1 -E '^BENCH (PASS|FAIL)' $(@D)/$$copy/lp.log || echo 'gave no verdict')"; \
	  else \
	    echo "FAIL lp-port-trace does not reject $$copy for its fault, see $(@D)/$$copy/compare.log"; \
	  fi; \
	done >> $(@D)/verdict
	@! grep -q '^FAIL' $(@D)/verdict || { cat $(@D)/verdict; false; }
	@mv $(@D)/verdict $@

# the review's memory tests of the low-power revision: accesses, reset and scan on the two memory wrappers against
# the macro model, two bad copies, and the bench's outputs with random words in place of unknown read data
LP_REVIEW_DIR ?= build/lp/review

.PHONY: lp-review-tests

lp-review-tests: $(LP_REVIEW_DIR)/passed
	@cat $<

$(LP_REVIEW_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(wildcard sim/*.sv) $(wildcard tests/lp_review/*) tests/port_trace/tme_port_trace.sv \
	  tests/port_trace/compare.py tests/port_trace/read_late.sed tests/clock_activity/enable_late.sed design.json \
	  tools/tools.mk,$(shell $(POPPY) --version))

$(LP_REVIEW_DIR)/passed: $(LP_REVIEW_DIR)/inputs.sha
	rm -f $@
	SIMULATOR="$(POPPY) sim --threads 4 --build-threads 4 --timescale 1ns/1ps" bash tests/lp_review/run.sh \
	  $(LP_REVIEW_DIR)/run > $(LP_REVIEW_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed, ' $(LP_REVIEW_DIR)/run.log; test $$status -eq 0
	tail -1 $(LP_REVIEW_DIR)/run.log > $@

# clock activity of the low-power revision's routed netlist
# the workload runs on the final netlist with the kit's cell models, and the monitor counts the pulses at each
# macro's clock pin behind the clock tree and at each register-group gate's output. the judge must pass, every
# count must equal that of the RTL run, and a copy of the netlist with the enable of one macro gate tied high must
# be rejected by both.
LP_NETLIST_CLOCK_DIR ?= build/lp/clock_activity_netlist
LP_NETLIST_CLOCK_PATCH := tests/clock_activity/netlist_enable_stuck.sed
LP_NETLIST_CLOCK_MACRO := dut.u_dw2.u_macro

# CHECK_NETLIST names the base's netlist unless it is given on the command line
LP_CLOCK_NETLIST = $(if $(filter command line,$(origin CHECK_NETLIST)),$(CHECK_NETLIST),build/lp/flow/6_final.v)

# the RTL run starts every register at 0. the kit's flops hold the inverted value in their tables, so these
# start at 1 to give the same state, which keeps the cycles before the bench's first reset known and equal
LP_NETLIST_CLOCK_SIM = $(CHECK_SIM) --timescale 1ns/1ps --x-initial 0 -initreg 1 +define+TME_NETLIST

.PHONY: lp-clock-activity-netlist

lp-clock-activity-netlist: $(LP_NETLIST_CLOCK_DIR)/passed
	@cat $<

$(LP_NETLIST_CLOCK_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(LP_CLOCK_NETLIST) $(CHECK_CELL_FILES) $(CHECK_MACRO_MODELS) $(LP_CLOCK_BENCH) $(LP_CLOCK_MONITOR) \
	  $(LP_NETLIST_CLOCK_PATCH) tests/clock_activity/netlist_counters.py tests/clock_activity/judge.py \
	  tests/clock_activity/compare_counts.py tools/tools.mk $(LP_DESIGN),netlist $(LP_CLOCK_NETLIST) $(shell $(POPPY) --version))

$(LP_NETLIST_CLOCK_DIR)/passed: $(LP_NETLIST_CLOCK_DIR)/inputs.sha $(CHECK_DIR)/cells/asap7_cells.v $(LP_CLOCK_DIR)/passed
	rm -rf $@ $(@D)/verdict $(@D)/times $(@D)/netlist $(@D)/stuck
	@test -f $(LP_CLOCK_NETLIST) || { echo "FAIL lp-clock-activity-netlist: $(LP_CLOCK_NETLIST) missing"; false; }

# counters and the bad copy
	mkdir -p $(@D)/netlist $(@D)/stuck
	$(PYTHON) tests/clock_activity/netlist_counters.py $(LP_CLOCK_NETLIST) $(@D)/tme_clock_netlist.svh > $(@D)/counters.log 2>&1 \
	  || { cat $(@D)/counters.log; echo "FAIL lp-clock-activity-netlist: no counters for $(LP_CLOCK_NETLIST)"; false; }
	sed -f $(LP_NETLIST_CLOCK_PATCH) $(LP_CLOCK_NETLIST) > $(@D)/stuck/6_final.v
	@! cmp -s $(LP_CLOCK_NETLIST) $(@D)/stuck/6_final.v \
	  || { echo "FAIL lp-clock-activity-netlist: $(LP_NETLIST_CLOCK_PATCH) leaves $(LP_CLOCK_NETLIST) as it is"; false; }

# workload runs, each judged and compared with the RTL run
	@for run in netlist stuck; do \
	  netlist=$(LP_CLOCK_NETLIST); \
	  [ $$run = netlist ] || netlist=$(@D)/$$run/6_final.v; \
	  start=$$(date +%s); \
	  $(LP_NETLIST_CLOCK_SIM) -I $(@D) $(CHECK_MODELS) $$netlist $(LP_CLOCK_BENCH) $(LP_CLOCK_MONITOR) \
	    --top tb_triangle_me --top tme_clock_monitor +test=workload > $(@D)/$$run/sim.log 2>&1; \
	  echo "$$run: exit $$?, $$(( $$(date +%s) - start )) s" >> $(@D)/times; \
	  $(PYTHON) tests/clock_activity/judge.py --label "clock activity of $$run" $(@D)/$$run/sim.log > $(@D)/$$run/judge.log; \
	  echo $$? > $(@D)/$$run/judge.status; \
	  $(PYTHON) tests/clock_activity/compare_counts.py --label "$$run against the RTL" \
	    $(LP_CLOCK_DIR)/lp/sim.log $(@D)/$$run/sim.log > $(@D)/$$run/compare.log; \
	  echo $$? > $(@D)/$$run/compare.status; \
	done

# verdicts
	@gates=$$(grep -c '^ *ICG[a-z0-9]*_ASAP7_75t_[A-Z]* ' $(LP_CLOCK_NETLIST)); \
	  counted=$$(grep -c '^clock_activity \(macro\|gate\) ' $(@D)/netlist/sim.log); \
	  if [ "$$gates" -gt 0 ] && [ "$$gates" -eq "$$counted" ]; then \
	    echo "PASS lp-clock-activity-netlist: $$counted gates and macros counted, $$gates clock gates in $(LP_CLOCK_NETLIST)"; \
	  else \
	    echo "FAIL lp-clock-activity-netlist: $$counted gates and macros counted, $$gates clock gates in $(LP_CLOCK_NETLIST)"; \
	  fi >> $(@D)/verdict
	@if grep -q '^netlist: exit 0,' $(@D)/times && [ "$$(cat $(@D)/netlist/judge.status)" = 0 ]; then \
	  echo "PASS lp-clock-activity-netlist: $$(grep '^PASS' $(@D)/netlist/judge.log | sed 's/^PASS [^:]*: //'), $$(grep '^netlist:' $(@D)/times | sed 's/.*, //')"; \
	else \
	  echo "FAIL lp-clock-activity-netlist: $$(grep '^netlist:' $(@D)/times), $$(grep -c '^FAIL' $(@D)/netlist/judge.log) faults, such as $$(grep -m 1 '^FAIL' $(@D)/netlist/judge.log | sed 's/^FAIL //'), see $(@D)/netlist/judge.log"; \
	fi >> $(@D)/verdict
	@grep -v -E '^(PASS|FAIL)' $(@D)/netlist/compare.log; \
	if [ "$$(cat $(@D)/netlist/compare.status)" = 0 ]; then \
	  echo "PASS lp-clock-activity-netlist: $$(grep '^PASS' $(@D)/netlist/compare.log | sed 's/^PASS [^:]*: //') as in $(LP_CLOCK_DIR)/lp/sim.log"; \
	else \
	  echo "FAIL lp-clock-activity-netlist: $$(grep -c '^FAIL' $(@D)/netlist/compare.log) counts differ from $(LP_CLOCK_DIR)/lp/sim.log, such as $$(grep -m 1 '^FAIL' $(@D)/netlist/compare.log | sed 's/^FAIL //'), see $(@D)/netlist/compare.log"; \
	fi >> $(@D)/verdict
	@if [ "$$(cat $(@D)/stuck/judge.status)" != 0 ] \
	    && grep -q -E '^FAIL macro $(LP_NETLIST_CLOCK_MACRO): clocked in [0-9]+ cycles with no access' $(@D)/stuck/judge.log; then \
	  echo "PASS lp-clock-activity-netlist rejects stuck: $$(grep -m 1 '^FAIL macro $(LP_NETLIST_CLOCK_MACRO): ' $(@D)/stuck/judge.log | sed 's/^FAIL //')"; \
	else \
	  echo "FAIL lp-clock-activity-netlist does not reject stuck for its fault, see $(@D)/stuck/judge.log"; \
	fi >> $(@D)/verdict
	@if [ "$$(cat $(@D)/stuck/compare.status)" != 0 ] && grep -q '^FAIL macro $(LP_NETLIST_CLOCK_MACRO): ' $(@D)/stuck/compare.log; then \
	  echo "PASS lp-clock-activity-netlist tells stuck from the RTL: $$(grep -m 1 '^FAIL macro $(LP_NETLIST_CLOCK_MACRO): ' $(@D)/stuck/compare.log | sed 's/^FAIL //')"; \
	else \
	  echo "FAIL lp-clock-activity-netlist gives stuck the counts of the RTL, see $(@D)/stuck/compare.log"; \
	fi >> $(@D)/verdict
	@! grep -q '^FAIL' $(@D)/verdict || { cat $(@D)/verdict; false; }
	@mv $(@D)/verdict $@
