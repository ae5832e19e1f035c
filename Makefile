include tools/tools.mk
include tools/netlist_sims.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := brioude_cal
BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
VIEWS_DIR := $(BUILD)/views
SIGNOFF_CONFIG := signoff/$(TOP).toml

# sources as the design description lists them
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_TESTS ?= workload collisions search walk converge bist resets_core resets_ring resets_both clipping
SDC_FILES := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/$(TOP)_func.sdc
MODES := func shift bist
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# the router's results depend on its thread count, so every run takes the same
PNR_THREADS := 8
SYNTH_THREADS := 4

SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
                RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

# layout stages, run by the router from the project root, each from the one before
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DEF := $(FLOW_DIR)/floorplan.def
PLACED_DEF := $(FLOW_DIR)/placed.def
PLACED_NETLIST := $(FLOW_DIR)/placed.v
CTS_DB := $(FLOW_DIR)/cts.odb
ROUTED_DB := $(FLOW_DIR)/routed.odb
FINAL_DB := $(FLOW_DIR)/final.odb
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_NETLIST := $(FLOW_DIR)/final.v
FINAL_GDS := $(FLOW_DIR)/final.gds
FLOW_ENV = NETLIST=$(CURDIR)/$(NETLIST) SDC_FILE=$(CURDIR)/$(FUNC_SDC) RESULTS_DIR=$(CURDIR)/$(FLOW_DIR)
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/layer_rc.tcl flow/run_floorplan.tcl flow/floorplan.tcl flow/regions.tcl flow/scan_swap.tcl flow/pdn.tcl flow/tap_join.tcl
PLACE_SCRIPTS := flow/setup.tcl flow/layer_rc.tcl flow/run_place.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/regions.tcl flow/join_regions.tcl \
                 flow/spare_cells.tcl flow/input_slews.tcl
CTS_SCRIPTS := flow/load.tcl flow/layer_rc.tcl flow/cts.tcl flow/join_regions.tcl
ROUTE_SCRIPTS := flow/load.tcl flow/layer_rc.tcl flow/route_rc.tcl flow/route.tcl flow/join_regions.tcl flow/decap.tcl
ECO_SCRIPTS := flow/load.tcl flow/layer_rc.tcl flow/extract.tcl flow/eco.tcl flow/join_regions.tcl flow/decap.tcl flow/trunk_access.tcl flow/input_slews.tcl \
               scripts/scale_spef.py
VIEW_SCRIPTS := flow/views.tcl tools/views_timer.tcl flow/extract.tcl scripts/abstract_lef.py scripts/scale_spef.py scripts/check_views.py scripts/check_views.tcl

.PHONY: all synth floorplan place cts route eco gds flow release-db decap-report doc-converter picture doc-picture clock-report reset-tree clock-trunk em-check signoff-search views spares \
        scan-sim reset-sim bist-sim netlist-sims selftest \
        equiv equiv-synth bench model early check-targets liberty-compare preflight preflight-ci \
        ci ci-signoff signoff signoff-checks versions clean FORCE

all: gds

# programs, Python modules and folders that the targets need, looked for
# before the first stage so that a missing one stops the run at once
CI_PROGRAMS := python3 sha256sum cmp signoff $(CI_TOOL_PROGRAMS)
CI_MODULES := numpy pytest
ALL_PROGRAMS := $(CI_PROGRAMS) timeout realpath openroad sta verilator ngspice $(TOOL_PROGRAMS)
ALL_MODULES := $(CI_MODULES) tomllib klayout.db
KIT_FOLDERS := $(PDK_ROOT)/ihp-sg13g2/libs.ref $(FLOW_HOME)/platforms/ihp-sg13g2

preflight:
	@scripts/preflight.sh --programs "$(sort $(ALL_PROGRAMS))" --modules "$(ALL_MODULES)" --folders "$(KIT_FOLDERS)"

preflight-ci:
	@scripts/preflight.sh --programs "$(sort $(CI_PROGRAMS))" --modules "$(CI_MODULES)" --folders "$(KIT_FOLDERS)"

