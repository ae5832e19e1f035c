include tools/tools.mk
include tools/netlist_sims.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := brioude_cal
BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
SYNTH15_DIR := $(BUILD)/synth15
FLOW_DIR := $(BUILD)/flow
ECO_DIR := $(BUILD)/eco

# sources as the design descriptions list them: release 1.5's, and release
# 1.4's, whose layout the base flow rebuilds
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_4.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_TESTS ?= workload collisions search walk converge bist resets_core resets_ring resets_both clipping
# the 120 MHz grade's constraints; the 140 MHz grade's are constraints/brioude_cal_140_*.sdc
SDC_FILES := $(addprefix constraints/brioude_cal_,bist.sdc common.sdc func.sdc shift.sdc)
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
# The base flow rebuilds release 1.4's layout as it was released, with the
# trunk rule on clk alone. Release 1.5 draws ring_clk's trunk as part of its
# metal change, and the grade draws both.
FLOW_ENV = NETLIST=$(CURDIR)/$(NETLIST) SDC_FILE=$(CURDIR)/$(FUNC_SDC) RESULTS_DIR=$(CURDIR)/$(FLOW_DIR) TRUNK_PORTS=clk
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/layer_rc.tcl flow/run_floorplan.tcl flow/floorplan.tcl flow/regions.tcl flow/scan_swap.tcl flow/pdn.tcl flow/tap_join.tcl
PLACE_SCRIPTS := flow/setup.tcl flow/layer_rc.tcl flow/run_place.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/regions.tcl flow/join_regions.tcl \
                 flow/spare_cells.tcl flow/input_slews.tcl
CTS_SCRIPTS := flow/load.tcl flow/layer_rc.tcl flow/cts.tcl flow/join_regions.tcl
ROUTE_SCRIPTS := flow/load.tcl flow/layer_rc.tcl flow/route_rc.tcl flow/route.tcl flow/join_regions.tcl flow/decap.tcl
ECO_SCRIPTS := flow/load.tcl flow/layer_rc.tcl flow/extract.tcl flow/eco.tcl flow/join_regions.tcl flow/decap.tcl flow/trunk_access.tcl flow/input_slews.tcl \
               scripts/scale_spef.py
VIEW_SCRIPTS := flow/views.tcl tools/views_timer.tcl flow/extract.tcl scripts/abstract_lef.py scripts/scale_spef.py scripts/check_views.py scripts/check_views.tcl

# Release 1.4 is the base flow's layout, rebuilt from its own RTL, and release
# 1.5 the metal-only change of it on the spare cells. The base flow must give
# release 1.4's DEF exactly, since the change starts from that layout.
BASE_RELEASE := 1.4
BASE_DEF_SHA256 := 2c667d3cdf3bc9bacd0220743e714ffdc0c72f522c492cb1f45e5d2476edf566
BASE_SUM_PASS := $(FLOW_DIR)/release-$(BASE_RELEASE).pass
BASE_RELEASE_DIR := $(BUILD)/release-$(BASE_RELEASE)
BASE_RELEASE_DB := $(BASE_RELEASE_DIR)/$(TOP)-$(BASE_RELEASE).odb
BASE_RELEASE_DEF := $(BASE_RELEASE_DIR)/$(TOP)-$(BASE_RELEASE).def
BASE_RELEASE_NETLIST := $(BASE_RELEASE_DIR)/$(TOP)-$(BASE_RELEASE).v

ECO_RELEASE := 1.5
NETLIST15 := $(SYNTH15_DIR)/$(TOP).v
ECO_DB := $(ECO_DIR)/$(TOP)-$(ECO_RELEASE).odb
ECO_DEF := $(ECO_DIR)/$(TOP)-$(ECO_RELEASE).def
ECO_NETLIST := $(ECO_DIR)/$(TOP)-$(ECO_RELEASE).v
ECO_GDS := $(ECO_DIR)/$(TOP)-$(ECO_RELEASE).gds
ECO_PATCH := eco/release_1_5_spares.patch
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_SPARE_SCRIPTS := $(ECO_PATCH) scripts/eco_map.py scripts/netlist_logic.py flow/eco_spares.tcl flow/load.tcl flow/layer_rc.tcl \
                     flow/extract.tcl scripts/scale_spef.py flow/trunk_access.tcl
ECO_RELEASE_DIR := $(BUILD)/release-$(ECO_RELEASE)
ECO_RELEASE_DB := $(ECO_RELEASE_DIR)/$(TOP)-$(ECO_RELEASE).odb

