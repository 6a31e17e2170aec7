# Rangiroa-BIRA build: restricted libraries, synthesis and the physical stages

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES ?= 8
# detailed routing runs alone on the machine, pinned at its own count so that it repeats
ROUTE_CORES ?= 12

BUILD := $(ROOT)/build
LIBS := $(BUILD)/libs
FLOW_DIR ?= $(BUILD)/flow
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

VT := LVT RVT SLVT
ALLOWED := $(LIBS)/allowed.txt
CHECK_CELLS := $(PYTHON) scripts/check_cells.py --allowed $(ALLOWED)

# Flow Tcl reads its settings from the environment
export BIRA_LIBS := $(LIBS)
export BIRA_FLOW_DIR := $(FLOW_DIR)
export BIRA_REPORTS := $(REPORTS)
export BIRA_PLATFORM := $(PLATFORM_DIR)
export BIRA_VT := $(VT)
export NUM_CORES

FORCE:

.PHONY: parity-selftest pins port-slack ci-scan views views-selftest bench-selftest signoff all libs synth floorplan scan pdn gpl place tree cts grt route fill final gds flow ci-flow early check-scripts clean FORCE ci model-test vectors-check bench reset-x signoff-function early-gpl
all: place

# Stage input records. Each holds the hashes of a stage's inputs and is
# rewritten only when one of them changes, so a stage reruns on content alone.
define record_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo "settings: $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

# restricted libraries
LIB_SOURCES = $(sort $(foreach vt,$(VT),$(foreach corner,SS TT FF,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib*)))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(BUILD)/libs.inputs: FORCE
	$(call record_inputs,scripts/restrict_libs.py $(LIB_SOURCES),$(VT))

$(ALLOWED): $(BUILD)/libs.inputs
	$(PYTHON) scripts/restrict_libs.py --platform $(PLATFORM_DIR) --out $(LIBS) --vt $(VT)

libs: $(ALLOWED)

# synthesis
ORFS_WORK := $(FLOW_DIR)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/bira/base/1_2_yosys.v
SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) BIRA_ROOT=$(ROOT) BIRA_BUILD=$(BUILD) BIRA_RTL_FILES="$(abspath $(RTL_FILES))" \
  DONT_USE_CELLS="$(DONT_USE)"

$(FLOW_DIR)/synth.inputs: $(ALLOWED) FORCE
	@test -n "$(RTL_FILES)" || { echo "error: no RTL files (design.json or RTL_FILES)"; exit 1; }
	$(call record_inputs,$(RTL_FILES) flow/config.mk flow/synth.tcl $(ALLOWED),$(DONT_USE) $(RTL_FILES))

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.inputs
	rm -rf $(ORFS_WORK)
	mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f "stage synth %e s %M kB" -o $(LOGS)/synth.time $(ORFS_MAKE) $(ORFS_NETLIST) > $(LOGS)/synth.log 2>&1 \
	  || { tail -30 $(LOGS)/synth.log; exit 1; }
	$(CHECK_CELLS) --stage synth --report $(REPORTS)/cells_synth.txt $(ORFS_NETLIST)
	cp $(ORFS_NETLIST) $@
	cp $(ORFS_WORK)/reports/asap7/bira/base/synth_stat.txt $(REPORTS)/
	$(PYTHON) scripts/slvt_share.py $@ | tee $(REPORTS)/synth_slvt.txt

synth: $(SYNTH_NETLIST)

# physical stages, each an openroad run that saves a database
STAGE_TCL := flow/common.tcl
FLOW_SDC := constraints/flow.sdc constraints/bira_clocks.sdc constraints/bira_ports.sdc constraints/bira_crossings.sdc

# $(1) stage name, $(2) script, $(3) output database, $(4) threads if not NUM_CORES
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f "stage $(1) %e s %M kB" -o $(LOGS)/$(1).time \
	  $(OPENROAD) -no_init -no_splash -threads $(or $(4),$(NUM_CORES)) -exit $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -40 $(LOGS)/$(1).log; rm -f $(3); exit 1; }
	@cat $(LOGS)/$(1).time
	$(CHECK_CELLS) --stage $(1) --report $(REPORTS)/cells_$(1).txt $(3)
