# Lakebed-DET own sign-off scripts

SCRIPTS_ODB ?= build/flow/7_eco.odb
SCRIPTS_NETLIST ?= build/flow/7_eco.v
SCRIPTS_DEF ?= build/flow/7_eco.def
SCRIPTS_SPEF ?= build/flow/7_eco.spef
SCRIPTS_THREADS ?= 4
SCRIPTS_RUN = openroad -no_init -no_splash -exit -threads $(SCRIPTS_THREADS)
SCRIPTS_VERILATE = verilator --binary --timing -j $(SCRIPTS_THREADS) -Wno-fatal -Wno-lint -Wno-style
SCRIPTS_CELLS = build/scripts/cells.v
SCRIPTS_MODELS = $(wildcard tb/models/*.v)
PYTHON ?= /usr/bin/python3

.PHONY: scripts scripts-negative vt_share vt_share-negative power_ratio power_ratio-negative
.PHONY: clock_slew clock_slew-negative clock_slew-unreadable-negative scan_shift scan_shift-negative scripts-force
.PHONY: power_sources power_sources-negative bus_slew bus_slew-negative
.PHONY: cell_breakdown cell_breakdown-negative cell_breakdown-hierarchy cell_breakdown-hierarchy-negative
.PHONY: top_timing top_timing-negative lef_check lef_check-negative top_route top_route-negative
.PHONY: layout_compare layout_compare-negative layout_digest

scripts: power_sources vt_share power_ratio clock_slew clock_figures scan_shift bus_slew top_timing \
	top_timing_drivers lef_check top_route
scripts-negative: power_sources-negative vt_share-negative power_ratio-negative clock_slew-negative \
	clock_slew-unreadable-negative clock_slew-weak-negative clock_figures-negative scan_shift-negative \
	bus_slew-negative top_timing-negative lef_check-negative top_route-negative top_timing_drivers-negative

# Inputs of each run
# The database and netlist are never prerequisites, because the Makefile has
# rules for the flow's own outputs and would start the flow to make them.
# This file records their paths and times instead, and changes only when
# one of them does.
SCRIPTS_STAMP = $(SCRIPTS_ODB) $$(stat -c %Y $(SCRIPTS_ODB) 2>/dev/null) $(SCRIPTS_NETLIST) $$(stat -c %Y $(SCRIPTS_NETLIST) 2>/dev/null)

build/scripts/%/inputs: scripts-force
	mkdir -p $(@D)
	echo "$(SCRIPTS_STAMP)" | cmp -s - $@ || echo "$(SCRIPTS_STAMP)" > $@

scripts-force:

# Netlist and cell models for simulation
# The netlist is written here only when SCRIPTS_NETLIST names this file, to
# work on a database from before the flow writes its own.
build/scripts/netlist.v: build/scripts/netlist/inputs
	test -f $(SCRIPTS_ODB) || { echo "scripts: FAIL, no database $(SCRIPTS_ODB)"; exit 1; }
	echo "read_db $(SCRIPTS_ODB); write_verilog $@" > build/scripts/netlist.tcl
	$(SCRIPTS_RUN) build/scripts/netlist.tcl

$(SCRIPTS_CELLS): scripts/cell_models.py $(SCRIPTS_MODELS)
	mkdir -p build/scripts
	$(PYTHON) scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --gate tb/models/ICGx1_ASAP7_75t_R.v --out $@

# SLVT share and utilization
vt_share:
	mkdir -p build/scripts/vt_share
	SCRIPTS_ODB=$(SCRIPTS_ODB) $(SCRIPTS_RUN) scripts/vt_share.tcl 2>&1 | tee build/scripts/vt_share/vt_share.log

vt_share-negative:
	mkdir -p build/scripts/vt_share
	@if SLVT_LIMIT_PCT=5 SCRIPTS_ODB=$(SCRIPTS_ODB) $(SCRIPTS_RUN) scripts/vt_share.tcl \
	    > build/scripts/vt_share/negative.log 2>&1; then \
	  echo "vt_share-negative: FAIL, the script passed an SLVT limit of 5%"; exit 1; \
	elif grep "^vt_share: FAIL, SLVT" build/scripts/vt_share/negative.log; then \
	  echo "vt_share-negative: PASS, the script failed an SLVT limit of 5%"; \
	else \
	  tail -1 build/scripts/vt_share/negative.log; \
	  echo "vt_share-negative: FAIL, the script stopped before judging the share"; exit 1; \
	fi

# Power ratios
POWER_DIR = build/scripts/power_ratio

$(POWER_DIR)/obj/sim: $(POWER_DIR)/inputs $(SCRIPTS_CELLS) $(SCRIPTS_MODELS) tb/lakebed_det_tb.sv scripts/power_dump.sv
	test -f $(SCRIPTS_NETLIST) || { echo "power_ratio: FAIL, no netlist $(SCRIPTS_NETLIST)"; exit 1; }
	rm -rf $(POWER_DIR)/obj
	mkdir -p $(POWER_DIR)
	@echo "power_ratio: building the gate-level bench on $(SCRIPTS_NETLIST)"
	$(SCRIPTS_VERILATE) --trace --trace-underscore --trace-depth 3 --Mdir $(POWER_DIR)/obj -o sim --top-module power_bench \
	  scripts/power_dump.sv tb/lakebed_det_tb.sv $(SCRIPTS_NETLIST) \
	  $(SCRIPTS_CELLS) $(SCRIPTS_MODELS) > $(POWER_DIR)/verilate.log 2>&1

# Run one bench test and keep its activity window
$(POWER_DIR)/%.window.vcd: $(POWER_DIR)/obj/sim scripts/vcd_window.py
	@echo "power_ratio: simulating test=$*"
	$(POWER_DIR)/obj/sim +verilator+quiet +test=$* +dump=$(POWER_DIR)/$*.vcd > $(POWER_DIR)/$*.log 2>&1
	@grep -q "^BENCH PASS" $(POWER_DIR)/$*.log && ! grep -q "BENCH FAIL" $(POWER_DIR)/$*.log || \
	  { tail -3 $(POWER_DIR)/$*.log; echo "power_ratio: FAIL, test=$* does not pass on the netlist"; exit 1; }
	$(PYTHON) scripts/vcd_window.py --log $(POWER_DIR)/$*.log --vcd $(POWER_DIR)/$*.vcd --out $@ \
		--scope power_bench.bench.dut
	rm $(POWER_DIR)/$*.vcd

POWER_WINDOWS = $(POWER_DIR)/workload.window.vcd $(POWER_DIR)/half.window.vcd $(POWER_DIR)/idle.window.vcd
POWER_RUN = SCRIPTS_ODB=$(SCRIPTS_ODB) RUN_DIR=$(POWER_DIR) FLOW_HOME=$(FLOW_HOME) $(SCRIPTS_RUN) scripts/power_ratio.tcl

power_ratio: $(POWER_WINDOWS)
	$(POWER_RUN) 2>&1 | tee $(POWER_DIR)/power_ratio.log

power_ratio-negative: $(POWER_WINDOWS)
	@if IDLE_LIMIT=0.001 $(POWER_RUN) > $(POWER_DIR)/negative.log 2>&1; then \
	  echo "power_ratio-negative: FAIL, the script passed an idle limit of 0.1%"; exit 1; \
	elif grep "^power_ratio: FAIL, idle" $(POWER_DIR)/negative.log; then \
	  echo "power_ratio-negative: PASS, the script failed an idle limit of 0.1%"; \
	else \
	  tail -1 $(POWER_DIR)/negative.log; \
	  echo "power_ratio-negative: FAIL, the script stopped before judging the ratios"; exit 1; \
	fi

# Clock-path slew
CLOCK_SLEW_DIR = build/scripts/clock_slew
CLOCK_SLEW_RUN = FLOW_HOME=$(FLOW_HOME) THREADS=$(SCRIPTS_THREADS) scripts/clock_slew.sh

.PHONY: clock_slew-weak-negative clock_figures clock_figures-negative

# A mode whose SDC sets no clock-path limit fails, and so does a run that
# stops before its verdict, because only a last line of PASS is taken.
clock_slew:
	mkdir -p $(CLOCK_SLEW_DIR)
	SCRIPTS_ODB=$(SCRIPTS_ODB) $(CLOCK_SLEW_RUN) 2>&1 | tee $(CLOCK_SLEW_DIR)/clock_slew.log
	@tail -1 $(CLOCK_SLEW_DIR)/clock_slew.log | grep -q "^clock_slew: PASS"

# A copy of the functional SDC with a 10 ps clock-path limit must fail. It
# runs in a folder of its own, so that its logs don't take the place of the
# real run's.
clock_slew-negative:
	mkdir -p $(CLOCK_SLEW_DIR)/negative
	{ cat constraints/func.sdc; echo "set_max_transition 10 -clock_path [all_clocks]"; } \
	  > $(CLOCK_SLEW_DIR)/negative.sdc
	@if SCRIPTS_ODB=$(SCRIPTS_ODB) CLOCK_SLEW_DIR=$(CLOCK_SLEW_DIR)/negative \
	    CLOCK_SLEW_MODES="func:$(CLOCK_SLEW_DIR)/negative.sdc,constraints/func_case.sdc" \
	    $(CLOCK_SLEW_RUN) > $(CLOCK_SLEW_DIR)/negative.log 2>&1; then \
	  echo "clock_slew-negative: FAIL, the script passed a 10 ps clock-path limit"; exit 1; \
	elif grep "over the 10 ps limit" $(CLOCK_SLEW_DIR)/negative.log; then \
	  echo "clock_slew-negative: PASS, the script failed a 10 ps clock-path limit"; \
	else \
	  tail -3 $(CLOCK_SLEW_DIR)/negative.log; \
	  echo "clock_slew-negative: FAIL, the script stopped before measuring"; exit 1; \
	fi

# A missing database and an SDC that stops in mid-command must each fail
# and name the cause. Both runs use a copy of the functional SDC with a
# 1000 ps clock-path limit, which every tree meets, so neither can fail for
# want of a limit or on a slow pin.
clock_slew-unreadable-negative:
	mkdir -p $(CLOCK_SLEW_DIR)/unreadable
	{ grep -vE '^\s*set_max_transition\s.*-clock_path' constraints/func.sdc; \
	  echo "set_max_transition 1000 -clock_path [all_clocks]"; } > $(CLOCK_SLEW_DIR)/unreadable/func.sdc
	{ cat $(CLOCK_SLEW_DIR)/unreadable/func.sdc; echo "set_load 4 [get_ports"; } > $(CLOCK_SLEW_DIR)/unreadable.sdc
	@if SCRIPTS_ODB=$(CLOCK_SLEW_DIR)/unreadable/missing.odb CLOCK_SLEW_DIR=$(CLOCK_SLEW_DIR)/unreadable \
	    CLOCK_SLEW_MODES="func:$(CLOCK_SLEW_DIR)/unreadable/func.sdc,constraints/func_case.sdc" \
	    $(CLOCK_SLEW_RUN) > $(CLOCK_SLEW_DIR)/unreadable_odb.log 2>&1; then \
	  tail -1 $(CLOCK_SLEW_DIR)/unreadable_odb.log; \
	  echo "clock_slew-unreadable-negative: FAIL, the script ended with status 0 without a database"; exit 1; \
	elif tail -1 $(CLOCK_SLEW_DIR)/unreadable_odb.log | grep "^clock_slew: FAIL, " && \
	    grep "^clock_slew: FAIL, no database" $(CLOCK_SLEW_DIR)/unreadable_odb.log | head -1; then \
	  echo "clock_slew-unreadable-negative: the script failed without a database"; \
	else \
	  tail -3 $(CLOCK_SLEW_DIR)/unreadable_odb.log; \
	  echo "clock_slew-unreadable-negative: FAIL, the script did not name the missing database"; exit 1; \
	fi
	@if SCRIPTS_ODB=$(SCRIPTS_ODB) CLOCK_SLEW_DIR=$(CLOCK_SLEW_DIR)/unreadable CLOCK_SLEW_CORNERS=SS \
	    CLOCK_SLEW_MODES="func:$(CLOCK_SLEW_DIR)/unreadable.sdc,constraints/func_case.sdc" \
	    $(CLOCK_SLEW_RUN) > $(CLOCK_SLEW_DIR)/unreadable_sdc.log 2>&1; then \
	  tail -1 $(CLOCK_SLEW_DIR)/unreadable_sdc.log; \
	  echo "clock_slew-unreadable-negative: FAIL, the script ended with status 0 on an unreadable SDC"; exit 1; \
	elif tail -1 $(CLOCK_SLEW_DIR)/unreadable_sdc.log | grep "^clock_slew: FAIL, " && \
	    grep -F "clock_slew: FAIL, func at SS cannot read SDC $(CLOCK_SLEW_DIR)/unreadable.sdc" \
	    $(CLOCK_SLEW_DIR)/unreadable_sdc.log; then \
	  echo "clock_slew-unreadable-negative: PASS, the script failed without a database and on an unreadable SDC"; \
	else \
	  tail -3 $(CLOCK_SLEW_DIR)/unreadable_sdc.log; \
	  echo "clock_slew-unreadable-negative: FAIL, the script did not name the unreadable SDC"; exit 1; \
	fi

# A copy of the database in which the leaf clock buffer with the most
# register clock pins is swapped for a hold buffer (HB1xp67) must fail at SS
# on that buffer's net alone. The run counts only if between one pin and the
# net's fanout plus one are over the limit, every one of them on that net.
# It takes the functional SDC's own limit, and 200 ps where that sets none.
CLOCK_SLEW_WEAK = $(CLOCK_SLEW_DIR)/weak

clock_slew-weak-negative:
	mkdir -p $(CLOCK_SLEW_WEAK)
	test -f $(SCRIPTS_ODB) || { echo "clock_slew-weak-negative: FAIL, no database $(SCRIPTS_ODB)"; exit 1; }
	limit=$$(sed -nE 's/^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path.*/\1/p' constraints/func.sdc | sort -g | head -1); \
	{ grep -vE '^\s*set_max_transition\s.*-clock_path' constraints/func.sdc; \
	  echo "set_max_transition $${limit:-200} -clock_path [all_clocks]"; } > $(CLOCK_SLEW_WEAK)/func.sdc
	rm -f $(CLOCK_SLEW_WEAK)/weak.odb $(CLOCK_SLEW_WEAK)/weak.txt
	@SCRIPTS_ODB=$(SCRIPTS_ODB) WEAK_ODB=$(CLOCK_SLEW_WEAK)/weak.odb WEAK_NET=$(CLOCK_SLEW_WEAK)/weak.txt \
	  $(SCRIPTS_RUN) scripts/clock_slew_weaken.tcl > $(CLOCK_SLEW_WEAK)/weaken.log 2>&1 || true; \
	grep "^clock_slew-weak-negative:" $(CLOCK_SLEW_WEAK)/weaken.log || true; \
	test -s $(CLOCK_SLEW_WEAK)/weak.txt || { tail -3 $(CLOCK_SLEW_WEAK)/weaken.log; \
	  echo "clock_slew-weak-negative: FAIL, no weakened copy written"; exit 1; }
	@read net fanout < $(CLOCK_SLEW_WEAK)/weak.txt; \
	limit=$$(sed -nE 's/^set_max_transition ([0-9.]+) -clock_path.*/\1/p' $(CLOCK_SLEW_WEAK)/func.sdc); \
	if SCRIPTS_ODB=$(CLOCK_SLEW_WEAK)/weak.odb CLOCK_SLEW_DIR=$(CLOCK_SLEW_WEAK) CLOCK_SLEW_CORNERS=SS \
	    CLOCK_SLEW_MODES="func:$(CLOCK_SLEW_WEAK)/func.sdc,constraints/func_case.sdc" \
	    $(CLOCK_SLEW_RUN) > $(CLOCK_SLEW_WEAK)/negative.log 2>&1; then \
	  echo "clock_slew-weak-negative: FAIL, the script passed a leaf buffer swapped for HB1xp67"; exit 1; \
	fi; \
	verdict=$$(grep "^clock_slew: FAIL, func at SS, " $(CLOCK_SLEW_WEAK)/negative.log | grep -F ", net $$net, " || true); \
	over=$$(echo "$$verdict" | sed -nE "s/.*, ([0-9]+) over the $$limit ps limit\$$/\1/p"); \
	strays=$$(grep "^clock_slew: over, func at SS, " $(CLOCK_SLEW_WEAK)/negative.log | grep -vcF " pins on net $$net, " || true); \
	if [ -n "$$over" ] && [ $$over -ge 1 ] && [ $$over -le $$((fanout + 1)) ] && [ $$strays -eq 0 ]; then \
	  grep "^clock_slew: over, " $(CLOCK_SLEW_WEAK)/negative.log | head -2; \
	  echo "$$verdict"; \
	  echo "clock_slew-weak-negative: PASS, the script failed $$over pins over $$limit ps, every one on $$net"; \
	else \
	  tail -3 $(CLOCK_SLEW_WEAK)/negative.log; \
	  echo "clock_slew-weak-negative: FAIL, expected 1 to $$((fanout + 1)) pins over $$limit ps, all on $$net, found '$$over' and $$strays elsewhere"; exit 1; \
	fi

# Clock figures
# Insertion delay, skew, SRAM offsets, tree cells and clock power in the
# functional mode. It measures and does not judge, so it fails only where a
# figure cannot be taken.
CLOCK_FIGURES_DIR = build/scripts/clock_figures
CLOCK_FIGURES_RUN = FLOW_HOME=$(FLOW_HOME) THREADS=$(SCRIPTS_THREADS) scripts/clock_figures.sh

.PHONY: clock_figures clock_figures-negative

clock_figures:
	mkdir -p $(CLOCK_FIGURES_DIR)
	SCRIPTS_ODB=$(SCRIPTS_ODB) $(CLOCK_FIGURES_RUN) 2>&1 | tee $(CLOCK_FIGURES_DIR)/clock_figures.log
	@tail -1 $(CLOCK_FIGURES_DIR)/clock_figures.log | grep -q "^clock_figures: measured "

# A copy of the database cut to its first megabyte must fail at every corner.
clock_figures-negative:
	mkdir -p $(CLOCK_FIGURES_DIR)/negative
	test -f $(SCRIPTS_ODB) || { echo "clock_figures-negative: FAIL, no database $(SCRIPTS_ODB)"; exit 1; }
	head -c 1000000 $(SCRIPTS_ODB) > $(CLOCK_FIGURES_DIR)/negative/cut.odb
	@if SCRIPTS_ODB=$(CLOCK_FIGURES_DIR)/negative/cut.odb CLOCK_FIGURES_DIR=$(CLOCK_FIGURES_DIR)/negative \
	    $(CLOCK_FIGURES_RUN) > $(CLOCK_FIGURES_DIR)/negative.log 2>&1; then \
	  echo "clock_figures-negative: FAIL, the script measured a database cut short"; exit 1; \
	elif tail -1 $(CLOCK_FIGURES_DIR)/negative.log | grep "^clock_figures: FAIL, 3 of 3 corners not measured"; then \
	  grep "^clock_figures: FAIL, SS" $(CLOCK_FIGURES_DIR)/negative.log || \
	    grep "^clock_figures: FAIL, cannot read database" $(CLOCK_FIGURES_DIR)/negative.log | head -1; \
	  echo "clock_figures-negative: PASS, the script failed on a database cut short"; \
	else \
	  tail -3 $(CLOCK_FIGURES_DIR)/negative.log; \
	  echo "clock_figures-negative: FAIL, the script did not fail every corner on a database cut short"; exit 1; \
	fi

# Scan shift
SCAN_DIR = build/scripts/scan_shift

$(SCAN_DIR)/chains.txt: $(SCAN_DIR)/inputs scripts/scan_chains.tcl
	mkdir -p $(SCAN_DIR)
	SCRIPTS_ODB=$(SCRIPTS_ODB) CHAIN_FILE=$@ $(SCRIPTS_RUN) scripts/scan_chains.tcl 2>&1 | tee $(SCAN_DIR)/chains.log

$(SCAN_DIR)/obj/sim: $(SCAN_DIR)/inputs $(SCRIPTS_CELLS) $(SCRIPTS_MODELS) scripts/scan_shift_tb.sv
	test -f $(SCRIPTS_NETLIST) || { echo "scan_shift: FAIL, no netlist $(SCRIPTS_NETLIST)"; exit 1; }
	rm -rf $(SCAN_DIR)/obj
	@echo "scan_shift: building the shift bench on $(SCRIPTS_NETLIST)"
	$(SCRIPTS_VERILATE) --Mdir $(SCAN_DIR)/obj -o sim --top-module scan_shift_tb \
	  scripts/scan_shift_tb.sv $(SCRIPTS_NETLIST) $(SCRIPTS_CELLS) $(SCRIPTS_MODELS) > $(SCAN_DIR)/verilate.log 2>&1

scan_chain_args = $(shell awk '{printf "+length%s=%s +invert%s=%s ", $$1, $$2$(2), $$1, $$3}' $(1))

scan_shift: $(SCAN_DIR)/chains.txt $(SCAN_DIR)/obj/sim
	$(SCAN_DIR)/obj/sim +verilator+quiet $(call scan_chain_args,$<) 2>&1 | tee $(SCAN_DIR)/scan_shift.log
	grep -q "^scan_shift: PASS" $(SCAN_DIR)/scan_shift.log

# Every chain declared one flop longer than it is must fail.
scan_shift-negative: $(SCAN_DIR)/chains.txt $(SCAN_DIR)/obj/sim
	$(SCAN_DIR)/obj/sim +verilator+quiet $(call scan_chain_args,$<,+1) > $(SCAN_DIR)/negative.log 2>&1 || true
	@if grep "^scan_shift: FAIL, [0-9]* of" $(SCAN_DIR)/negative.log; then \
	  echo "scan_shift-negative: PASS, the shift failed with every chain one flop too long"; \
	else \
	  tail -1 $(SCAN_DIR)/negative.log; \
	  echo "scan_shift-negative: FAIL, the shift did not reject chains one flop too long"; exit 1; \
	fi

# Power sources
# The committed sources must lie on the M7 straps of the final layout, so
# they are generated again from its DEF and compared.
SOURCES_DIR = build/scripts/power_sources

power_sources:
	mkdir -p $(SOURCES_DIR)
	test -f $(SCRIPTS_DEF) || { echo "power_sources: FAIL, no DEF $(SCRIPTS_DEF)"; exit 1; }
	$(PYTHON) scripts/power_sources.py $(SCRIPTS_DEF) > $(SOURCES_DIR)/power_sources.toml
	@cmp signoff/power_sources.toml $(SOURCES_DIR)/power_sources.toml || \
	  { echo "power_sources: FAIL, signoff/power_sources.toml differs from the straps of $(SCRIPTS_DEF)"; exit 1; }
	@echo "power_sources: PASS, the committed sources lie on the straps of $(SCRIPTS_DEF)"

# A DEF with the first M7 strap of VDD removed must fail.
power_sources-negative:
	mkdir -p $(SOURCES_DIR)
	test -f $(SCRIPTS_DEF) || { echo "power_sources-negative: FAIL, no DEF $(SCRIPTS_DEF)"; exit 1; }
	awk '!done && / M7 [0-9]+ \+ SHAPE STRIPE/ { done = 1; next } { print }' $(SCRIPTS_DEF) \
	  > $(SOURCES_DIR)/negative.def
	$(PYTHON) scripts/power_sources.py $(SOURCES_DIR)/negative.def > $(SOURCES_DIR)/negative.toml
	@if cmp -s signoff/power_sources.toml $(SOURCES_DIR)/negative.toml; then \
	  echo "power_sources-negative: FAIL, the comparison accepted a missing strap"; exit 1; \
	else \
	  echo "power_sources-negative: PASS, the comparison rejected a missing strap"; \
	fi

# Slew on the pass-through crossing, review finding R10
BUS_SLEW_DIR = build/scripts/bus_slew
BUS_SLEW_RUN = SCRIPTS_ODB=$(SCRIPTS_ODB) FLOW_HOME=$(FLOW_HOME) $(SCRIPTS_RUN) scripts/bus_slew.tcl

bus_slew:
	mkdir -p $(BUS_SLEW_DIR)
	SCRIPTS_SPEF=$(SCRIPTS_SPEF) $(BUS_SLEW_RUN) 2>&1 | tee $(BUS_SLEW_DIR)/bus_slew.log
	@grep -q "^bus_slew: PASS" $(BUS_SLEW_DIR)/bus_slew.log

# A copy of the SPEF without the crossing nets must fail.
bus_slew-negative:
	mkdir -p $(BUS_SLEW_DIR)
	$(PYTHON) scripts/spef_without_nets.py --spef $(SCRIPTS_SPEF) --prefix 'u_passthru.stage1_q[' \
	  --out $(BUS_SLEW_DIR)/negative.spef
	@if SCRIPTS_SPEF=$(BUS_SLEW_DIR)/negative.spef $(BUS_SLEW_RUN) > $(BUS_SLEW_DIR)/negative.log 2>&1; then \
	  echo "bus_slew-negative: FAIL, the script passed a SPEF without the crossing nets"; exit 1; \
	elif grep "^bus_slew: FAIL, 144 of the 144 crossing nets have no parasitics" $(BUS_SLEW_DIR)/negative.log; then \
	  echo "bus_slew-negative: PASS, the script failed a SPEF without the crossing nets"; \
	else \
	  tail -1 $(BUS_SLEW_DIR)/negative.log; \
	  echo "bus_slew-negative: FAIL, the script stopped before reading the crossing nets"; exit 1; \
	fi

# Cells, flops and area by unit and class
# Not part of sign-off or CI. It reads the synthesized netlist, the final
# database and the stage databases beside it.
BREAKDOWN_DIR = build/scripts/cell_breakdown
BREAKDOWN_NETLIST ?= build/flow/1_synth.v
BREAKDOWN_RUN = BREAKDOWN_ODB=$(SCRIPTS_ODB) FLOW_HOME=$(FLOW_HOME) $(SCRIPTS_RUN) scripts/cell_breakdown.tcl

cell_breakdown:
	mkdir -p $(BREAKDOWN_DIR)
	BREAKDOWN_NETLIST=$(BREAKDOWN_NETLIST) BREAKDOWN_OUT=$(BREAKDOWN_DIR) $(BREAKDOWN_RUN) 2>&1 \
	  | grep -v "^\[INFO ODB" | tee $(BREAKDOWN_DIR)/cell_breakdown.log
	@grep -q "^cell_breakdown: PASS" $(BREAKDOWN_DIR)/cell_breakdown.log

# A copy of the netlist with one register moved out of every unit must fail.
cell_breakdown-negative:
	mkdir -p $(BREAKDOWN_DIR)/negative
	sed 's/\\u_acs\.best_valid\$$_/\\u_spare.best_valid$$_/' $(BREAKDOWN_NETLIST) > $(BREAKDOWN_DIR)/negative/1_synth.v
	@if BREAKDOWN_NETLIST=$(BREAKDOWN_DIR)/negative/1_synth.v BREAKDOWN_OUT=$(BREAKDOWN_DIR)/negative \
	    $(BREAKDOWN_RUN) > $(BREAKDOWN_DIR)/negative/cell_breakdown.log 2>&1; then \
	  echo "cell_breakdown-negative: FAIL, the breakdown accepted a register of no unit"; exit 1; \
	elif grep "^cell_breakdown: FAIL, cannot classify u_spare" $(BREAKDOWN_DIR)/negative/cell_breakdown.log; then \
	  echo "cell_breakdown-negative: PASS, the breakdown rejected a register of no unit"; \
	else \
	  tail -1 $(BREAKDOWN_DIR)/negative/cell_breakdown.log; \
	  echo "cell_breakdown-negative: FAIL, the breakdown stopped before classifying the cells"; exit 1; \
	fi

# Cross-check of the synthesis figures with the hierarchy kept
# It maps the flow's elaborated design again without flattening, which takes
# about three minutes, and compares each unit with the flat breakdown.
HIERARCHY_ORFS = build/flow/orfs
HIERARCHY_RUN = HIERARCHY_RTLIL=$(HIERARCHY_ORFS)/results/asap7/lakebed_det/taps$(TAPS)/1_1_yosys_canonicalize.rtlil \
	HIERARCHY_CONSTR=$(HIERARCHY_ORFS)/objects/asap7/lakebed_det/taps$(TAPS)/abc.constr \
	FLOW_HOME=$(FLOW_HOME) yosys -q -c scripts/cell_breakdown_hierarchy.tcl

cell_breakdown-hierarchy:
	mkdir -p $(BREAKDOWN_DIR)/hierarchy
	HIERARCHY_FLAT_UNITS=$(BREAKDOWN_DIR)/synthesis_units.tsv HIERARCHY_OUT=$(BREAKDOWN_DIR)/hierarchy \
	  $(HIERARCHY_RUN) 2>&1 | tee $(BREAKDOWN_DIR)/hierarchy/cell_breakdown_hierarchy.log
	@grep -q "^cell_breakdown_hierarchy: PASS" $(BREAKDOWN_DIR)/hierarchy/cell_breakdown_hierarchy.log

# A flat breakdown without the ACS row must fail before any mapping.
cell_breakdown-hierarchy-negative:
	mkdir -p $(BREAKDOWN_DIR)/hierarchy/negative
	grep -v "^det_acs" $(BREAKDOWN_DIR)/synthesis_units.tsv > $(BREAKDOWN_DIR)/hierarchy/negative/synthesis_units.tsv
	@if HIERARCHY_FLAT_UNITS=$(BREAKDOWN_DIR)/hierarchy/negative/synthesis_units.tsv \
	    HIERARCHY_OUT=$(BREAKDOWN_DIR)/hierarchy/negative $(HIERARCHY_RUN) \
	    > $(BREAKDOWN_DIR)/hierarchy/negative/cell_breakdown_hierarchy.log 2>&1; then \
	  echo "cell_breakdown_hierarchy-negative: FAIL, the cross-check accepted a breakdown without det_acs"; exit 1; \
	elif grep "^cell_breakdown_hierarchy: FAIL, .* has no row for det_acs" \
	    $(BREAKDOWN_DIR)/hierarchy/negative/cell_breakdown_hierarchy.log; then \
	  echo "cell_breakdown_hierarchy-negative: PASS, the cross-check rejected a breakdown without det_acs"; \
	else \
	  tail -1 $(BREAKDOWN_DIR)/hierarchy/negative/cell_breakdown_hierarchy.log; \
	  echo "cell_breakdown_hierarchy-negative: FAIL, the cross-check stopped before reading the breakdown"; exit 1; \
	fi

# Views timed in a top against the flat block
SCRIPTS_VIEWS ?= build/flow/views
TOP_TIMING_DIR = build/scripts/top_timing
TOP_TIMING_RUN = SCRIPTS_ODB=$(SCRIPTS_ODB) SCRIPTS_SPEF=$(SCRIPTS_SPEF) VIEWS_DIR=$(SCRIPTS_VIEWS) \
	FLOW_HOME=$(FLOW_HOME) THREADS=$(SCRIPTS_THREADS) scripts/top_timing.sh

top_timing:
	mkdir -p $(TOP_TIMING_DIR)
	TOP_TIMING_DIR=$(TOP_TIMING_DIR) $(TOP_TIMING_RUN) 2>&1 | tee $(TOP_TIMING_DIR)/top_timing.log
	@grep -q "^top_timing: PASS" $(TOP_TIMING_DIR)/top_timing.log

# The FF model given as the SS one must fail at SS, and so must the raw
# write_timing_model output, which carries no derate margin.
top_timing-negative:
	mkdir -p $(TOP_TIMING_DIR)/negative $(TOP_TIMING_DIR)/negative_raw
	@if TOP_TIMING_DIR=$(TOP_TIMING_DIR)/negative TOP_TIMING_CORNERS=ss TOP_TIMING_MODEL_SS=$(SCRIPTS_VIEWS)/lakebed_det_ff.lib \
	    TOP_TIMING_EARLY_MODEL_SS=$(SCRIPTS_VIEWS)/lakebed_det_ff_early.lib \
	    $(TOP_TIMING_RUN) > $(TOP_TIMING_DIR)/negative.log 2>&1; then \
	  echo "top_timing-negative: FAIL, the script passed the FF model at SS"; exit 1; \
	elif grep "^top_timing: FAIL, [0-9]* checks at ss differ from the flat block" $(TOP_TIMING_DIR)/negative.log; then \
	  echo "top_timing-negative: PASS, the script failed the FF model at SS"; \
	else \
	  tail -3 $(TOP_TIMING_DIR)/negative.log; \
	  echo "top_timing-negative: FAIL, the script stopped before comparing the groups"; exit 1; \
	fi
	@if TOP_TIMING_DIR=$(TOP_TIMING_DIR)/negative_raw TOP_TIMING_CORNERS=ss TOP_TIMING_MODEL_SS=$(SCRIPTS_VIEWS)/lakebed_det_ss_raw.lib \
	    TOP_TIMING_EARLY_MODEL_SS=$(SCRIPTS_VIEWS)/lakebed_det_ss_raw.lib \
	    $(TOP_TIMING_RUN) > $(TOP_TIMING_DIR)/negative_raw.log 2>&1; then \
	  echo "top_timing-negative: FAIL, the script passed the raw SS model"; exit 1; \
	elif grep "^top_timing: FAIL, [0-9]* checks at ss differ from the flat block" $(TOP_TIMING_DIR)/negative_raw.log; then \
	  grep "^top_timing: FAIL, ss .* better than" $(TOP_TIMING_DIR)/negative_raw.log | head -3; \
	  echo "top_timing-negative: PASS, the script failed the raw SS model"; \
	else \
	  tail -3 $(TOP_TIMING_DIR)/negative_raw.log; \
	  echo "top_timing-negative: FAIL, the script stopped before comparing the raw model"; exit 1; \
	fi

# Views timed with other drivers
# The models are calibrated for the driver of the limits. Each run here puts
# another driver on every input of both the flat block and the top, and
# tabulates what it does to each group. The differences are not judged, but
# every session must run and every group must be read.
.PHONY: top_timing_drivers top_timing_drivers-negative
TOP_TIMING_DRIVERS ?= INVx1_ASAP7_75t_R BUFx12_ASAP7_75t_R
TOP_TIMING_DRIVERS_LOG ?= build/scripts/top_timing_drivers.log

top_timing_drivers:
	mkdir -p $(dir $(TOP_TIMING_DRIVERS_LOG))
	@echo "Database $(SCRIPTS_ODB), parasitics $(SCRIPTS_SPEF), views $(SCRIPTS_VIEWS)" > $(TOP_TIMING_DRIVERS_LOG); \
	echo >> $(TOP_TIMING_DRIVERS_LOG); failed=0; \
	for driver in $(TOP_TIMING_DRIVERS); do \
	  run_dir=$(TOP_TIMING_DIR)_$$driver; \
	  mkdir -p $$run_dir; \
	  echo "top_timing_drivers: timing with $$driver in $$run_dir"; \
	  start=$$(date +%s); \
	  status=0; \
	  TOP_TIMING_DIR=$$run_dir TOP_TIMING_DRIVER=$$driver $(TOP_TIMING_RUN) 2>&1 | tee $$run_dir/top_timing.log || status=$$?; \
	  seconds=$$(($$(date +%s) - start)); \
	  echo "top_timing_drivers: $$driver took $$seconds s"; \
	  if [ $$status -eq 0 ] && tail -1 $$run_dir/top_timing.log | grep -q "^top_timing: MEASURED, "; then \
	    { cat $$run_dir/differences.txt; echo; echo "Run time $$seconds s"; echo; } >> $(TOP_TIMING_DRIVERS_LOG); \
	  else \
	    echo "top_timing_drivers: FAIL, the run with $$driver did not reach its table"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "top_timing_drivers: MEASURED, $(TOP_TIMING_DRIVERS) tabulated in $(TOP_TIMING_DRIVERS_LOG)"

# A driver that no library holds must stop the flat session and fail the
# target.
top_timing_drivers-negative:
	mkdir -p $(TOP_TIMING_DIR)_drivers_negative
	@if TOP_TIMING_CORNERS=ss $(MAKE) --no-print-directory top_timing_drivers TOP_TIMING_DRIVERS=BUFx99_ASAP7_75t_R \
	    TOP_TIMING_DRIVERS_LOG=$(TOP_TIMING_DIR)_drivers_negative/table.log \
	    > $(TOP_TIMING_DIR)_drivers_negative/negative.log 2>&1; then \
	  echo "top_timing_drivers-negative: FAIL, the target passed a driver that no library holds"; exit 1; \
	elif grep "^top_timing: FAIL, no lib cell BUFx99_ASAP7_75t_R" $(TOP_TIMING_DIR)_drivers_negative/negative.log && \
	    grep "^top_timing_drivers: FAIL, the run with BUFx99_ASAP7_75t_R" $(TOP_TIMING_DIR)_drivers_negative/negative.log; then \
	  echo "top_timing_drivers-negative: PASS, the target failed a driver that no library holds"; \
	else \
	  tail -3 $(TOP_TIMING_DIR)_drivers_negative/negative.log; \
	  echo "top_timing_drivers-negative: FAIL, the target did not name the missing driver"; exit 1; \
	fi

# Abstract pins and obstructions
LEF_CHECK_DIR = build/scripts/lef_check
LEF_CHECK_RUN = FLOW_HOME=$(FLOW_HOME) THREADS=1 openroad -no_init -no_splash -exit -threads 1 scripts/lef_check.tcl

lef_check:
	mkdir -p $(LEF_CHECK_DIR)
	LEF_FILE=$(SCRIPTS_VIEWS)/lakebed_det.lef $(LEF_CHECK_RUN) 2>&1 | tee $(LEF_CHECK_DIR)/lef_check.log
	@grep -q "^lef_check: PASS" $(LEF_CHECK_DIR)/lef_check.log

# A copy with smp_valid moved half a track, the M6 obstruction removed and
# rdb_in[0] buried under an M5 obstruction of its own shape must fail on all
# three.
lef_check-negative:
	mkdir -p $(LEF_CHECK_DIR)
	test -f $(SCRIPTS_VIEWS)/lakebed_det.lef || { echo "lef_check-negative: FAIL, no LEF"; exit 1; }
	awk '/^  PIN smp_valid$$/ { moving = 1 } \
	  moving && $$1 == "RECT" { $$3 += 0.024; $$5 += 0.024; moving = 0 } \
	  /^  PIN rdb_in\[0\]$$/ { burying = 1 } \
	  burying && $$1 == "RECT" { buried = $$0; burying = 0 } \
	  /^  OBS/ { blocked = 1 } \
	  blocked && /LAYER M6 ;/ { skip = 2 } \
	  skip > 0 { skip--; next } { print } \
	  blocked && /LAYER M5 ;/ { print buried }' $(SCRIPTS_VIEWS)/lakebed_det.lef > $(LEF_CHECK_DIR)/negative.lef
	@if LEF_FILE=$(LEF_CHECK_DIR)/negative.lef $(LEF_CHECK_RUN) > $(LEF_CHECK_DIR)/negative.log 2>&1; then \
	  echo "lef_check-negative: FAIL, the check passed a pin off its track, no M6 obstruction and a buried pin"; exit 1; \
	elif grep "^lef_check: FAIL, smp_valid .* is not on the west edge on a M4 track" $(LEF_CHECK_DIR)/negative.log && \
	    grep "^lef_check: FAIL, the M6 obstructions leave part of the die open" $(LEF_CHECK_DIR)/negative.log && \
	    grep "^lef_check: FAIL, rdb_in\[0\] is buried" $(LEF_CHECK_DIR)/negative.log; then \
	  echo "lef_check-negative: PASS, the check failed the pin off its track, the missing M6 obstruction and the buried pin"; \
	else \
	  tail -3 $(LEF_CHECK_DIR)/negative.log; \
	  echo "lef_check-negative: FAIL, the check did not name the three faults"; exit 1; \
	fi

# Abstract routed in a top
TOP_ROUTE_DIR = build/scripts/top_route
TOP_ROUTE_RUN = FLOW_HOME=$(FLOW_HOME) THREADS=$(SCRIPTS_THREADS) scripts/top_route.sh

top_route:
	mkdir -p $(TOP_ROUTE_DIR)
	ROUTE_LEF=$(SCRIPTS_VIEWS)/lakebed_det.lef RUN_DIR=$(TOP_ROUTE_DIR) $(TOP_ROUTE_RUN) 2>&1 | tee $(TOP_ROUTE_DIR)/top_route.log
	@grep -q "^top_route: PASS" $(TOP_ROUTE_DIR)/top_route.log

# A copy of the abstract with the cut-out of rdb_in[0] obstructed again on M5
# must fail on that pin or its net. The routed top of top_route with the
# driver of rdb_in[0] moved 1 um west must fail on its net, and a top with
# the drivers of rdb_in[0] and rdb_in[1] stacked must fail on the two cells.
top_route-negative:
	mkdir -p $(TOP_ROUTE_DIR)/negative
	test -f $(SCRIPTS_VIEWS)/lakebed_det.lef || { echo "top_route-negative: FAIL, no LEF"; exit 1; }
	awk '/^  PIN rdb_in\[0\]$$/ { burying = 1 } \
	  burying && $$1 == "RECT" { buried = sprintf("     RECT  %.3f %.3f %.3f %s ;", $$2 - 0.072, $$3 - 0.072, $$4 + 0.072, $$5); burying = 0 } \
	  /^  OBS/ { blocked = 1 } { print } \
	  blocked && /LAYER M5 ;/ { print buried }' $(SCRIPTS_VIEWS)/lakebed_det.lef > $(TOP_ROUTE_DIR)/negative/lakebed_det.lef
	@if ROUTE_LEF=$(TOP_ROUTE_DIR)/negative/lakebed_det.lef RUN_DIR=$(TOP_ROUTE_DIR)/negative $(TOP_ROUTE_RUN) \
	    > $(TOP_ROUTE_DIR)/negative.log 2>&1; then \
	  echo "top_route-negative: FAIL, the top routed to a buried pin"; exit 1; \
	elif grep "^top_route: FAIL, .*\(u_block/rdb_in\[0\]\|net rdb_in_0_ \)" $(TOP_ROUTE_DIR)/negative.log; then \
	  echo "top_route-negative: PASS, the top failed on the buried pin rdb_in[0]"; \
	else \
	  tail -3 $(TOP_ROUTE_DIR)/negative.log; \
	  echo "top_route-negative: FAIL, the top did not name the buried pin"; exit 1; \
	fi
	test -f $(TOP_ROUTE_DIR)/lakebed_top.odb || { echo "top_route-negative: FAIL, no routed top, run top_route first"; exit 1; }
	{ echo "source flow/settings.tcl"; \
	  echo "read_db $(TOP_ROUTE_DIR)/lakebed_top.odb"; \
	  echo "set cell [[ord::get_db_block] findInst driver_rdb_in_0_]"; \
	  echo "lassign [\$$cell getLocation] x y"; \
	  echo "\$$cell setLocation [expr {\$$x - 1000}] \$$y"; \
	  echo "source scripts/top_route_check.tcl"; } > $(TOP_ROUTE_DIR)/negative/moved_driver.tcl
	@if RUN_DIR=$(TOP_ROUTE_DIR) FLOW_HOME=$(FLOW_HOME) THREADS=1 $(SCRIPTS_RUN) $(TOP_ROUTE_DIR)/negative/moved_driver.tcl \
	    > $(TOP_ROUTE_DIR)/negative/moved_driver.log 2>&1; then \
	  echo "top_route-negative: FAIL, the check passed a driver moved off its wire"; exit 1; \
	elif grep "^top_route: FAIL, net rdb_in_0_ is open" $(TOP_ROUTE_DIR)/negative/moved_driver.log; then \
	  echo "top_route-negative: PASS, the check failed the net of the moved driver"; \
	else \
	  tail -3 $(TOP_ROUTE_DIR)/negative/moved_driver.log; \
	  echo "top_route-negative: FAIL, the check stopped before tracing the nets"; exit 1; \
	fi
	@if TOP_ROUTE_STACK="driver_rdb_in_0_ driver_rdb_in_1_" ROUTE_LEF=$(SCRIPTS_VIEWS)/lakebed_det.lef \
	    RUN_DIR=$(TOP_ROUTE_DIR)/negative/stacked $(TOP_ROUTE_RUN) > $(TOP_ROUTE_DIR)/negative/stacked.log 2>&1; then \
	  echo "top_route-negative: FAIL, the top passed with two cells stacked"; exit 1; \
	elif grep "^top_route: FAIL, driver_rdb_in_[01]_ and driver_rdb_in_[01]_ overlap" $(TOP_ROUTE_DIR)/negative/stacked.log; then \
	  grep "^top_route: FAIL, [1-9][0-9]* DRC markers" $(TOP_ROUTE_DIR)/negative/stacked.log || true; \
	  echo "top_route-negative: PASS, the top failed on two stacked cells"; \
	else \
	  tail -3 $(TOP_ROUTE_DIR)/negative/stacked.log; \
	  echo "top_route-negative: FAIL, the top did not name the two stacked cells"; exit 1; \
	fi

# Final layout against the last release
# The GDS carries the date it was streamed, so it is compared by a digest
# with its dates zeroed. The DEF carries none.
SCRIPTS_GDS ?= build/flow/7_eco.gds
LAYOUT_REFERENCE = runs/layout_1_2.sha256
LAYOUT_DIR = build/scripts/layout_compare
LAYOUT_RUN = LAYOUT_REFERENCE=$(LAYOUT_REFERENCE) PYTHON=$(PYTHON) scripts/layout_compare.sh

layout_compare:
	$(LAYOUT_RUN) $(SCRIPTS_DEF) $(SCRIPTS_GDS)

# Write the checksums of a build's final layout in the reference's format
layout_digest:
	mkdir -p $(LAYOUT_DIR)
	test -f $(SCRIPTS_DEF) && test -f $(SCRIPTS_GDS) || { echo "layout_digest: FAIL, no DEF or GDS"; exit 1; }
	{ echo "# Final layout of the build of $$(git rev-parse --short HEAD)"; \
	  echo "# def: SHA-256 of 7_eco.def"; \
	  echo "# gds: SHA-256 of 7_eco.gds by scripts/gds_digest.py, with the dates of its BGNLIB and BGNSTR records zeroed"; \
	  echo "def $$(sha256sum $(SCRIPTS_DEF) | cut -d' ' -f1)"; \
	  echo "gds $$($(PYTHON) scripts/gds_digest.py $(SCRIPTS_GDS) | cut -d' ' -f1)"; } > $(LAYOUT_DIR)/layout.sha256
	cat $(LAYOUT_DIR)/layout.sha256

# A DEF with one cell moved by 1 nm and a GDS with one coordinate moved by
# one database unit must both fail.
layout_compare-negative:
	mkdir -p $(LAYOUT_DIR)
	test -f $(SCRIPTS_DEF) && test -f $(SCRIPTS_GDS) || { echo "layout_compare-negative: FAIL, no DEF or GDS"; exit 1; }
	awk '!done && match($$0, /PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 9, RLENGTH - 10); \
	  $$0 = substr($$0, 1, RSTART + 8) (x + 1) substr($$0, RSTART + RLENGTH - 1); done = 1 } { print }' \
	  $(SCRIPTS_DEF) > $(LAYOUT_DIR)/negative.def
	$(PYTHON) scripts/gds_digest.py --nudge $(LAYOUT_DIR)/negative.gds $(SCRIPTS_GDS)
	@if $(LAYOUT_RUN) $(LAYOUT_DIR)/negative.def $(SCRIPTS_GDS) > $(LAYOUT_DIR)/negative_def.log 2>&1; then \
	  echo "layout_compare-negative: FAIL, the comparison accepted a changed DEF"; exit 1; \
	elif ! grep "^layout_compare: FAIL, the DEF" $(LAYOUT_DIR)/negative_def.log; then \
	  tail -2 $(LAYOUT_DIR)/negative_def.log; echo "layout_compare-negative: FAIL, no DEF finding"; exit 1; \
	elif $(LAYOUT_RUN) $(SCRIPTS_DEF) $(LAYOUT_DIR)/negative.gds > $(LAYOUT_DIR)/negative_gds.log 2>&1; then \
	  echo "layout_compare-negative: FAIL, the comparison accepted a changed GDS"; exit 1; \
	elif ! grep "^layout_compare: FAIL, the GDS" $(LAYOUT_DIR)/negative_gds.log; then \
	  tail -2 $(LAYOUT_DIR)/negative_gds.log; echo "layout_compare-negative: FAIL, no GDS finding"; exit 1; \
	else \
	  echo "layout_compare-negative: PASS, the comparison rejected a changed DEF and a changed GDS"; \
	fi