# Release 1.6 is the 140 MHz grade of release 1.5's RTL, laid out anew by the
# same flow scripts with FLOW_GRADE set, inside release 1.5's outline, pins
# and supply taps. A script that only the grade reads goes in its lists alone.
GRADE_RELEASE := 1.6
GRADE := 140
GRADE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_$(GRADE).json"))["files"]))')
GRADE_SDC_FILES := $(addprefix constraints/$(TOP)_,$(GRADE)_bist.sdc $(GRADE)_converter.sdc $(GRADE)_func.sdc $(GRADE)_shift.sdc common.sdc)
GRADE_FUNC_SDC := constraints/$(TOP)_$(GRADE)_func.sdc
SYNTH16_DIR := $(BUILD)/synth-$(GRADE_RELEASE)
FLOW16_DIR := $(BUILD)/flow-$(GRADE_RELEASE)
NETLIST16 := $(SYNTH16_DIR)/$(TOP).v
FLOORPLAN16_DEF := $(FLOW16_DIR)/floorplan.def
PLACED16_DEF := $(FLOW16_DIR)/placed.def
PLACED16_NETLIST := $(FLOW16_DIR)/placed.v
CTS16_DB := $(FLOW16_DIR)/cts.odb
ROUTED16_DB := $(FLOW16_DIR)/routed.odb
FINAL16_DB := $(FLOW16_DIR)/final.odb
FINAL16_DEF := $(FLOW16_DIR)/final.def
FINAL16_NETLIST := $(FLOW16_DIR)/final.v
FINAL16_GDS := $(FLOW16_DIR)/final.gds
FLOW16_ENV = FLOW_GRADE=$(GRADE) NETLIST=$(CURDIR)/$(NETLIST16) SDC_FILE=$(CURDIR)/$(GRADE_FUNC_SDC) RESULTS_DIR=$(CURDIR)/$(FLOW16_DIR)
FLOORPLAN16_SCRIPTS := $(FLOORPLAN_SCRIPTS) flow/release_1_5_pins.tcl
PLACE16_SCRIPTS := $(PLACE_SCRIPTS) flow/macro_clock_plan.tcl flow/macro_clocks.tcl
CTS16_SCRIPTS := $(CTS_SCRIPTS) flow/macro_clock_plan.tcl flow/macro_clocks.tcl flow/insertion_trim.tcl
ROUTE16_SCRIPTS := $(ROUTE_SCRIPTS)
ECO16_SCRIPTS := $(ECO_SCRIPTS) flow/macro_clock_plan.tcl flow/macro_clocks.tcl flow/insertion_trim.tcl
GRADE_RELEASE_DIR := $(BUILD)/release-$(GRADE_RELEASE)
GRADE_RELEASE_DB := $(GRADE_RELEASE_DIR)/$(TOP)-$(GRADE_RELEASE).odb

# the release whose final layout and netlist the checks take (make RELEASE=1.5 views)
RELEASE := $(GRADE_RELEASE)
ifeq ($(RELEASE),$(GRADE_RELEASE))
SIGNOFF_CONFIG := signoff/$(TOP)_$(GRADE).toml
LAYOUT_DIR := $(FLOW16_DIR)
LAYOUT_DB := $(FINAL16_DB)
LAYOUT_DEF := $(FINAL16_DEF)
LAYOUT_NETLIST := $(FINAL16_NETLIST)
LAYOUT_GDS := $(FINAL16_GDS)
RELEASE_DB := $(GRADE_RELEASE_DB)
# the grade starts from release 1.5's kept layout, which its sign-off freezes
RELEASE_BUILD := $(FINAL_GDS) $(BASE_RELEASE_DB) equiv-base $(NETLIST15) $(ECO_GDS) equiv $(ECO_RELEASE_DB) \
                 $(FINAL16_GDS) equiv16 $(GRADE_RELEASE_DB)
