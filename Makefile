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

.PHONY: all synth floorplan place ci-flow early check-floorplan check-floorplan-negative clean-flow

all: ci-flow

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

$(BUILD)/1_synth.v: $(RTL_FILES) flow/config.mk $(SDC_FILES)
	@echo "== synth: TAPS=$(TAPS), $(words $(RTL_FILES)) RTL files"
	mkdir -p $(BUILD)
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -h "Chip area\|cells$$" $(ORFS_WORK)/reports/asap7/lakebed_det/$(ORFS_VARIANT)/synth_stat.txt | head -2

# Floorplan, scan swap and power grid
floorplan: $(BUILD)/2_pdn.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

$(BUILD)/2_scan.odb: $(BUILD)/2_floorplan.odb flow/scan.tcl $(FLOW_SCRIPTS)
	$(STAGE_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/2_scan.log

$(BUILD)/2_pdn.odb: $(BUILD)/2_scan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	$(STAGE_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/2_pdn.log

# Placement
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/2_pdn.odb flow/place.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/3_place.log

# Checks
check-floorplan: $(BUILD)/3_place.odb
	$(STAGE_ENV) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# The check must reject a copy of the placed database with one decision bank
# turned back to R0.
check-floorplan-negative: $(BUILD)/3_place.odb
	$(STAGE_ENV) $(OPENROAD) flow/unmirror_bank.tcl 2>&1 | tee $(BUILD)/unmirror_bank.log
	@if $(STAGE_ENV) CHECK_ODB=$(BUILD)/negative/3_place.odb $(OPENROAD) flow/check_floorplan.tcl \
	    > $(BUILD)/negative/check_floorplan.log 2>&1; then \
	  echo "check-floorplan-negative: FAIL, the check accepted an unmirrored bank"; exit 1; \
	else \
	  grep "^FAIL" $(BUILD)/negative/check_floorplan.log; \
	  echo "check-floorplan-negative: PASS, the check rejected the unmirrored bank"; \
	fi

ci-flow: check-floorplan check-floorplan-negative

early: $(BUILD)/3_place.odb
	signoff run signoff/lakebed_det.toml --early $(BUILD)/3_place.odb

clean-flow:
	rm -rf $(BUILD)

include tests/tests.mk