# A stage reruns when the content of its inputs changes, not their dates: each
# stamp holds the hashes of the inputs and is rewritten only when they differ.
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; sha256sum $(3) 2>&1 || true; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(SYNTH_RUN),tools/synth.tcl tools/tools.mk $(SDC_FILES) $(RTL_FILES)))
$(eval $(call stamp,floorplan,$(PNR_RUN),$(FLOORPLAN_SCRIPTS) $(SDC_FILES) $(NETLIST)))
$(eval $(call stamp,place,$(PNR_RUN),$(PLACE_SCRIPTS) $(SDC_FILES) $(FLOORPLAN_DEF)))
$(eval $(call stamp,cts,$(PNR_RUN),$(CTS_SCRIPTS) $(SDC_FILES) $(PLACED_DEF)))
$(eval $(call stamp,route,$(PNR_RUN),$(ROUTE_SCRIPTS) $(SDC_FILES) $(CTS_DB)))
$(eval $(call stamp,eco,$(PNR_RUN),$(ECO_SCRIPTS) $(SDC_FILES) $(ROUTED_DB)))
$(eval $(call stamp,gds,python3,scripts/merge_gds.py $(FINAL_DEF)))
$(eval $(call stamp,equiv,$(EQUIV_RUN),tools/equiv.sh $(RTL_FILES) $(PLACED_NETLIST)))
$(eval $(call stamp,equiv-synth,$(EQUIV_RUN),tools/equiv.sh $(RTL_FILES) $(NETLIST)))
$(eval $(call stamp,bench,verilator $(BENCH_TESTS),$(RTL_FILES) $(BENCH_FILES) tb/sram_models.sv))
$(eval $(call stamp,views,$(PNR_RUN),$(VIEW_SCRIPTS) $(SIGNOFF_CONFIG) $(SDC_FILES) $(FINAL_DB)))

# synthesis at the slow corner, with a cell count
synth: $(NETLIST)
	@cat $(SYNTH_DIR)/cell_count.txt
	@grep -E '^(worst|total negative) slack' $(SYNTH_DIR)/results.txt

$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(FUNC_SDC) $(TOP) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '$(SYNTH_NOTES)' $(SYNTH_DIR)/synth.log || true

# floorplan, scan flops and power grid
floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(NETLIST) $(STAMPS)/floorplan.sha
	mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_DIR)/floorplan.log flow/run_floorplan.tcl > /dev/null

# placement with the scan chains stitched, at the slow corner with ideal clocks
place: $(PLACED_DEF)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOORPLAN_DEF) $(STAMPS)/place.sha
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_DIR)/place.log flow/run_place.tcl > /dev/null
	grep -E '^place ' $(FLOW_DIR)/place.log

# clock tree, converter branch and repair at both corners
cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DEF) $(STAMPS)/cts.sha
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_DIR)/cts.log flow/cts.tcl > /dev/null
	grep -E '^cts ' $(FLOW_DIR)/cts.log

# global route, repair, antennas, fill and detailed route
route: $(ROUTED_DB)

$(ROUTED_DB): $(CTS_DB) $(STAMPS)/route.sha
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_DIR)/route.log flow/route.tcl > /dev/null
	grep -E '^(global_route|repair|route)[ :]' $(FLOW_DIR)/route.log

# repair on extracted wires; writes the final layout, netlist and parasitics
eco: $(FINAL_DB)

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(ROUTED_DB) $(STAMPS)/eco.sha
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_DIR)/eco.log flow/eco.tcl > /dev/null
	grep -E '^(routed|eco|final)[ :]' $(FLOW_DIR)/eco.log

# GDS with the kit's layouts of the cells and macros
gds: $(FINAL_GDS)

flow: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) $(STAMPS)/gds.sha
	python3 scripts/merge_gds.py $(FINAL_DEF) $@ --top $(TOP)

# the release's final database, layout and netlist under the release's name,
# the starting point of a metal-only change on the spare cells
RELEASE := 1.4
RELEASE_DIR := $(BUILD)/release-$(RELEASE)
RELEASE_DB := $(RELEASE_DIR)/$(TOP)-$(RELEASE).odb

release-db: $(RELEASE_DB)