RELEASE_SDC_FILES := $(GRADE_SDC_FILES)
RELEASE_PLACED_DEF := $(PLACED16_DEF)
VIEWS_CONFIG := $(SIGNOFF_CONFIG)
VIEWS_DIR := $(BUILD)/views-$(GRADE_RELEASE)
SEARCH_OUT := $(BUILD)/signoff/search-$(GRADE_RELEASE)
DECAP_DIR := $(BUILD)/decap-$(GRADE_RELEASE)
EM_NOTE := doc/ir_em_note_$(GRADE).rst
CONVERTER_DOC := doc/converter_ports_$(GRADE).rst
else ifeq ($(RELEASE),$(ECO_RELEASE))
SIGNOFF_CONFIG := signoff/$(TOP).toml
LAYOUT_DIR := $(ECO_DIR)
LAYOUT_DB := $(ECO_DB)
LAYOUT_DEF := $(ECO_DEF)
LAYOUT_NETLIST := $(ECO_NETLIST)
LAYOUT_GDS := $(ECO_GDS)
RELEASE_DB := $(ECO_RELEASE_DB)
RELEASE_BUILD := $(FINAL_GDS) $(BASE_RELEASE_DB) equiv-base $(NETLIST15) $(ECO_GDS) equiv $(ECO_RELEASE_DB)
RELEASE_SDC_FILES := $(SDC_FILES)
RELEASE_PLACED_DEF := $(PLACED_DEF)
VIEWS_CONFIG := signoff/$(TOP).toml
VIEWS_DIR := $(BUILD)/views
SEARCH_OUT := $(BUILD)/signoff/search
DECAP_DIR := $(BUILD)/decap
EM_NOTE := doc/ir_em_note.rst
CONVERTER_DOC := doc/converter_ports.rst
else ifeq ($(RELEASE),$(BASE_RELEASE))
SIGNOFF_CONFIG := signoff/$(TOP)_1_4.toml
LAYOUT_DIR := $(FLOW_DIR)
LAYOUT_DB := $(FINAL_DB)
LAYOUT_DEF := $(FINAL_DEF)
LAYOUT_NETLIST := $(FINAL_NETLIST)
LAYOUT_GDS := $(FINAL_GDS)
RELEASE_DB := $(BASE_RELEASE_DB)
RELEASE_BUILD := $(FINAL_GDS) $(BASE_RELEASE_DB) equiv-base
RELEASE_SDC_FILES := $(SDC_FILES)
RELEASE_PLACED_DEF := $(PLACED_DEF)
# the abstract takes release 1.5's taps, which are release 1.4's
VIEWS_CONFIG := signoff/$(TOP).toml
VIEWS_DIR := $(BUILD)/views-$(BASE_RELEASE)
SEARCH_OUT := $(BUILD)/signoff/search-$(BASE_RELEASE)
DECAP_DIR := $(BUILD)/decap-$(BASE_RELEASE)
# doc/ir_em_note.rst holds the figures of release 1.5
EM_NOTE := $(FLOW_DIR)/reports/ir_em_note.rst
CONVERTER_DOC := doc/converter_ports.rst
else
$(error RELEASE is $(GRADE_RELEASE), $(ECO_RELEASE) or $(BASE_RELEASE), not $(RELEASE))
endif
SIGNOFF_OUT := $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
# the core clock's period in the release's functional constraints, for the checks that run a clock
CLK_PERIOD := $(shell sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' $(filter %_func.sdc,$(RELEASE_SDC_FILES)))
ifeq ($(CLK_PERIOD),)
$(error no clk_period in the functional constraints of release $(RELEASE))
endif
LAYOUT_ENV = RESULTS_DIR=$(CURDIR)/$(LAYOUT_DIR) PARASITICS_DIR=$(CURDIR)/$(SIGNOFF_OUT)/parasitics

.PHONY: all synth floorplan place cts route eco gds flow sum-check synth15 eco15 gds15 release-db rtl-diff rtl-patch spare-record masks \
        synth16 floorplan16 place16 cts16 route16 eco16 gds16 flow16 supply-straps pins-list pins-check tap-currents \
        decap-report doc-converter picture doc-picture clock-report reset-tree clock-trunk em-check signoff-search views spares \
        scan-sim reset-sim bist-sim clip-sim netlist-sims selftest \
        equiv equiv-base equiv-synth equiv-synth15 equiv16 equiv-synth16 bench model early check-targets liberty-compare preflight \
        preflight-ci ci ci-signoff early-1.5 check-targets-1.5 ci-signoff-1.5 signoff signoff-1.5 signoff-1.4 signoff-checks signoff-run \
        versions clean FORCE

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

$(eval $(call stamp,synth,$(SYNTH_RUN),tools/synth.tcl tools/tools.mk $(SDC_FILES) $(BASE_RTL_FILES)))
$(eval $(call stamp,floorplan,$(PNR_RUN),$(FLOORPLAN_SCRIPTS) $(SDC_FILES) $(NETLIST)))
$(eval $(call stamp,place,$(PNR_RUN),$(PLACE_SCRIPTS) $(SDC_FILES) $(FLOORPLAN_DEF)))
$(eval $(call stamp,cts,$(PNR_RUN),$(CTS_SCRIPTS) $(SDC_FILES) $(PLACED_DEF)))
$(eval $(call stamp,route,$(PNR_RUN),$(ROUTE_SCRIPTS) $(SDC_FILES) $(CTS_DB)))
$(eval $(call stamp,eco,$(PNR_RUN),$(ECO_SCRIPTS) $(SDC_FILES) $(ROUTED_DB)))
$(eval $(call stamp,gds,python3,scripts/merge_gds.py $(FINAL_DEF)))
$(eval $(call stamp,sum-check,$(BASE_DEF_SHA256),$(FINAL_DEF)))
$(eval $(call stamp,synth15,$(SYNTH_RUN),tools/synth.tcl tools/tools.mk $(SDC_FILES) $(RTL_FILES)))
$(eval $(call stamp,eco15,$(PNR_RUN),$(ECO_SPARE_SCRIPTS) $(SDC_FILES) $(BASE_RELEASE_DB) $(BASE_RELEASE_DEF) $(BASE_RELEASE_NETLIST) $(NETLIST15)))
$(eval $(call stamp,gds15,python3,scripts/merge_gds.py $(ECO_DEF)))
$(eval $(call stamp,equiv-base,$(EQUIV_RUN),tools/equiv.sh $(BASE_RTL_FILES) $(PLACED_NETLIST)))
$(eval $(call stamp,equiv-synth,$(EQUIV_RUN),tools/equiv.sh $(BASE_RTL_FILES) $(NETLIST)))
$(eval $(call stamp,equiv-synth15,$(EQUIV_RUN),tools/equiv.sh $(RTL_FILES) $(NETLIST15)))
$(eval $(call stamp,equiv,$(EQUIV_RUN),tools/equiv.sh $(RTL_FILES) $(NETLIST15) $(ECO_NETLIST)))
$(eval $(call stamp,bench,verilator $(BENCH_TESTS) +period_ns=$(CLK_PERIOD),$(RTL_FILES) $(BENCH_FILES) tb/sram_models.sv))
$(eval $(call stamp,views-$(RELEASE),$(PNR_RUN),$(VIEW_SCRIPTS) $(VIEWS_CONFIG) $(RELEASE_SDC_FILES) $(LAYOUT_DB)))

# the grade's stages
$(eval $(call stamp,synth16,$(SYNTH_RUN),tools/synth.tcl tools/tools.mk $(GRADE_SDC_FILES) $(GRADE_RTL_FILES)))
$(eval $(call stamp,floorplan16,FLOW_GRADE=$(GRADE) $(PNR_RUN),$(FLOORPLAN16_SCRIPTS) $(GRADE_SDC_FILES) $(NETLIST16)))
$(eval $(call stamp,place16,FLOW_GRADE=$(GRADE) $(PNR_RUN),$(PLACE16_SCRIPTS) $(GRADE_SDC_FILES) $(FLOORPLAN16_DEF)))
$(eval $(call stamp,cts16,FLOW_GRADE=$(GRADE) $(PNR_RUN),$(CTS16_SCRIPTS) $(GRADE_SDC_FILES) $(PLACED16_DEF)))
$(eval $(call stamp,route16,FLOW_GRADE=$(GRADE) $(PNR_RUN),$(ROUTE16_SCRIPTS) $(GRADE_SDC_FILES) $(CTS16_DB)))
$(eval $(call stamp,eco16,FLOW_GRADE=$(GRADE) $(PNR_RUN),$(ECO16_SCRIPTS) $(GRADE_SDC_FILES) $(ROUTED16_DB)))
$(eval $(call stamp,gds16,python3,scripts/merge_gds.py $(FINAL16_DEF)))
$(eval $(call stamp,equiv-synth16,$(EQUIV_RUN),tools/equiv.sh $(GRADE_RTL_FILES) $(NETLIST16)))
$(eval $(call stamp,equiv16,$(EQUIV_RUN),tools/equiv.sh $(GRADE_RTL_FILES) $(NETLIST16) $(FINAL16_NETLIST)))

# synthesis at the slow corner, with a cell count
synth: $(NETLIST)
	@cat $(SYNTH_DIR)/cell_count.txt
	@grep -E '^(worst|total negative) slack' $(SYNTH_DIR)/results.txt

# one recipe for every release: output folder, RTL files, then constraints
define synthesize
rm -rf $(1)
mkdir -p $(1)
$(SYNTH_RUN) $(1) $(3) $(TOP) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
grep -E '$(SYNTH_NOTES)' $(1)/synth.log || true
endef

$(NETLIST): $(STAMPS)/synth.sha
	$(call synthesize,$(SYNTH_DIR),$(BASE_RTL_FILES),$(FUNC_SDC))

# synthesis of release 1.5's RTL, which the change on the spare cells maps
synth15: $(NETLIST15)
	@cat $(SYNTH15_DIR)/cell_count.txt
	@grep -E '^(worst|total negative) slack' $(SYNTH15_DIR)/results.txt

$(NETLIST15): $(STAMPS)/synth15.sha
	$(call synthesize,$(SYNTH15_DIR),$(RTL_FILES),$(FUNC_SDC))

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

# the base flow's final DEF against release 1.4's
sum-check: $(BASE_SUM_PASS)

$(BASE_SUM_PASS): $(FINAL_DEF) $(STAMPS)/sum-check.sha
	rm -f $@
	built=$$(sha256sum < $(FINAL_DEF) | cut -d ' ' -f 1); \
	echo "sum-check: release $(BASE_RELEASE) $(BASE_DEF_SHA256)"; \
	echo "sum-check: $(FINAL_DEF) $$built"; \
	test "$$built" = "$(BASE_DEF_SHA256)" || { echo "sum-check: FAIL, the base flow's final DEF is not release $(BASE_RELEASE)'s"; exit 1; }
	touch $@

# A release's final database, layout, netlist, GDS and constraints under its
# name, with their sums, for a metal-only change on the spare cells or a
# grade's frozen start. Its arguments are the database, DEF, netlist, GDS and
# constraints; the database is copied last.
define keep_release
rm -rf $(@D)
mkdir -p $(@D)
cp $(2) $(basename $@).def
cp $(3) $(basename $@).v
cp $(4) $(basename $@).gds
cp $(5) $(@D)/
cp $(1) $@.new
cd $(@D) && sha256sum $(basename $(@F)).{def,v,gds} $(notdir $(5)) > $(basename $(@F)).sha256
mv $@.new $@
cd $(@D) && sha256sum $(@F) >> $(basename $(@F)).sha256
cat $(basename $@).sha256
endef

release-db: $(RELEASE_DB)

$(BASE_RELEASE_DB): $(BASE_SUM_PASS) $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
	$(call keep_release,$(FINAL_DB),$(FINAL_DEF),$(FINAL_NETLIST),$(FINAL_GDS),$(SDC_FILES))

$(ECO_RELEASE_DB): $(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS)
	$(call keep_release,$(ECO_DB),$(ECO_DEF),$(ECO_NETLIST),$(ECO_GDS),$(SDC_FILES))

$(GRADE_RELEASE_DB): $(FINAL16_DB) $(FINAL16_DEF) $(FINAL16_NETLIST) $(FINAL16_GDS)
	$(call keep_release,$(FINAL16_DB),$(FINAL16_DEF),$(FINAL16_NETLIST),$(FINAL16_GDS),$(GRADE_SDC_FILES))

# release 1.5: the changed logic mapped onto free spare cells of release 1.4's
# final database, then wired on the metal layers alone
eco15: $(ECO_DB)

$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) &: $(BASE_RELEASE_DB) $(NETLIST15) $(STAMPS)/eco15.sha
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_map.py --lib $(ECO_LIBERTY) --old $(BASE_RELEASE_NETLIST) --def $(BASE_RELEASE_DEF) \
	  --new $(NETLIST15) --patch $(ECO_PATCH) --out $(ECO_DIR)
	ECO_START=$(CURDIR)/$(BASE_RELEASE_DB) RESULTS_DIR=$(CURDIR)/$(ECO_DIR) SDC_FILE=$(CURDIR)/$(FUNC_SDC) \
	  $(PNR_RUN) -log $(ECO_DIR)/eco.log flow/eco_spares.tcl > /dev/null