endef

$(FLOW_DIR)/floorplan.inputs: $(SYNTH_NETLIST) FORCE
	$(call record_inputs,$(SYNTH_NETLIST) flow/floorplan.tcl $(STAGE_TCL) $(FLOW_SDC) $(ALLOWED),)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run_stage,floorplan,flow/floorplan.tcl,$@)

$(FLOW_DIR)/scan.inputs: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call record_inputs,$(FLOW_DIR)/2_floorplan.odb flow/scan.tcl $(STAGE_TCL),)
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/scan.inputs
	$(call run_stage,scan,flow/scan.tcl,$@)

$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/3_scan.odb FORCE
	$(call record_inputs,$(FLOW_DIR)/3_scan.odb flow/pdn.tcl $(STAGE_TCL),)
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(call run_stage,pdn,flow/pdn.tcl,$@)

$(FLOW_DIR)/gpl.inputs: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call record_inputs,$(FLOW_DIR)/3_pdn.odb flow/global_place.tcl $(STAGE_TCL) $(FLOW_SDC),)
$(FLOW_DIR)/4_gpl.odb: $(FLOW_DIR)/gpl.inputs
	$(call run_stage,gpl,flow/global_place.tcl,$@)

$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/4_gpl.odb FORCE
	$(call record_inputs,$(FLOW_DIR)/4_gpl.odb flow/place.tcl $(STAGE_TCL) $(FLOW_SDC),)
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/place.inputs
	$(call run_stage,place,flow/place.tcl,$@)
	$(PYTHON) scripts/slvt_share.py $@ | tee $(REPORTS)/place_slvt.txt

# after the clock tree, stages read the SDC with the tree built
CLOCKED_TCL := flow/common.tcl flow/clocked.tcl

$(FLOW_DIR)/tree.inputs: $(FLOW_DIR)/4_place.odb FORCE
	$(call record_inputs,$(FLOW_DIR)/4_place.odb flow/tree.tcl flow/scan_enable.tcl $(CLOCKED_TCL) $(FLOW_SDC),)
$(FLOW_DIR)/5_tree.odb: $(FLOW_DIR)/tree.inputs
	$(call run_stage,tree,flow/tree.tcl,$@)

$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/5_tree.odb FORCE
	$(call record_inputs,$(FLOW_DIR)/5_tree.odb flow/cts_repair.tcl $(CLOCKED_TCL) $(FLOW_SDC),)
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/cts.inputs
	$(call run_stage,cts,flow/cts_repair.tcl,$@)
	$(PYTHON) scripts/slvt_share.py $@ | tee $(REPORTS)/cts_slvt.txt

$(FLOW_DIR)/grt.inputs: $(FLOW_DIR)/5_cts.odb FORCE
	$(call record_inputs,$(FLOW_DIR)/5_cts.odb flow/global_route.tcl $(CLOCKED_TCL) $(FLOW_SDC),)
$(FLOW_DIR)/6_grt.odb: $(FLOW_DIR)/grt.inputs
	$(call run_stage,grt,flow/global_route.tcl,$@)

$(FLOW_DIR)/route.inputs: $(FLOW_DIR)/6_grt.odb FORCE
	$(call record_inputs,$(FLOW_DIR)/6_grt.odb flow/detail_route.tcl $(CLOCKED_TCL),threads $(ROUTE_CORES))
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/route.inputs
	$(call run_stage,route,flow/detail_route.tcl,$@,$(ROUTE_CORES))

$(FLOW_DIR)/fill.inputs: $(FLOW_DIR)/6_route.odb FORCE
	$(call record_inputs,$(FLOW_DIR)/6_route.odb flow/fill.tcl $(CLOCKED_TCL),)
$(FLOW_DIR)/6_fill.odb: $(FLOW_DIR)/fill.inputs
	$(call run_stage,fill,flow/fill.tcl,$@)

# ECO on the routed database for the last violations, then the final views
$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/6_fill.odb FORCE
	$(call record_inputs,$(FLOW_DIR)/6_fill.odb $(FLOW_DIR)/6_fill.spef flow/eco.tcl $(CLOCKED_TCL) $(FLOW_SDC),threads $(ROUTE_CORES))
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/eco.inputs
	$(call run_stage,eco,flow/eco.tcl,$@,$(ROUTE_CORES))
	$(PYTHON) scripts/slvt_share.py $@ | tee $(REPORTS)/final_slvt.txt

