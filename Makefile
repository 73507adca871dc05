# Lakebed-DET build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
TAPS ?= 4
THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE_ENV = FLOW_BUILD=$(BUILD) THREADS=$(THREADS)
FLOW_SCRIPTS = flow/settings.tcl flow/timing.tcl
SDC_FILES = constraints/func.sdc

.PHONY: all synth floorplan place chains cts global-route route final eco views signoff ci-flow early \
	check-floorplan check-floorplan-negative check-floorplan-bus-negative check-floorplan-clock-negative \
	clean-flow FORCE

all: ci-flow

FORCE:

# Content stamps
# A stage reruns when the content of one of its inputs changes, not when a
# file is merely newer. Its stamp holds the checksums of those inputs and is
# rewritten only when they differ, and the stage's output depends on the stamp.
STAMPS = $(BUILD)/stamps
define write_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(STAMP_EXTRA)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== $(basename $(@F)): inputs changed"; fi
endef

# Synthesis
# ORFS runs Yosys only. DFFHQx4 has no scan twin, and the platform assigns
# DONT_USE_CELLS outright, so the full list goes on the command line.
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
ORFS_VARIANT = taps$(TAPS)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/lakebed_det/$(ORFS_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	RTL_FILES="$(RTL_FILES)" \
	TAPS=$(TAPS) \
	WORK_HOME=$(ORFS_WORK) \
	FLOW_VARIANT=$(ORFS_VARIANT) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

synth: $(BUILD)/1_synth.v

$(STAMPS)/synth.md5: STAMP_EXTRA = TAPS=$(TAPS)
$(STAMPS)/synth.md5: $(RTL_FILES) flow/config.mk $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth.md5
	@echo "== synth: TAPS=$(TAPS), $(words $(RTL_FILES)) RTL files"
	mkdir -p $(BUILD)
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -h "Chip area\|cells$$" $(ORFS_WORK)/reports/asap7/lakebed_det/$(ORFS_VARIANT)/synth_stat.txt | head -2

# Floorplan, scan swap and power grid
floorplan: $(BUILD)/2_pdn.odb

$(STAMPS)/floorplan.md5: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SCRIPTS) $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

$(STAMPS)/scan.md5: $(BUILD)/2_floorplan.odb flow/scan.tcl $(FLOW_SCRIPTS) FORCE
	$(write_stamp)