gds15: $(ECO_GDS)

$(ECO_GDS): $(ECO_DEF) $(STAMPS)/gds15.sha
	python3 scripts/merge_gds.py $(ECO_DEF) $@ --top $(TOP)

# the spare cells that release 1.5 takes, with their nets' routed lengths,
# and what each region has left
spare-record: $(ECO_DEF)
	mkdir -p $(ECO_DIR)/reports
	python3 scripts/eco_record.py --spares $(ECO_DIR)/spares.json --def $(ECO_DEF) --out $(ECO_DIR)/reports/spare_tables.rst

# layers whose shapes release 1.5 changes, read from the two GDS files; the
# cells' places, their layouts and the supply nets must be release 1.4's
masks: $(ECO_GDS) $(BASE_RELEASE_DB)
	mkdir -p $(ECO_DIR)/reports
	python3 scripts/mask_diff.py --before $(BASE_RELEASE_DIR)/$(TOP)-$(BASE_RELEASE).gds --after $(ECO_GDS) --top $(TOP) \
	  --before-def $(BASE_RELEASE_DEF) --after-def $(ECO_DEF) --rst $(ECO_DIR)/reports/masks.rst

# release 1.6: release 1.5's RTL synthesized at the grade's period, then every
# stage of the base flow with the grade's constraints, into its own folder
synth16: $(NETLIST16)
	@cat $(SYNTH16_DIR)/cell_count.txt
	@grep -E '^(worst|total negative) slack' $(SYNTH16_DIR)/results.txt