# GDS streamed by KLayout from the final DEF, with the platform's layer map, the
# cells kept as instances and the SRAMs as black boxes (the kit has no layout of them)
KLAYOUT_LYT := $(FLOW_DIR)/klayout.lyt
CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(KLAYOUT_LYT): $(FLOW_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	  $(LIBS)/fakeram_256x128.lef $(LIBS)/fakeram_256x64.lef --reference-dir $(FLOW_DIR)
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(KLAYOUT_LYT)
	cd $(FLOW_DIR) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=bira -rd in_def=6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=6_final.new.gds \
	  -rd tech_file=$(KLAYOUT_LYT) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }
	mv $(FLOW_DIR)/6_final.new.gds $@

# hand-off views of the final database, one openroad session a step: the layout
# step writes the LEF, both netlists and the SPEF that the other steps read
VIEWS := $(BUILD)/views
HANDOFF := $(BUILD)/handoff
VIEW_THREADS ?= 2
RUN ?=
FINAL_DB = $(FLOW_DIR)/6_final.odb
FINAL_GDS = $(FLOW_DIR)/6_final.gds
FINAL_SPEF = $(FLOW_DIR)/6_final.spef

define view_step
	@mkdir -p $(VIEWS) $(LOGS)
	BIRA_VIEW_STEP=$(1) BIRA_VIEWS=$(VIEWS) BIRA_FINAL_DB=$(FINAL_DB) /usr/bin/time -f "views $(1) %e s %M kB" -o $(LOGS)/views_$(1).time \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/views.tcl > $(LOGS)/views_$(1).log 2>&1 \
	  || { tail -20 $(LOGS)/views_$(1).log; exit 1; }
	@cat $(LOGS)/views_$(1).time
endef

$(VIEWS)/bira_rc0.spef: $(FINAL_DB) flow/views.tcl flow/common.tcl
	$(call view_step,layout)
$(VIEWS)/bira_%.lib: $(VIEWS)/bira_rc0.spef $(FLOW_SDC) constraints/func.sdc
	$(call view_step,$*)
$(VIEWS)/bira_%.sdc: $(VIEWS)/bira_rc0.spef $(FLOW_SDC) constraints/func.sdc constraints/shift.sdc
	$(call view_step,$*)

VIEW_FILES := $(foreach corner,slow typical fast,$(VIEWS)/bira_$(corner).lib) $(VIEWS)/bira_func.sdc $(VIEWS)/bira_shift.sdc

# the views check, then the hand-off folder with its manifest (RUN=name records the run)
views: $(VIEW_FILES) $(FINAL_GDS)
	$(PYTHON) scripts/check_views.py $(VIEWS) --rules $(PLATFORM_DIR)/rcx_patterns.rules --libs $(LIBS) \
	  | tee $(VIEWS)/check_views.txt
	$(PYTHON) scripts/handoff.py --views $(VIEWS) --gds $(FINAL_GDS) --database $(FINAL_DB) \
	  --reports $(REPORTS) --stages $(subst $(eval) ,$(comma),$(STAGES)) \
	  --record $(FLOW_DIR)/eco.inputs --run "$(RUN)" --out $(HANDOFF)

views-selftest:
	$(PYTHON) scripts/check_views.py --selftest

tree: $(FLOW_DIR)/5_tree.odb
cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_grt.odb
route: $(FLOW_DIR)/6_route.odb
fill: $(FLOW_DIR)/6_fill.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

floorplan: $(FLOW_DIR)/2_floorplan.odb
	$(PYTHON) scripts/check_floorplan.py --stage floorplan $<