$(BUILD)/2_scan.odb: $(STAMPS)/scan.md5
	$(STAGE_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/2_scan.log

$(STAMPS)/pdn.md5: $(BUILD)/2_scan.odb flow/pdn.tcl $(FLOW_SCRIPTS) FORCE
	$(write_stamp)

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn.md5
	$(STAGE_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/2_pdn.log

# Placement and scan chains
place: $(BUILD)/3_place.odb

$(STAMPS)/place.md5: $(BUILD)/2_pdn.odb flow/place.tcl $(FLOW_SCRIPTS) $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/3_place.odb: $(STAMPS)/place.md5
	$(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/3_place.log

chains: $(BUILD)/3_chains.odb

$(STAMPS)/chains.md5: $(BUILD)/3_place.odb flow/scan_chains.tcl flow/netlist.tcl $(FLOW_SCRIPTS) $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/3_chains.odb: $(STAMPS)/chains.md5
	$(STAGE_ENV) $(OPENROAD) flow/scan_chains.tcl 2>&1 | tee $(BUILD)/3_chains.log

# Clock tree
LATE_SCRIPTS = $(FLOW_SCRIPTS) flow/corners.tcl flow/netlist.tcl

cts: $(BUILD)/4_cts.odb

$(STAMPS)/cts.md5: $(BUILD)/3_chains.odb flow/cts.tcl $(LATE_SCRIPTS) $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/4_cts.odb: $(STAMPS)/cts.md5
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/4_cts.log

# Routing
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb

$(STAMPS)/global_route.md5: $(BUILD)/4_cts.odb flow/global_route.tcl $(LATE_SCRIPTS) $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route.md5
	$(STAGE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/5_1_grt.log

$(STAMPS)/route.md5: $(BUILD)/5_1_grt.odb flow/route.tcl $(LATE_SCRIPTS) $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/5_route.odb: $(STAMPS)/route.md5
	$(STAGE_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/5_route.log

# Final database, netlist and GDS
# The GDS is streamed from the DEF with the platform's KLayout technology,
# whose LEF paths are written relative to the build folder. The platform
# ships no layout for the fakeram macros, so they stay empty cells.
final: $(BUILD)/6_final.gds

$(STAMPS)/final.md5: $(BUILD)/5_route.odb flow/final.tcl $(LATE_SCRIPTS) $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/6_final.odb: $(STAMPS)/final.md5
	$(STAGE_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/6_final.log

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/gds.md5: $(BUILD)/6_final.def FORCE
	$(write_stamp)

# Stream a DEF from the build folder: $(1) DEF, $(2) log
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt \
		--lef-files $(LEF_FILES) \
		--reference-dir $(BUILD)
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=lakebed_det \
		-rd in_def=$(1) \
		-rd in_files="$(GDS_FILES)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)
endef

$(BUILD)/6_final.gds: $(STAMPS)/gds.md5
	$(call stream_gds,$(BUILD)/6_final.def,$(BUILD)/6_gds.log)

# ECO on the routed database
# The first round edits 6_final.odb with its SPEF. Its result is extracted
# in a session of its own, and the second round repairs setup and hold on
# that extraction. Each step reruns when the content of its inputs changes.
# The final stage then writes the 7_eco views from the second round.
eco: $(BUILD)/7_eco.gds $(BUILD)/7_eco.png

$(BUILD)/6_final.spef: $(BUILD)/6_final.odb

$(STAMPS)/eco.md5: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh $(LATE_SCRIPTS) $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/7_1_eco.odb: $(STAMPS)/eco.md5
	$(STAGE_ENV) ECO_ROUND=1 ECO_INPUT=$(BUILD)/6_final.odb ECO_SPEF=$(BUILD)/6_final.spef \
		ECO_UNROUTED=$(BUILD)/7_1_unrouted.odb $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/7_1_eco.log
	$(STAGE_ENV) OPENROAD="$(OPENROAD)" flow/eco_route.sh 1 $(BUILD)/7_1_unrouted.odb $@ $(BUILD)/7_1_route.log

$(STAMPS)/eco_extract.md5: $(BUILD)/7_1_eco.odb flow/final.tcl $(LATE_SCRIPTS) $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/7_1_eco.spef: $(STAMPS)/eco_extract.md5
	$(STAGE_ENV) FINAL_INPUT=$(BUILD)/7_1_eco.odb FINAL_NAME=7_1_eco FINAL_SPEF_ONLY=1 \
		$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/7_1_extract.log

$(STAMPS)/eco_round2.md5: $(BUILD)/7_1_eco.odb $(BUILD)/7_1_eco.spef flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh $(LATE_SCRIPTS) $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/7_2_eco.odb: $(STAMPS)/eco_round2.md5
	$(STAGE_ENV) ECO_ROUND=2 ECO_INPUT=$(BUILD)/7_1_eco.odb ECO_SPEF=$(BUILD)/7_1_eco.spef \
		ECO_UNROUTED=$(BUILD)/7_2_unrouted.odb $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/7_2_eco.log
	$(STAGE_ENV) OPENROAD="$(OPENROAD)" flow/eco_route.sh 2 $(BUILD)/7_2_unrouted.odb $@ $(BUILD)/7_2_route.log

$(STAMPS)/eco_final.md5: $(BUILD)/7_2_eco.odb flow/final.tcl $(LATE_SCRIPTS) $(SDC_FILES) FORCE
	$(write_stamp)

$(BUILD)/7_eco.odb: $(STAMPS)/eco_final.md5
	$(STAGE_ENV) FINAL_INPUT=$(BUILD)/7_2_eco.odb FINAL_NAME=7_eco $(OPENROAD) flow/final.tcl 2>&1 \
		| tee $(BUILD)/7_eco.log

$(BUILD)/7_eco.def $(BUILD)/7_eco.v: $(BUILD)/7_eco.odb

$(STAMPS)/eco_gds.md5: $(BUILD)/7_eco.def FORCE
	$(write_stamp)

$(BUILD)/7_eco.gds: $(STAMPS)/eco_gds.md5
	$(call stream_gds,$(BUILD)/7_eco.def,$(BUILD)/7_gds.log)

# The layout picture shows the signed-off layout, the ECO's.
$(STAMPS)/picture.md5: $(BUILD)/7_eco.gds $(BUILD)/7_eco.def flow/layout_picture.py FORCE
	$(write_stamp)

$(BUILD)/7_eco.png: $(STAMPS)/picture.md5
	klayout -zz -rd gds=$(BUILD)/7_eco.gds -rd def_file=$(BUILD)/7_eco.def \
		-rd lef_dir=$(PLATFORM_DIR)/lef -rd out=$@ -r flow/layout_picture.py 2>&1 | tee $(BUILD)/7_picture.log

doc/layout.png: $(BUILD)/7_eco.png
	cp $< $@

# Hand-off views
# Timing models at each corner and the abstract come from the ECO views, each
# corner in a session of its own, and are collected with the GDS, netlist,
# SPEF and resolved SDC of both modes in one folder.
VIEWS = $(BUILD)/views
VIEW_FILES = $(foreach corner,ss tt ff,$(VIEWS)/lakebed_det_$(corner).lib) $(VIEWS)/lakebed_det_shift.sdc

views: $(VIEW_FILES)
	cp $(BUILD)/7_eco.gds $(VIEWS)/lakebed_det.gds
	cp $(BUILD)/7_eco.v $(VIEWS)/lakebed_det.v
	cp $(BUILD)/7_eco.spef $(VIEWS)/lakebed_det.spef
	@ls $(VIEWS)/lakebed_det.*
	@echo "views: wrote the hand-off views in $(VIEWS)"

.PRECIOUS: $(VIEWS)/clock_pins_%.txt

$(VIEWS)/clock_pins_%.txt: $(BUILD)/7_eco.gds flow/view_clock_pins.tcl $(SDC_FILES)
	mkdir -p $(VIEWS)
	$(STAGE_ENV) VIEW_CORNER=$* $(OPENROAD) flow/view_clock_pins.tcl > $(VIEWS)/clock_pins_$*.log 2>&1 \
		|| { tail -5 $(VIEWS)/clock_pins_$*.log; exit 1; }
	grep "^views:" $(VIEWS)/clock_pins_$*.log

$(VIEWS)/lakebed_det_%.lib: $(BUILD)/7_eco.gds $(VIEWS)/clock_pins_%.txt flow/views.tcl flow/view_margin.tcl \
		flow/abstract_pins.tcl
	mkdir -p $(VIEWS)
	$(STAGE_ENV) VIEW_CORNER=$* VIEW_MODE=func $(OPENROAD) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 \
		|| { tail -5 $(VIEWS)/views_$*.log; exit 1; }
	grep "^views:" $(VIEWS)/views_$*.log

$(VIEWS)/lakebed_det_shift.sdc: $(BUILD)/7_eco.gds flow/views.tcl
	mkdir -p $(VIEWS)
	$(STAGE_ENV) VIEW_CORNER=ss VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(VIEWS)/views_shift.log 2>&1 \
		|| { tail -5 $(VIEWS)/views_shift.log; exit 1; }
	grep "^views:" $(VIEWS)/views_shift.log

# Sign-off
# Run the whole sign-off, then the project's own scripts on the final views.
# Both run even when the first fails, and the target fails if either did.
# SIGNOFF_ARGS passes options such as --record to the sign-off run.
SIGNOFF_ARGS ?=
signoff: eco views
	status=0; \
	signoff run signoff/lakebed_det.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k scripts scripts-negative || status=1; \
	exit $$status

# Checks
check-floorplan: $(BUILD)/3_chains.odb
	$(STAGE_ENV) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# The check must reject a copy of the stitched database with one decision
# bank turned back to R0.
check-floorplan-negative: $(BUILD)/3_chains.odb
	$(STAGE_ENV) $(OPENROAD) flow/unmirror_bank.tcl 2>&1 | tee $(BUILD)/unmirror_bank.log
	@if $(STAGE_ENV) CHECK_ODB=$(BUILD)/negative/3_chains.odb $(OPENROAD) flow/check_floorplan.tcl \
	    > $(BUILD)/negative/check_floorplan.log 2>&1; then \
	  echo "check-floorplan-negative: FAIL, the check accepted an unmirrored bank"; exit 1; \
	else \
	  grep "^FAIL" $(BUILD)/negative/check_floorplan.log; \
	  echo "check-floorplan-negative: PASS, the check rejected the unmirrored bank"; \
	fi

# The check must also reject a copy with the bus pins moved east by 34 tracks,
# and one with a register clock pin on the clk port net beside the entry buffer.
check-floorplan-bus-negative: $(BUILD)/3_chains.odb
	$(STAGE_ENV) $(OPENROAD) flow/shift_bus_pins.tcl 2>&1 | tee $(BUILD)/shift_bus_pins.log
	@if $(STAGE_ENV) CHECK_ODB=$(BUILD)/negative/3_chains_bus.odb $(OPENROAD) flow/check_floorplan.tcl \
	    > $(BUILD)/negative/check_floorplan_bus.log 2>&1; then \
	  echo "check-floorplan-bus-negative: FAIL, the check accepted a shifted bus"; exit 1; \
	elif grep "^FAIL pins/bus_centre" $(BUILD)/negative/check_floorplan_bus.log; then \
	  echo "check-floorplan-bus-negative: PASS, the check rejected the shifted bus"; \
	else \
	  grep "^FAIL" $(BUILD)/negative/check_floorplan_bus.log; \
	  echo "check-floorplan-bus-negative: FAIL, the check failed elsewhere than the bus centre"; exit 1; \
	fi

check-floorplan-clock-negative: $(BUILD)/3_chains.odb
	$(STAGE_ENV) $(OPENROAD) flow/bypass_clock_entry.tcl 2>&1 | tee $(BUILD)/bypass_clock_entry.log
	@if $(STAGE_ENV) CHECK_ODB=$(BUILD)/negative/3_chains_clock.odb $(OPENROAD) flow/check_floorplan.tcl \
	    > $(BUILD)/negative/check_floorplan_clock.log 2>&1; then \
	  echo "check-floorplan-clock-negative: FAIL, the check accepted a bypassed clock entry"; exit 1; \
	elif grep "^FAIL clock/entry_clk" $(BUILD)/negative/check_floorplan_clock.log; then \
	  echo "check-floorplan-clock-negative: PASS, the check rejected the bypassed clock entry"; \
	else \
	  grep "^FAIL" $(BUILD)/negative/check_floorplan_clock.log; \
	  echo "check-floorplan-clock-negative: FAIL, the check failed elsewhere than the clock entry"; exit 1; \
	fi

ci-flow: check-floorplan check-floorplan-negative check-floorplan-bus-negative check-floorplan-clock-negative

early: $(BUILD)/3_chains.odb
	signoff run signoff/lakebed_det.toml --early $(BUILD)/3_chains.odb

clean-flow:
	rm -rf $(BUILD)

include tests/tests.mk
include scripts/scripts.mk