$(RELEASE_DB): $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	cp $(FINAL_DEF) $(RELEASE_DIR)/$(TOP)-$(RELEASE).def
	cp $(FINAL_NETLIST) $(RELEASE_DIR)/$(TOP)-$(RELEASE).v
	cp $(FINAL_GDS) $(RELEASE_DIR)/$(TOP)-$(RELEASE).gds
	cp $(SDC_FILES) $(RELEASE_DIR)/
	cp $(FINAL_DB) $(RELEASE_DIR)/$(TOP)-$(RELEASE).odb.new
	cd $(RELEASE_DIR) && sha256sum $(TOP)-$(RELEASE).def $(TOP)-$(RELEASE).v $(TOP)-$(RELEASE).gds $(notdir $(SDC_FILES)) \
	  > $(TOP)-$(RELEASE).sha256 && mv $(TOP)-$(RELEASE).odb.new $(TOP)-$(RELEASE).odb && \
	  sha256sum $(TOP)-$(RELEASE).odb >> $(TOP)-$(RELEASE).sha256
	cat $(RELEASE_DIR)/$(TOP)-$(RELEASE).sha256

# pictures of the layout and of the global-route congestion, from the last DEF there is
PICTURE_DEF ?= $(firstword $(wildcard $(FINAL_DEF) $(PLACED_DEF)))
picture:
	test -n "$(PICTURE_DEF)"
	PICTURE_DEF=$(CURDIR)/$(PICTURE_DEF) RESULTS_DIR=$(CURDIR)/$(FLOW_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -gui -log $(FLOW_DIR)/picture.log flow/picture.tcl > /dev/null
	ls $(FLOW_DIR)/layout.png $(FLOW_DIR)/congestion.png

# the committed picture, 1,000 pixels wide in 64 colours
doc-picture: picture
	convert $(FLOW_DIR)/layout.png -resize 1000x -colors 64 doc/layout.png

# the project's own checks of the clock tree and the supply grid
clock-report: $(FINAL_DB)
	RESULTS_DIR=$(CURDIR)/$(FLOW_DIR) $(PNR_RUN) scripts/clock_report.tcl

# the committed per-bit table of the converter ports, from the clock report of run RUN
doc-converter: clock-report
	test -n "$(RUN)" || { echo "doc-converter: name the sign-off run, RUN=..."; exit 1; }
	python3 scripts/converter_table.py $(FLOW_DIR)/reports $(RUN) doc/converter_ports.rst

# free spare cells of the final layout nearest a point (AT="x y" in um), or every group
spares: $(FINAL_DEF)
	python3 scripts/spare_cells.py --def $(FINAL_DEF) $(if $(AT),$(AT),--table)

reset-tree: $(FINAL_DEF)
	RESULTS_DIR=$(CURDIR)/$(FLOW_DIR) $(PNR_RUN) scripts/reset_report.tcl

clock-trunk: $(FINAL_DEF)
	python3 scripts/clock_trunk.py --def $(FINAL_DEF)

em-check: $(FINAL_DEF) decap-report
	python3 scripts/em_check.py --def $(FINAL_DEF) --window walk=$(BUILD)/signoff/$(TOP) --window search=$(BUILD)/signoff/search \
	  --append $(DECAP_DIR)/decap_cells.rst $(if $(EM_RUN),--run $(EM_RUN))

# decap cells of the final layout, simulated with the kit's models, against
# the charge that the block switches per clock in sign-off's workload run
DECAP_DIR := $(BUILD)/decap
SIGNOFF_POWER = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["power_mw"]["value"])' \
  $(BUILD)/signoff/$(TOP)/report.json 2>/dev/null)

decap-report: $(FINAL_DEF)
	test -n "$(SIGNOFF_POWER)" || { echo "decap-report: FAIL, no power figure in $(BUILD)/signoff/$(TOP)/report.json"; exit 1; }
	python3 scripts/decap_report.py --def $(FINAL_DEF) --work $(DECAP_DIR) --power-mw $(SIGNOFF_POWER) \
	  --power-source "sign-off's power check of the workload run$(if $(EM_RUN), $(EM_RUN))" --rst $(DECAP_DIR)/decap_cells.rst