scan: $(FLOW_DIR)/3_scan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
gpl: $(FLOW_DIR)/4_gpl.odb
place: $(FLOW_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --stage place $<

# every stage built so far; sign-off follows once routing exists
flow: place

# CI: through global placement, with the flow's own audits in each SDC
ci-flow: $(FLOW_DIR)/4_gpl.odb
	for check in flow:1 func:1 shift:1; do \
	  mode=$${check%:*}; \
	  BIRA_CHECK_SDC=constraints/$$mode.sdc BIRA_CHECK_ENDPOINTS=$${check#*:} \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/ci_checks.tcl > $(LOGS)/ci_$$mode.log 2>&1 \
	    || { grep "CI FAIL\|Error" $(LOGS)/ci_$$mode.log; exit 1; }; \
	  grep "CI PASS" $(LOGS)/ci_$$mode.log; \
	done
	$(PYTHON) scripts/check_floorplan.py --stage gpl $<
	$(PYTHON) scripts/slvt_share.py $<

EARLY_DB ?= $(firstword $(wildcard $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_gpl.odb) $(FLOW_DIR)/2_floorplan.odb)
early:
	@test -f $(EARLY_DB) || { echo "error: no placed or floorplan database in $(FLOW_DIR)"; exit 1; }
	signoff run signoff/bira.toml --early $(EARLY_DB)

check-scripts: $(ALLOWED)
	$(PYTHON) tests/test_check_scripts.py --allowed $(ALLOWED)

clean:
	rm -rf $(FLOW_DIR) $(LIBS) $(BUILD)/libs.inputs

# Cell-list reports of every stage, from synthesis to the flow's ECO
STAGES := synth floorplan scan pdn gpl place tree cts grt route fill eco
comma := ,

# Sign-off: the project's own checks on the final database, then the signoff
# command on every check. Each own check runs even when another fails.
SIGNOFF_OUT := build/signoff/bira
signoff: $(FLOW_DIR)/6_final.gds
	failed=""; \
	$(PYTHON) scripts/check_floorplan.py --stage final $(FLOW_DIR)/6_final.odb || failed="$$failed floorplan"; \
	$(PYTHON) scripts/slvt_share.py $(FLOW_DIR)/6_final.odb || failed="$$failed slvt"; \
	$(CHECK_CELLS) $(FLOW_DIR)/6_final.odb || failed="$$failed cells"; \
	scripts/reset_x.sh > /dev/null || failed="$$failed reset-x"; \
	SCAN_ENABLE_DEPTH=12 scripts/scan_shift.sh $(FLOW_DIR)/6_final.odb || failed="$$failed scan-shift"; \
	for corner in slow typical fast; do \
	  $(PYTHON) scripts/clock_report.py $(FLOW_DIR)/6_final.odb --spef $(FLOW_DIR)/6_final.spef --quiet --corner $$corner \
	    --out $(REPORTS)/clock_final_$$corner.txt || failed="$$failed clock-report-$$corner"; \
	done; \
	$(PYTHON) scripts/cell_summary.py --out $(REPORTS)/cells.rst --stages $(subst $(eval) ,$(comma),$(STAGES)) $(REPORTS) \
	  || failed="$$failed cell-summary"; \
	signoff run signoff/bira.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# function and model checks; SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=

model-test:
	$(PYTHON) -m pytest -q model

vectors-check:
	$(PYTHON) model/gen_vectors.py --check

bench:
	scripts/run_bench.sh

# the bench's counter checks, seen to fail on vectors with wrong search counters
bench-selftest: bench
	! BENCH_ARGS=+case=smoke_miscounted scripts/run_bench.sh smoke
	grep -q "but its search tree gives" build/bench/smoke.log
	grep -q "but the cycle model gives" build/bench/smoke.log

# the bench's parity and revision checks, seen to fail on the RTL with a deliberate bug
SELFTEST := $(BUILD)/selftest
SELFTEST_CASES := parity_flipped revision_zero
RTL_NAMES = $(notdir $(RTL_FILES))

parity-selftest: bench
	rm -rf $(SELFTEST)
	for case in $(SELFTEST_CASES); do \
	  mkdir -p $(SELFTEST)/$$case; \
	  cp -r rtl tb $(SELFTEST)/$$case/; \
	  patch -s -p1 -d $(SELFTEST)/$$case --no-backup-if-mismatch < tests/cases/$$case.patch \
	    || { echo "error: tests/cases/$$case.patch does not apply"; exit 1; }; \
	  if BENCH_BUILD=$(SELFTEST)/$$case/bench BENCH_TB=$(SELFTEST)/$$case/tb \
	    BENCH_DESIGN="$(addprefix $(SELFTEST)/$$case/rtl/,$(RTL_NAMES))" scripts/run_bench.sh smoke apb; then \
	    echo "error: the bench passes with tests/cases/$$case.patch"; exit 1; \
	  fi; \
	  for test in smoke apb; do \
	    grep -q "^BENCH FAIL" $(SELFTEST)/$$case/bench/$$test.log; \
	  done; \
	done
	for test in smoke apb; do \
	  grep -q "has even parity; every fuse word has odd parity" $(SELFTEST)/parity_flipped/bench/$$test.log; \
	  grep -q "^ERROR.*LAST reads .* which has even parity" $(SELFTEST)/parity_flipped/bench/$$test.log; \
	  grep -q "revision 0, but the design is revision 1" $(SELFTEST)/revision_zero/bench/$$test.log; \
	done

reset-x:
	scripts/reset_x.sh

signoff-function:
	signoff run signoff/bira.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

early-gpl: $(FLOW_DIR)/4_gpl.odb
	signoff run signoff/bira.toml --early $< --out build/signoff/early-gpl

# the test command of the README, run by CI
ci: model-test vectors-check check-scripts views-selftest bench bench-selftest parity-selftest signoff-function reset-x ci-flow early-gpl ci-scan

# chains as stitched at global placement, and the check's own self-test
ci-scan: $(FLOW_DIR)/4_gpl.odb
	scripts/scan_shift.sh $<
	scripts/scan_shift.sh --selftest $<

# scan shift through every chain at gate level, on another database with SCAN_DB=...
SCAN_DB ?= $(FLOW_DIR)/6_final.odb
.PHONY: scan-shift scan-shift-selftest

scan-shift:
	SCAN_ENABLE_DEPTH=12 scripts/scan_shift.sh $(SCAN_DB)

scan-shift-selftest:
	scripts/scan_shift.sh --selftest $(SCAN_DB)

# summary of the cell-list reports of every stage
.PHONY: cells-summary picture clock-report
CELLS_SUMMARY ?= runs/cells.rst
cells-summary:
	$(PYTHON) scripts/cell_summary.py --out $(CELLS_SUMMARY) --stages $(subst $(eval) ,$(comma),$(STAGES)) $(REPORTS)

# picture of the final database for the README
PICTURE ?= runs/bira_plan.png
PICTURE_TITLE ?= bira final database
picture:
	@test -f $(FINAL_DB) || { echo "error: no final database $(FINAL_DB)"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py --plan $(FINAL_DB) $(PICTURE) --title "$(PICTURE_TITLE)" \
	  --floorplan $(FLOW_DIR)/2_floorplan.odb

# worst slack at each group of ports in each mode, for the integration notes: one session
# for each mode and corner, on the final database and its extracted parasitics
PORT_SLACK := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(REPORTS)/ports_$(mode)_$(corner).txt))
$(REPORTS)/ports_%.txt: $(FINAL_DB) flow/port_slack.tcl flow/common.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(LOGS)
	BIRA_PORT_MODE=$(word 1,$(subst _, ,$*)) BIRA_PORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  BIRA_PORT_SPEF=$(FINAL_SPEF) BIRA_FINAL_DB=$(FINAL_DB) BIRA_PORT_OUT=$@.new \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit flow/port_slack.tcl > $(LOGS)/ports_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/ports_$*.log; exit 1; }
	mv $@.new $@
	@cat $@
port-slack: $(PORT_SLACK)

# pin list of the abstract by edge, layer and order, committed under runs/ (RUN=name)
pins: $(VIEWS)/bira.lef
	$(PYTHON) scripts/pin_table.py $< --run "$(or $(RUN),not named)" --out runs/pins.txt

# clock arrival report after the tree, on another database with CLOCK_DB=... (CLOCK_SPEF=... for a routed one)
CLOCK_DB ?= $(FLOW_DIR)/6_final.odb
CLOCK_SPEF ?=
clock-report:
	$(PYTHON) scripts/clock_report.py $(CLOCK_DB) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) \
	  --out $(REPORTS)/clock_$(basename $(notdir $(CLOCK_DB))).txt