$(NETLIST16): $(STAMPS)/synth16.sha
	$(call synthesize,$(SYNTH16_DIR),$(GRADE_RTL_FILES),$(GRADE_FUNC_SDC))

floorplan16: $(FLOORPLAN16_DEF)

$(FLOORPLAN16_DEF): $(NETLIST16) $(STAMPS)/floorplan16.sha
	mkdir -p $(FLOW16_DIR)
	$(FLOW16_ENV) $(PNR_RUN) -log $(FLOW16_DIR)/floorplan.log flow/run_floorplan.tcl > /dev/null

place16: $(PLACED16_DEF)

$(PLACED16_DEF) $(PLACED16_NETLIST) &: $(FLOORPLAN16_DEF) $(STAMPS)/place16.sha
	$(FLOW16_ENV) $(PNR_RUN) -log $(FLOW16_DIR)/place.log flow/run_place.tcl > /dev/null
	grep -E '^place ' $(FLOW16_DIR)/place.log

cts16: $(CTS16_DB)

$(CTS16_DB): $(PLACED16_DEF) $(STAMPS)/cts16.sha
	$(FLOW16_ENV) $(PNR_RUN) -log $(FLOW16_DIR)/cts.log flow/cts.tcl > /dev/null
	grep -E '^cts ' $(FLOW16_DIR)/cts.log

route16: $(ROUTED16_DB)

$(ROUTED16_DB): $(CTS16_DB) $(STAMPS)/route16.sha
	$(FLOW16_ENV) $(PNR_RUN) -log $(FLOW16_DIR)/route.log flow/route.tcl > /dev/null
	grep -E '^(global_route|repair|route)[ :]' $(FLOW16_DIR)/route.log

eco16: $(FINAL16_DB)

$(FINAL16_DB) $(FINAL16_DEF) $(FINAL16_NETLIST) &: $(ROUTED16_DB) $(STAMPS)/eco16.sha
	$(FLOW16_ENV) $(PNR_RUN) -log $(FLOW16_DIR)/eco.log flow/eco.tcl > /dev/null
	grep -E '^(routed|eco|final)[ :]' $(FLOW16_DIR)/eco.log

gds16: $(FINAL16_GDS)

flow16: $(FINAL16_GDS)

$(FINAL16_GDS): $(FINAL16_DEF) $(STAMPS)/gds16.sha
	python3 scripts/merge_gds.py $(FINAL16_DEF) $@ --top $(TOP)

# The grade's TopMetal1 under each of the chip's taps, and the taps of its
# sign-off configuration, must be release 1.5's, since the chip's TopMetal2
# lands on them where it did.
supply-straps: $(LAYOUT_GDS) $(ECO_RELEASE_DB)
	python3 scripts/mask_diff.py --before $(ECO_RELEASE_DIR)/$(TOP)-$(ECO_RELEASE).gds --after $(LAYOUT_GDS) --top $(TOP) \
	  --taps signoff/$(TOP).toml $(SIGNOFF_CONFIG) --layer TopMetal1

# the current into each supply tap and the TopVia2 cuts it needs, from sign-off run RUN
tap-currents:
	test -n "$(RUN)" || { echo "tap-currents: name the sign-off run, RUN=..."; exit 1; }
	python3 scripts/tap_currents.py --config $(SIGNOFF_CONFIG) --window walk=$(SIGNOFF_OUT) --window search=$(SEARCH_OUT) \
	  --run $(RUN) --release $(RELEASE) --doc doc/integration.rst

# The 140 MHz grade's floorplan places the signal pins from a list written
# from release 1.5's final DEF; the list and the grade's final DEF must both
# hold release 1.5's pins exactly.
PINS_LIST := flow/release_1_5_pins.tcl

pins-list: $(ECO_RELEASE_DB)
	python3 scripts/pins_from_def.py $(ECO_RELEASE_DIR)/$(TOP)-$(ECO_RELEASE).def --write $(PINS_LIST)