# power and drop in the correlator's search window, beside the estimator's walk
# window of the whole run, since the two never run together
signoff-search: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D window=search --out $(BUILD)/signoff/search

# gate-level runs of the final netlist: a pattern through every scan chain, a
# four-state reset, and memory BIST on all fourteen macros started through the ring
SIM_NETLIST ?= $(FINAL_NETLIST)

scan-sim: $(SIM_NETLIST)
	$(NETLIST_SIM_ENV) python3 scripts/scan_shift.py $(SIM_NETLIST)

reset-sim: $(SIM_NETLIST)
	$(NETLIST_SIM_ENV) scripts/reset_sim.sh $(SIM_NETLIST)

bist-sim: $(SIM_NETLIST)
	$(NETLIST_SIM_ENV) scripts/bist_netlist.sh $(SIM_NETLIST)

netlist-sims:
	@failed=0; for run in scan-sim reset-sim bist-sim; do $(MAKE) --no-print-directory $$run || failed=1; done; exit $$failed

# hand-off views: the layout, abstract, Liberty and parasitics per corner, the
# netlists and the constraints per mode, each read back against the database
views: $(VIEWS_DIR)/passed

# the views are built, then read back; the self-test needs only the first
$(VIEWS_DIR)/built: $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(STAMPS)/views.sha
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/work/model_sdc
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/$(TOP).v
	cp $(SDC_FILES) $(VIEWS_DIR)/work/model_sdc/
	sed -i '/^set_driving_cell/d' $(VIEWS_DIR)/work/model_sdc/$(TOP)_common.sdc
	for corner in $(CORNERS); do \
	  start=$$(date +%s); \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) RESULTS_DIR=$(CURDIR)/$(FLOW_DIR) \
	    $(PNR_RUN) -log $(VIEWS_DIR)/work/views_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -20 $(VIEWS_DIR)/work/views_$$corner.log; exit 1; }; \
	  grep -E '^(views|abstract_lef)' $(VIEWS_DIR)/work/views_$$corner.log; \
	  echo "views $$corner: $$(( $$(date +%s) - start )) s"; \
	done
	ls -l $(VIEWS_DIR) $(VIEWS_DIR)/sdc
	touch $@

# the read-back, then the reset and BIST runs of the views' simulation
# netlist, which run whatever the read-back found
$(VIEWS_DIR)/passed: $(VIEWS_DIR)/built
	rm -f $@
	failed=0; \
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DEF) --final-gds $(FINAL_GDS) --netlist $(FINAL_NETLIST) \
	  || { echo "views: read-back FAIL"; failed=1; }; \
	$(MAKE) --no-print-directory reset-sim bist-sim SIM_NETLIST=$(VIEWS_DIR)/$(TOP)_sim.v \
	  || { echo "views: simulation netlist runs FAIL"; failed=1; }; \
	exit $$failed
	touch $@

# the cells' Liberty that synthesis, the flow and sign-off read against the
# kit's, and the platform's copy of the 512x64 macro, which sign-off reads,
# against the kit's, which the flow reads. The cells of the final netlist are
# compared, or every cell before there is one, since the synthesized netlist
# has no scan flops, clock tree, hold or filler cells.
PLATFORM_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
LIBERTY_NETLIST ?= $(wildcard $(FINAL_NETLIST))
PLATFORM_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist

liberty-compare:
	mkdir -p $(BUILD)
	python3 scripts/compare_liberty.py --worst 3 --out $(BUILD)/liberty_compare.txt $(if $(LIBERTY_NETLIST),--netlist $(LIBERTY_NETLIST)) \
	  $(foreach corner,$(CORNERS),--pair $(corner) $(PLATFORM_LIB_DIR)/sg13g2_stdcell_$(corner).lib \
	    $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
	  $(foreach corner,$(SRAM_CORNERS),--pair $(PLATFORM_MACRO)_$(corner) $(PLATFORM_LIB_DIR)/$(PLATFORM_MACRO)_$(corner).lib \
	    $(KIT_LIB_DIR)/sg13g2_sram/lib/$(PLATFORM_MACRO)_$(corner).lib) \
	  | grep -E '^(summary|  FAIL)'
	@echo "report in $(BUILD)/liberty_compare.txt"

# equivalence of the placed netlist, or of the synthesized one, with the RTL
equiv: $(BUILD)/equiv/placed.pass

equiv-synth: $(BUILD)/equiv/synth.pass

$(BUILD)/equiv/placed.pass: $(PLACED_NETLIST) $(NETLIST) $(STAMPS)/equiv.sha
	$(EQUIV_RUN) $(BUILD)/equiv/placed $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(TOP) $(RTL_FILES)
	touch $@

$(BUILD)/equiv/synth.pass: $(NETLIST) $(STAMPS)/equiv-synth.sha
	$(EQUIV_RUN) $(BUILD)/equiv/synth $(NETLIST) $(SYNTH_DIR)/stages $(TOP) $(RTL_FILES)
	touch $@

# testbench runs in Verilator, with the kit's behavioural SRAM cores inside the bench's macro models
SRAM_MODELS := tb/sram_models.sv \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_DIR := $(BUILD)/bench

# the kit's clock gate model takes its inputs from specify nets that Verilator leaves undriven
define clock_gate_model
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg open;
  always @(CLK or GATE or SCE) if (!CLK) open = GATE | SCE;
  assign GCLK = CLK & open;
endmodule
endef
export clock_gate_model

bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/passed: $(STAMPS)/bench.sha
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	echo "$$clock_gate_model" > $(BENCH_DIR)/cell_models.v
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	  -o bench $(RTL_FILES) $(BENCH_DIR)/cell_models.v $(SRAM_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }
	failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(BENCH_DIR)/obj/bench +test=$$test > $(BENCH_DIR)/$$test.log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/$$test.log; then echo "bench $$test: pass"; \
	  else echo "bench $$test: FAIL"; grep -m 3 'FAIL\|Error' $(BENCH_DIR)/$$test.log || true; failed=1; fi; \
	done; \
	exit $$failed
	touch $@

# reference model
model:
	python3 -m pytest -q tests/test_model.py

# constraints and taps of the placed layout, and the floorplan and scan targets
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# on the placed layout, and on the final one once there is one
check-targets: $(PLACED_DEF)
	@failed=0; for def in $(PLACED_DEF) $(wildcard $(FINAL_DEF)); do \
	  log=$(FLOW_DIR)/check_targets_$$(basename $$def .def).log; \
	  echo "check-targets on $$def"; \
	  CHECK_DEF=$(CURDIR)/$$def $(PNR_RUN) -log $$log scripts/check_floorplan.tcl > /dev/null || failed=1; \
	  grep -E '^(PASS|FAIL)' $$log || failed=1; \
	done; exit $$failed

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

# what CI runs on every landing: each step runs even after another has failed,
# once the preflight check has found what they need
CI_STEPS := ci-signoff model synth place equiv early check-targets

ci:
	@if ! $(MAKE) --no-print-directory preflight-ci; then echo "ci preflight: FAIL"; echo "0 passed, 1 failed"; exit 1; fi
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "ci $$step: $$result ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole flow from a clean build, then every sign-off check and the
# project's own checks of the final layout and netlist
PROJECT_CHECKS := check-targets scan-sim reset-sim bist-sim clock-report reset-tree clock-trunk em-check views selftest

signoff: preflight
	@$(MAKE) --no-print-directory signoff-checks

signoff-checks: $(FINAL_GDS) equiv $(RELEASE_DB)
	@failed=0; signoff run $(SIGNOFF_CONFIG) --record || failed=1; \
	$(MAKE) --no-print-directory signoff-search || failed=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; \
	exit $$failed

# each project check is seen to fail on a bad input made from the final layout
selftest: $(FINAL_DEF) $(FINAL_NETLIST) $(VIEWS_DIR)/built
	PNR_RUN='$(PNR_RUN)' $(NETLIST_SIM_ENV) scripts/selftest.sh

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR) $(BUILD)/equiv $(BENCH_DIR) $(STAMPS)