pins-check: $(LAYOUT_DEF) $(ECO_RELEASE_DB)
	python3 scripts/pins_from_def.py $(ECO_RELEASE_DIR)/$(TOP)-$(ECO_RELEASE).def --check $(PINS_LIST)
	python3 scripts/pins_from_def.py $(LAYOUT_DEF) --check $(PINS_LIST)

# the RTL change of release 1.5, file by file
RTL_DIFF := eco/release_1_5_rtl.diff

rtl-diff:
	{ echo "# generated by make rtl-diff: release 1.4's RTL (rtl/release_1_4) against release 1.5's"; \
	  for old in rtl/release_1_4/*.sv; do \
	    new=rtl/$$(basename $$old); \
	    echo "diff -u $$old $$new"; \
	    diff -u --label $$old --label $$new $$old $$new || test $$? -eq 1; \
	  done; } > $(RTL_DIFF)
	cat $(RTL_DIFF)

# release 1.4's six files, patched in a copy, must give release 1.5's exactly
RTL_PATCH_DIR := $(BUILD)/rtl-patch

rtl-patch:
	rm -rf $(RTL_PATCH_DIR)
	mkdir -p $(RTL_PATCH_DIR)/rtl
	cp rtl/release_1_4/*.sv $(RTL_PATCH_DIR)/rtl/
	cd $(RTL_PATCH_DIR) && patch -s -p0 < $(CURDIR)/$(RTL_DIFF)
	for old in rtl/release_1_4/*.sv; do \
	  name=$$(basename $$old); \
	  cmp $(RTL_PATCH_DIR)/rtl/$$name rtl/$$name || { echo "rtl-patch: FAIL, $$name patched differs from rtl/$$name"; exit 1; }; \
	done
	@echo "rtl-patch: $(RTL_DIFF) on release 1.4's files gives release 1.5's"

# pictures of the layout and of the global-route congestion, from the last DEF
# there is, written beside it
PICTURE_DEF ?= $(firstword $(wildcard $(LAYOUT_DEF) $(if $(filter $(GRADE_RELEASE),$(RELEASE)),$(PLACED16_DEF),$(FINAL_DEF) $(PLACED_DEF))))
PICTURE_DIR = $(patsubst %/,%,$(dir $(PICTURE_DEF)))
# release 1.5's own nets, drawn over the cells
PICTURE_NETS ?= $(if $(filter $(ECO_RELEASE),$(RELEASE)),eco15_*)

picture:
	test -n "$(PICTURE_DEF)"
	PICTURE_DEF=$(CURDIR)/$(PICTURE_DEF) RESULTS_DIR=$(CURDIR)/$(PICTURE_DIR) PICTURE_NETS='$(PICTURE_NETS)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -gui -log $(PICTURE_DIR)/picture.log flow/picture.tcl > /dev/null
	ls $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/congestion.png

# the committed picture, 1,000 pixels wide in 64 colours
doc-picture: picture
	convert $(PICTURE_DIR)/layout.png -resize 1000x -colors 64 doc/layout.png

# the project's own checks of the clock tree and the supply grid
clock-report: $(LAYOUT_DB)
	$(LAYOUT_ENV) CLOCK_REPORT_FINAL_DB=$(CURDIR)/$(LAYOUT_DB) CLOCK_REPORT_FINAL_DEF=$(CURDIR)/$(LAYOUT_DEF) \
	  $(PNR_RUN) scripts/clock_report.tcl

# the committed per-bit table of the converter ports, from the clock report of run RUN
doc-converter: clock-report
	test -n "$(RUN)" || { echo "doc-converter: name the sign-off run, RUN=..."; exit 1; }
	python3 scripts/converter_table.py $(LAYOUT_DIR)/reports $(RUN) $(CONVERTER_DOC)

# free spare cells of the final layout nearest a point (AT="x y" in um), or every group
spares: $(LAYOUT_DEF)
	python3 scripts/spare_cells.py --def $(LAYOUT_DEF) $(if $(AT),$(AT),--table)

reset-tree: $(LAYOUT_DEF)
	$(LAYOUT_ENV) RESET_REPORT_DEF=$(CURDIR)/$(LAYOUT_DEF) $(PNR_RUN) scripts/reset_report.tcl

clock-trunk: $(LAYOUT_DEF)
	python3 scripts/clock_trunk.py --def $(LAYOUT_DEF)

em-check: $(LAYOUT_DEF) decap-report
	python3 scripts/em_check.py --def $(LAYOUT_DEF) --window walk=$(SIGNOFF_OUT) --window search=$(SEARCH_OUT) \
	  --append $(DECAP_DIR)/decap_cells.rst --note $(EM_NOTE) $(if $(EM_RUN),--run $(EM_RUN))

# decap cells of the final layout, simulated with the kit's models, against
# the charge that the block switches per clock in sign-off's workload run
SIGNOFF_POWER = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["power_mw"]["value"])' \
  $(SIGNOFF_OUT)/report.json 2>/dev/null)

decap-report: $(LAYOUT_DEF)
	test -n "$(SIGNOFF_POWER)" || { echo "decap-report: FAIL, no power figure in $(SIGNOFF_OUT)/report.json"; exit 1; }
	python3 scripts/decap_report.py --def $(LAYOUT_DEF) --work $(DECAP_DIR) --power-mw $(SIGNOFF_POWER) \
	  --power-source "sign-off's power check of the workload run$(if $(EM_RUN), $(EM_RUN))" --rst $(DECAP_DIR)/decap_cells.rst

# power and drop in the correlator's search window, beside the estimator's walk
# window of the whole run, since the two never run together
signoff-search: $(LAYOUT_GDS)
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D window=search --out $(SEARCH_OUT)

# gate-level runs of the final netlist: a pattern through every scan chain, a
# four-state reset, and memory BIST on all fourteen macros started through the ring
SIM_NETLIST ?= $(LAYOUT_NETLIST)

scan-sim: $(SIM_NETLIST)
	$(NETLIST_SIM_ENV) python3 scripts/scan_shift.py $(SIM_NETLIST)

reset-sim: $(SIM_NETLIST)
	$(NETLIST_SIM_ENV) scripts/reset_sim.sh $(SIM_NETLIST)

bist-sim: $(SIM_NETLIST)
	$(NETLIST_SIM_ENV) scripts/bist_netlist.sh $(SIM_NETLIST)

# the sticky clipped flag of CORE_STATUS, set by clipped lanes and cleared by its reply
clip-sim: $(SIM_NETLIST)
	$(NETLIST_SIM_ENV) scripts/clip_netlist.sh $(SIM_NETLIST)

netlist-sims:
	@failed=0; for run in scan-sim reset-sim bist-sim $(if $(filter-out $(BASE_RELEASE),$(RELEASE)),clip-sim); do $(MAKE) --no-print-directory $$run || failed=1; done; exit $$failed

# hand-off views: the layout, abstract, Liberty and parasitics per corner, the
# netlists and the constraints per mode, each read back against the database
views: $(VIEWS_DIR)/passed

# The views are built, then read back; the self-test needs only the first.
# flow/views.tcl reads final.odb and final.def in RESULTS_DIR, so the release's
# files are linked there under those names, and takes the release's
# constraints from model_sdc, where each mode's file finds those it sources.
$(VIEWS_DIR)/built: $(LAYOUT_DB) $(LAYOUT_DEF) $(LAYOUT_NETLIST) $(LAYOUT_GDS) $(STAMPS)/views-$(RELEASE).sha
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/work/model_sdc $(VIEWS_DIR)/work/layout
	ln -s $(CURDIR)/$(LAYOUT_DB) $(VIEWS_DIR)/work/layout/final.odb
	ln -s $(CURDIR)/$(LAYOUT_DEF) $(VIEWS_DIR)/work/layout/final.def
	cp $(LAYOUT_GDS) $(VIEWS_DIR)/$(TOP).gds
	cp $(LAYOUT_NETLIST) $(VIEWS_DIR)/$(TOP).v
	cp $(RELEASE_SDC_FILES) $(VIEWS_DIR)/work/model_sdc/
	sed -i '/^set_driving_cell/d' $(VIEWS_DIR)/work/model_sdc/$(TOP)_common.sdc
	for corner in $(CORNERS); do \
	  start=$$(date +%s); \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) RESULTS_DIR=$(CURDIR)/$(VIEWS_DIR)/work/layout \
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
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(LAYOUT_DEF) --final-gds $(LAYOUT_GDS) --netlist $(LAYOUT_NETLIST) \
	  --config $(SIGNOFF_CONFIG) || { echo "views: read-back FAIL"; failed=1; }; \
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
LIBERTY_NETLIST ?= $(wildcard $(LAYOUT_NETLIST))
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

# equivalence with the RTL: the final netlists of releases 1.5 and 1.6,
# release 1.4's placed one, and each release's synthesized one
equiv: $(BUILD)/equiv/eco.pass

equiv-base: $(BUILD)/equiv/placed.pass

equiv-synth: $(BUILD)/equiv/synth.pass

equiv-synth15: $(BUILD)/equiv/synth15.pass

equiv16: $(BUILD)/equiv/final16.pass

equiv-synth16: $(BUILD)/equiv/synth16.pass

$(BUILD)/equiv/eco.pass: $(ECO_NETLIST) $(NETLIST15) $(STAMPS)/equiv.sha
	$(EQUIV_RUN) $(BUILD)/equiv/eco $(ECO_NETLIST) $(SYNTH15_DIR)/stages $(TOP) $(RTL_FILES)
	touch $@

$(BUILD)/equiv/placed.pass: $(PLACED_NETLIST) $(NETLIST) $(STAMPS)/equiv-base.sha
	$(EQUIV_RUN) $(BUILD)/equiv/placed $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(TOP) $(BASE_RTL_FILES)
	touch $@

$(BUILD)/equiv/synth.pass: $(NETLIST) $(STAMPS)/equiv-synth.sha
	$(EQUIV_RUN) $(BUILD)/equiv/synth $(NETLIST) $(SYNTH_DIR)/stages $(TOP) $(BASE_RTL_FILES)
	touch $@

$(BUILD)/equiv/synth15.pass: $(NETLIST15) $(STAMPS)/equiv-synth15.sha
	$(EQUIV_RUN) $(BUILD)/equiv/synth15 $(NETLIST15) $(SYNTH15_DIR)/stages $(TOP) $(RTL_FILES)
	touch $@

$(BUILD)/equiv/final16.pass: $(FINAL16_NETLIST) $(NETLIST16) $(STAMPS)/equiv16.sha
	$(EQUIV_RUN) $(BUILD)/equiv/final16 $(FINAL16_NETLIST) $(SYNTH16_DIR)/stages $(TOP) $(GRADE_RTL_FILES)
	touch $@

$(BUILD)/equiv/synth16.pass: $(NETLIST16) $(STAMPS)/equiv-synth16.sha
	$(EQUIV_RUN) $(BUILD)/equiv/synth16 $(NETLIST16) $(SYNTH16_DIR)/stages $(TOP) $(GRADE_RTL_FILES)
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
	  $(BENCH_DIR)/obj/bench +test=$$test +period_ns=$(CLK_PERIOD) > $(BENCH_DIR)/$$test.log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/$$test.log; then echo "bench $$test: pass"; \
	  else echo "bench $$test: FAIL"; grep -m 3 'FAIL\|Error' $(BENCH_DIR)/$$test.log || true; failed=1; fi; \
	done; \
	exit $$failed
	touch $@

# reference model
model:
	python3 -m pytest -q tests/test_model.py

# constraints and taps of the release's placed layout, and the floorplan and scan targets
early: $(RELEASE_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(RELEASE_PLACED_DEF)

# on the placed layout, and on the final one once there is one
check-targets: $(RELEASE_PLACED_DEF)
	@failed=0; for def in $(RELEASE_PLACED_DEF) $(wildcard $(LAYOUT_DEF)); do \
	  log=$$(dirname $$def)/check_targets_$$(basename $$def .def).log; \
	  echo "check-targets on $$def"; \
	  CHECK_DEF=$(CURDIR)/$$def $(PNR_RUN) -log $$log scripts/check_floorplan.tcl > /dev/null || failed=1; \
	  grep -E '^(PASS|FAIL)' $$log || failed=1; \
	done; exit $$failed

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

# release 1.5's checks among the grade's in CI
early-1.5 check-targets-1.5 ci-signoff-1.5:
	@$(MAKE) --no-print-directory RELEASE=$(ECO_RELEASE) $(@:-$(ECO_RELEASE)=)

# What CI runs on every landing: each step runs even after another has failed,
# once the preflight check has found what they need. It has no layout of
# release 1.5, so its equivalence step is the base flow's placed netlist, and
# the grade's is its synthesized one.
CI_STEPS := ci-signoff-1.5 model rtl-patch synth synth15 equiv-synth15 place equiv-base early-1.5 check-targets-1.5 \
            synth16 equiv-synth16 place16 early check-targets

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

# The whole flow from a clean build, then every sign-off check and the
# project's own checks of the final layout and netlist. Release 1.5's build
# runs release 1.4's first, which must give release 1.4's DEF, and the grade's
# runs both before its own.
PROJECT_CHECKS := check-targets scan-sim reset-sim bist-sim clock-report reset-tree clock-trunk em-check views selftest
ifeq ($(RELEASE),$(ECO_RELEASE))
PROJECT_CHECKS += clip-sim spare-record masks
else ifeq ($(RELEASE),$(GRADE_RELEASE))
PROJECT_CHECKS := check-targets scan-sim reset-sim bist-sim clip-sim clock-report reset-tree clock-trunk em-check views selftest \
                  supply-straps pins-check
endif

# The checks take the release's clock period from the environment, and the
# grade's checks take FLOW_GRADE as its flow does. They are private, so the
# stages that a check may rebuild first never see them.
scan-sim reset-sim bist-sim clip-sim selftest: private export CLK_PERIOD := $(CLK_PERIOD)
ifeq ($(RELEASE),$(GRADE_RELEASE))
$(PROJECT_CHECKS) decap-report $(VIEWS_DIR)/built: private export FLOW_GRADE := $(GRADE)
# release 1.5's mean clock insertion (ns), which the grade must keep within the tolerance
clock-report selftest: private export CLOCK_REPORT_PLAN := flow/macro_clock_plan.tcl
clock-report selftest: private export CLOCK_REPORT_INSERTION := clk slow 2.499 typ 1.563 fast 1.027 ring_clk slow 0.966 typ 0.617 fast 0.424
clock-report selftest: private export CLOCK_REPORT_INSERTION_TOLERANCE := 0.050
endif

signoff: preflight
	@$(MAKE) --no-print-directory signoff-checks

signoff-1.5: preflight
	@$(MAKE) --no-print-directory RELEASE=$(ECO_RELEASE) signoff-checks

signoff-1.4: preflight
	@$(MAKE) --no-print-directory RELEASE=$(BASE_RELEASE) signoff-checks

# The recorded run is a target of its own, since make -n runs every recipe
# line that names $(MAKE) and would start it.
signoff-checks: $(RELEASE_BUILD)
	@failed=0; for check in signoff-run signoff-search $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; \
	exit $$failed

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)

# each project check is seen to fail on a bad input made from the final layout
selftest: $(LAYOUT_DEF) $(LAYOUT_NETLIST) $(VIEWS_DIR)/built
	PNR_RUN='$(PNR_RUN)' $(NETLIST_SIM_ENV) SELFTEST_DEF=$(CURDIR)/$(LAYOUT_DEF) SELFTEST_NETLIST=$(CURDIR)/$(LAYOUT_NETLIST) \
	  SELFTEST_GDS=$(CURDIR)/$(LAYOUT_GDS) SELFTEST_VIEWS=$(CURDIR)/$(VIEWS_DIR) SELFTEST_WALK=$(CURDIR)/$(SIGNOFF_OUT) \
	  SELFTEST_SEARCH=$(CURDIR)/$(SEARCH_OUT) scripts/selftest.sh

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(SYNTH15_DIR) $(FLOW_DIR) $(ECO_DIR) $(SYNTH16_DIR) $(FLOW16_DIR) $(BUILD)/views $(BUILD)/views-$(BASE_RELEASE) \
	  $(BUILD)/views-$(GRADE_RELEASE) $(BUILD)/equiv $(BENCH_DIR) $(STAMPS)
