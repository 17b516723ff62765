# cma build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD := build/cma
LOGS := $(BUILD)/logs

include tools/tools.mk
-include model/model.mk
.DEFAULT_GOAL := all

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS := $(foreach sram,$(SRAMS),$(BUILD)/lef/$(sram).lef)
MACRO_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_TT_1p8V_25C.lib)

# Cells barred from synthesis and layout: the kit update's banned cells, the other low-power
# and probe cells, and the enable flops, whose scan twins the flow does not use
DONT_USE_CELLS := \
    sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__clkdlybuf4s* \
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_1 \
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf*

# Design
SDC_FILES := constraints/cma.sdc constraints/cma_func.sdc constraints/cma_shift.sdc
SYNTH_UNITS ?= cma_ingest cma_pair_generator cma_crossbar cma_bank_slice cma_singles_slice cma_readout cma_register_block
RTL_LIST ?= $(BUILD)/synth/rtl.f
RTL_FILES = $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' || ls rtl/*_pkg.sv rtl/*.sv 2>/dev/null | awk '!seen[$$0]++')

# The speed grade's settings, which the flow scripts read: the constraints' name, the chain heads'
# rule, the extraction rules and the tracks; the released levels keep these defaults
SDC_NAME ?= cma
SCAN_HEADS ?= released
TRACKS_SCRIPT ?= $(PLATFORM_DIR)/make_tracks.tcl
CORE_WIDTH_UM ?=
PINS_FROM_DEF ?=
LEVEL_SETTINGS ?=
PIN_ORDER_DEF ?=

export THREADS PLATFORM_DIR SLOW_LIB FAST_LIB TECH_LEF CELL_LEF MACRO_LEFS MACRO_LIBS DONT_USE_CELLS SYNTH_UNITS RTL_LIST
export SDC_NAME SCAN_HEADS TRACKS_SCRIPT RC_RULES_DIR CORE_WIDTH_UM PINS_FROM_DEF LEVEL_SETTINGS PIN_ORDER_DEF
export BUILD_DIR := $(BUILD)

# Stage results
NETLIST := $(BUILD)/synth/cma.synth.v
FLOORPLAN_DB := $(BUILD)/floorplan/cma.odb
PLACE_DB := $(BUILD)/place/cma.odb
PLACE_DEF := $(BUILD)/place/cma.def
CTS_DB := $(BUILD)/cts/cma.odb
ROUTE_DB := $(BUILD)/route/cma.odb
FINAL_DIR := $(BUILD)/final
FINAL_GDS := $(FINAL_DIR)/cma.gds

# Stage inputs, hashed by content
SYNTH_INPUTS = $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(MACRO_LIBS)
FLOORPLAN_INPUTS = $(NETLIST) $(MACRO_LEFS) $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl tools/tools.mk $(PINS_FROM_DEF) $(LEVEL_SETTINGS) $(PIN_ORDER_DEF)
PLACE_INPUTS = $(FLOORPLAN_DB) $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/scan.tcl tools/tools.mk
TIMING_INPUTS = $(PLACE_DB) $(SDC_FILES) flow/setup.tcl flow/report.tcl tools/tools.mk
CTS_INPUTS = $(PLACE_DB) $(FAST_LIB) $(SDC_FILES) flow/corners.tcl flow/cts.tcl tools/tools.mk $(LEVEL_SETTINGS)
ROUTE_INPUTS = $(CTS_DB) $(FAST_LIB) $(SDC_FILES) flow/corners.tcl flow/route.tcl tools/tools.mk
FINISH_INPUTS = $(ROUTE_DB) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS) flow/gds.py tools/tools.mk
# A speed grade's own settings join the stage hashes; the released levels have none
GRADE_SETTINGS = $(if $(filter-out cma,$(SDC_NAME)),$(SDC_NAME) $(SCAN_HEADS) $(CORE_WIDTH_UM) $(PINS_FROM_DEF))$(if $(LEVEL_SETTINGS),$(LEVEL_SETTINGS) $(PIN_ORDER_DEF))
SETTINGS = $(THREADS) $(SLOW_LIB) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(DONT_USE_CELLS) $(SYNTH_UNITS)$(if $(GRADE_SETTINGS), $(GRADE_SETTINGS))

.PHONY: all synth floorplan place timing cts route finish pictures picture early check-floorplan check-floorplan-fault ci tool-check clean FORCE
all: finish

# Write a stamp whose content is the hash of its inputs; its date moves only when that content changes
define stamp
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS)$(if $(2), $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(LOGS):
	@mkdir -p $@

# Run-time copies of the SRAM Liberty without the 0.04 ns slew limit on address and mask pins,
# which no cell meets; the SDC holds those pins to its own limit
$(BUILD)/lib/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@
	@if grep -q 'max_transition *: *0\.04' $@; then echo "error: slew limit left in $@"; exit 1; fi

# Run-time copies of the SRAM LEFs with a gate area on every input pin, which the kit's LEFs lack,
# so that antenna checks and repairs see the nets into the macros
$(BUILD)/lef/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
	@if [ $$(grep -c 'ANTENNAGATEAREA' $@) -ne $$(grep -c 'DIRECTION INPUT' $@) ]; then echo "error: input pins without a gate area in $@"; exit 1; fi

# Synthesis
$(BUILD)/synth/rtl.f: FORCE
	@mkdir -p $(@D)
	@files="$(RTL_FILES)"; if [ -z "$$files" ]; then echo "error: no RTL in design.json or rtl/"; exit 1; fi; \
	printf '%s\n' $$files > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth/inputs.sha: $(RTL_LIST) $(MACRO_LIBS) $(MACRO_LEFS) FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(NETLIST): $(BUILD)/synth/inputs.sha | $(LOGS)
	@echo "synthesis: $(SYNTH) on $$(wc -l < $(RTL_LIST)) files, log $(LOGS)/synth.log"
	@start=$$(date +%s); \
	SYNTH_DIR=$(@D) $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }; \
	if grep -F '$(SYNTH_FATAL)' $(LOGS)/synth.log; then echo "error: constraints failed in synthesis"; rm -f $@; exit 1; fi; \
	echo "synthesis: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/synth.time
	tclsh flow/count_cells.tcl $@ $(CELL_LEF) $(MACRO_LEFS) > $(@D)/cells_by_unit.txt
	@cat $(@D)/cells_by_unit.txt

synth: $(NETLIST)

# Floorplan: outline, macros, taps, pins, grid and scan flops
$(BUILD)/floorplan/inputs.sha: $(NETLIST) $(MACRO_LEFS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha $(MACRO_LIBS) $(MACRO_LEFS) | $(LOGS)
	@mkdir -p $(@D)
	@echo "floorplan: log $(LOGS)/floorplan.log"
	@start=$$(date +%s); \
	$(PNR_RUN) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -30 $(LOGS)/floorplan.log; exit 1; }; \
	echo "floorplan: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/floorplan.time

floorplan: $(FLOORPLAN_DB)

# Checks of the floorplan and scan targets on the placed design, written apart from the flow
FLOORPLAN_CHECK := tests/check_floorplan.tcl
FLOORPLAN_CHECK_RUN = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" $(VIEWER_RUN) $(FLOORPLAN_CHECK)
check-floorplan: $(PLACE_DB)
	FLOORPLAN_DEF=$(BUILD)/floorplan/cma.def PLACED_DEF=$(PLACE_DEF) $(FLOORPLAN_CHECK_RUN) 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E '^(FAIL|INFO|check_floorplan)'

# Show that the check fails on a layout with one macro turned the wrong way
check-floorplan-fault: $(PLACE_DB)
	@mkdir -p $(BUILD)/fault
	sed -f tests/cases/floorplan_turned_macro.sed $(PLACE_DEF) > $(BUILD)/fault/turned_macro.def
	@if FLOORPLAN_DEF=$(BUILD)/floorplan/cma.def PLACED_DEF=$(BUILD)/fault/turned_macro.def $(FLOORPLAN_CHECK_RUN) > $(LOGS)/check_floorplan_fault.log 2>&1; then \
	    echo "error: the floorplan check passed a turned macro"; exit 1; fi
	@grep '^FAIL macro_orientation' $(LOGS)/check_floorplan_fault.log || { echo "error: the floorplan check failed for another reason"; tail -5 $(LOGS)/check_floorplan_fault.log; exit 1; }
	@echo "check-floorplan-fault: the turned macro was caught"

# Placement: scan stitching, timing-driven placement, repair and legalization
$(BUILD)/place/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(PLACE_DB): $(BUILD)/place/inputs.sha | $(LOGS)
	@mkdir -p $(@D)
	@echo "placement: log $(LOGS)/place.log"
	@start=$$(date +%s); \
	$(PNR_RUN) -log $(LOGS)/place.log flow/place.tcl > /dev/null || { tail -30 $(LOGS)/place.log; exit 1; }; \
	echo "placement: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/place.time

# Placed timing in both modes, which also fails on gaps in the constraints
$(BUILD)/place/timing.sha: $(PLACE_DB) FORCE
	$(call stamp,$(TIMING_INPUTS))

$(BUILD)/place/timing.txt: $(BUILD)/place/timing.sha | $(LOGS)
	@for mode in func shift; do \
	    echo "timing: $$mode, log $(LOGS)/timing_$$mode.log"; \
	    SDC_MODE=$$mode $(PNR_RUN) -log $(LOGS)/timing_$$mode.log flow/report.tcl > /dev/null \
	        || { tail -30 $(LOGS)/timing_$$mode.log; exit 1; }; \
	done
	@grep -h '^timing:' $(LOGS)/timing_func.log $(LOGS)/timing_shift.log | tee $@

timing: $(BUILD)/place/timing.txt
place: $(BUILD)/place/timing.txt

# Clock tree: the trunk along the band, branches below it, and repair in both modes at both corners
$(BUILD)/cts/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(CTS_INPUTS))

$(CTS_DB): $(BUILD)/cts/inputs.sha | $(LOGS)
	@mkdir -p $(@D)
	@echo "clock tree: log $(LOGS)/cts.log"
	@start=$$(date +%s); \
	$(PNR_RUN) -log $(LOGS)/cts.log flow/cts.tcl > /dev/null || { tail -30 $(LOGS)/cts.log; exit 1; }; \
	echo "clock tree: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/cts.time
	@grep -h '^cts' $(LOGS)/cts.log

cts: $(CTS_DB)

# Routing: global route, repair, antennas, detailed route on met1 to met4 and fill
$(BUILD)/route/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(ROUTE_DB): $(BUILD)/route/inputs.sha | $(LOGS)
	@mkdir -p $(@D)
	@echo "routing: log $(LOGS)/route.log"
	@start=$$(date +%s); \
	$(PNR_RUN) -log $(LOGS)/route.log flow/route.tcl > /dev/null || { tail -30 $(LOGS)/route.log; exit 1; }; \
	echo "routing: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/route.time
	@grep -h '^route' $(LOGS)/route.log

route: $(ROUTE_DB)

# Layout: the routed DEF and netlist, and the GDS merged from the cells' and SRAMs' layouts
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
LAYER_TECH := $(PLATFORM_DIR)/sky130hd.lyt

$(FINAL_DIR)/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(FINISH_INPUTS))

$(FINAL_GDS): $(FINAL_DIR)/inputs.sha | $(LOGS)
	@mkdir -p $(@D)
	cp $(BUILD)/route/cma.def $(FINAL_DIR)/cma.def
	cp $(BUILD)/route/cma.v $(FINAL_DIR)/cma.v
	@echo "layout: log $(LOGS)/gds.log"
	@start=$$(date +%s); \
	$(GDS_RUN) -rd design=$(FINAL_DIR)/cma.def -rd tech=$(LAYER_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))" -rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd out=$(FINAL_DIR)/cma.new.gds \
	    > $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }; \
	mv $(FINAL_DIR)/cma.new.gds $@; \
	echo "layout: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/gds.time

finish: $(FINAL_GDS) pictures

# Pictures of the routed layout: all nets, and the clock nets alone
pictures: $(FINAL_DIR)/cma.png $(FINAL_DIR)/cma_clock.png

$(FINAL_DIR)/cma.png: $(FINAL_GDS) flow/picture.tcl | $(LOGS)
	IMAGE=$@ DEF_FILE=$(FINAL_DIR)/cma.def $(VIEWER_RUN) -log $(LOGS)/picture_final.log flow/picture.tcl > /dev/null

$(FINAL_DIR)/cma_clock.png: $(FINAL_GDS) flow/picture.tcl | $(LOGS)
	IMAGE=$@ DEF_FILE=$(FINAL_DIR)/cma.def NETS=clock $(VIEWER_RUN) -log $(LOGS)/picture_clock.log flow/picture.tcl > /dev/null

# Equivalence of the placed netlist to the RTL
PLACE_NETLIST := $(BUILD)/place/cma.v
EQUIV_NETLIST ?= $(PLACE_NETLIST)
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_INPUTS = $(EQUIV_NETLIST) $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null) $(MACRO_LIBS) $(EQUIV_FILES) tools/tools.mk

.PHONY: equiv
equiv: $(EQUIV_DIR)/result.txt

$(EQUIV_DIR)/inputs.sha: $(PLACE_DB) $(RTL_LIST) $(MACRO_LIBS) FORCE
	$(call stamp,$(EQUIV_INPUTS))

$(EQUIV_DIR)/result.txt: $(EQUIV_DIR)/inputs.sha
	@$(EQUIV_RUN) $(EQUIV_NETLIST) $(@D) $(@D)/excerpt.log

# Picture of the placed layout
picture: $(BUILD)/place/cma.png

$(BUILD)/place/cma.png: $(PLACE_DB) flow/picture.tcl | $(LOGS)
	IMAGE=$@ DEF_FILE=$(PLACE_DEF) $(VIEWER_RUN) -log $(LOGS)/picture.log flow/picture.tcl > /dev/null

# Small copies of the layout pictures for the README and the run records
runs/place.png: $(BUILD)/place/cma.png
	convert $< -resize 50% $@

runs/final.png: $(FINAL_DIR)/cma.png
	convert $< -resize 50% $@

runs/clock.png: $(FINAL_DIR)/cma_clock.png
	convert $< -resize 50% $@

# Constraints and taps of the placed layout against the specification
early: $(PLACE_DB)
	signoff run signoff/cma.toml -j $(THREADS) --early $(PLACE_DEF) --out build/signoff/cma.early 2>&1 | tee $(LOGS)/early.log

# Own checks of the final layout, beside sign-off: scan shift through every chain, known control
# outputs after reset, and the insertion delay of the clock tree at three corners
CHECK_THREADS ?= 4
CHECK_DIR ?= $(BUILD)/checks
CHECK_NETLIST ?= $(FINAL_DIR)/cma.v
CHECK_DEF ?= $(FINAL_DIR)/cma.def
TALLY := python3 tests/tally.py
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS = +define+FUNCTIONAL +define+UNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
    $(wildcard tb/models/*.v)

.PHONY: own-checks check-scan check-scan-fault check-xprop check-xprop-fault check-clocks check-clocks-fault check-clocks-skew-fault
own-checks:
	@failed=""; \
	for check in check-scan check-xprop check-clocks; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi

# Scan shift in Verilator, with chain lengths traced in the netlist
# The model is compiled without optimization, which takes about a minute against seven, and the
# shift itself runs in under a second either way.
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_FAULT_DIR := $(CHECK_DIR)/scan_fault
SCAN_BUILD = verilator --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' --Mdir $(1)/obj --top-module scan_tb -o scan_tb \
    +incdir+$(1) tests/scan_tb.sv $(1)/cma.v $(CELL_MODELS) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
SCAN_SHIFT = $(1)/obj/scan_tb +verilator+rand+reset+2 +verilator+seed+1

check-scan:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(TALLY) check-scan --log $(SCAN_DIR)/check.log --stop --expect 8 \
	    "chains=python3 tests/scan_chains.py $(CHECK_NETLIST) --lengths $(SCAN_DIR)/scan_chains.svh --logic $(SCAN_DIR)/cma.v" \
	    "build=$(call SCAN_BUILD,$(SCAN_DIR))" "shift=$(call SCAN_SHIFT,$(SCAN_DIR))"

# Show that the shift fails on a netlist with one chain cut, against the lengths of the whole netlist
check-scan-fault:
	@rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	sed -f tests/cases/scan_cut_link.sed $(CHECK_NETLIST) > $(SCAN_FAULT_DIR)/cut.v
	@if cmp -s $(CHECK_NETLIST) $(SCAN_FAULT_DIR)/cut.v; then echo "error: the cut changed nothing"; exit 1; fi
	@if $(TALLY) check-scan-fault --log $(SCAN_FAULT_DIR)/check.log --stop --expect 8 \
	    "chains=python3 tests/scan_chains.py $(CHECK_NETLIST) --lengths $(SCAN_FAULT_DIR)/scan_chains.svh" \
	    "cut=python3 tests/scan_chains.py $(SCAN_FAULT_DIR)/cut.v --logic $(SCAN_FAULT_DIR)/cma.v" \
	    "build=$(call SCAN_BUILD,$(SCAN_FAULT_DIR))" "shift=$(call SCAN_SHIFT,$(SCAN_FAULT_DIR))" \
	    > $(SCAN_FAULT_DIR)/output.log 2>&1; then \
	    echo "error: the scan check passed a cut chain"; exit 1; fi
	@grep '^shift: FAIL chain' $(SCAN_FAULT_DIR)/output.log || { echo "error: the scan check failed for another reason"; tail -5 $(SCAN_FAULT_DIR)/output.log; exit 1; }
	@echo "check-scan-fault: the cut chain was caught"

# Four-state runs of the RTL and the final netlist from X through both resets
XPROP_DIR := $(CHECK_DIR)/xprop
XPROP_FAULT_DIR := $(CHECK_DIR)/xprop_fault
XPROP_RUN = $(call SIM_FOUR_STATE,$(1),xprop_tb,$(CHECK_THREADS)) +label=$(2)

check-xprop:
	@rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(RTL_FILES) $(CELL_MODELS) tests/xprop_tb.sv > $(XPROP_DIR)/rtl.f
	@printf '%s\n' $(XPROP_DIR)/cma.v $(CELL_MODELS) tests/xprop_tb.sv > $(XPROP_DIR)/netlist.f
	$(TALLY) check-xprop --log $(XPROP_DIR)/check.log --expect 10 --hide ': warning' \
	    "rtl=$(call XPROP_RUN,$(XPROP_DIR)/rtl.f,rtl)" \
	    "logic=python3 tests/scan_chains.py $(CHECK_NETLIST) --logic $(XPROP_DIR)/cma.v" \
	    "netlist=$(call XPROP_RUN,$(XPROP_DIR)/netlist.f,netlist)"

# Show that the run fails on an RTL copy in which rdo_last has lost its reset
check-xprop-fault:
	@rm -rf $(XPROP_FAULT_DIR) && mkdir -p $(XPROP_FAULT_DIR)/rtl
	cp $(RTL_FILES) $(XPROP_FAULT_DIR)/rtl/
	sed -i -f tests/cases/xprop_rdo_last_reset.sed $(XPROP_FAULT_DIR)/rtl/*.sv
	@changed=$$(for file in $(RTL_FILES); do cmp -s $$file $(XPROP_FAULT_DIR)/rtl/$$(basename $$file) || echo $$file; done); \
	if [ -z "$$changed" ]; then echo "error: the edit changed nothing"; exit 1; fi; echo "changed: $$changed"
	@printf '%s\n' $(addprefix $(XPROP_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES))) $(CELL_MODELS) tests/xprop_tb.sv > $(XPROP_FAULT_DIR)/rtl.f
	@if $(TALLY) check-xprop-fault --log $(XPROP_FAULT_DIR)/check.log --expect 5 \
	    "rtl=$(call XPROP_RUN,$(XPROP_FAULT_DIR)/rtl.f,rtl)" > $(XPROP_FAULT_DIR)/output.log 2>&1; then \
	    echo "error: the unknown check passed an unreset rdo_last"; exit 1; fi
	@grep '^rtl: FAIL rtl rdo_last' $(XPROP_FAULT_DIR)/output.log || { echo "error: the unknown check failed for another reason"; tail -5 $(XPROP_FAULT_DIR)/output.log; exit 1; }
	@echo "check-xprop-fault: the missing reset was caught"

# Clock insertion delay at the slow, typical and fast corners, one session each
CLOCK_DIR := $(CHECK_DIR)/clocks
CLOCK_FAULT_DIR := $(CHECK_DIR)/clocks_fault
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
CHECK_LIB_DIR ?= $(CELL_LIB_DIR)
CHECK_RULES_DIR ?= $(RC_RULES_DIR)
CHECK_TECH_LEF ?= $(TECH_LEF)
CHECK_CELL_LEF ?= $(CELL_LEF)
CHECK_SDC ?= constraints/cma_func.sdc
CLOCK_PART = "$(1)=CORNER=$(1) CHECK_SDC=$(CHECK_SDC) LIBERTY=$(CHECK_LIB_DIR)/sky130_fd_sc_hd__$(2).lib \
    RC_RULES=$(CHECK_RULES_DIR)/rules.openrcx.sky130A.$(3).calibre ROUTED_DEF=$(4) SPEF=$(5)/$(1).spef \
    TECH_LEF=$(CHECK_TECH_LEF) CELL_LEF=$(CHECK_CELL_LEF) \
    $(VIEWER) -exit -no_init -no_splash -threads 1 -log $(5)/$(1).log tests/check_clocks.tcl"

check-clocks:
	@rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	$(TALLY) check-clocks --log $(CLOCK_DIR)/check.log --jobs 3 --expect 12 --hide '^\[INFO ' \
	    $(call CLOCK_PART,slow,ss_100C_1v60,max,$(CHECK_DEF),$(CLOCK_DIR)) \
	    $(call CLOCK_PART,typical,tt_025C_1v80,nom,$(CHECK_DEF),$(CLOCK_DIR)) \
	    $(call CLOCK_PART,fast,ff_n40C_1v95,min,$(CHECK_DEF),$(CLOCK_DIR))

# Show that the slow corner fails on a layout with two delay cells in front of one SRAM clock pin
# The kit update has no delay cells, so the ECO's case is a chain of ten of the weakest buffers.
CLOCK_FAULT_CASE ?= tests/cases/clocks_sram_delay.sed
CLOCK_FAULT_LINES ?= 5
check-clocks-fault:
	@rm -rf $(CLOCK_FAULT_DIR) && mkdir -p $(CLOCK_FAULT_DIR)
	sed -f $(CLOCK_FAULT_CASE) $(CHECK_DEF) > $(CLOCK_FAULT_DIR)/cma.def
	@if [ $$(grep -c fault_delay $(CLOCK_FAULT_DIR)/cma.def) -ne $(CLOCK_FAULT_LINES) ]; then echo "error: the delay cells were not inserted"; exit 1; fi
	@if $(TALLY) check-clocks-fault --log $(CLOCK_FAULT_DIR)/check.log --expect 4 \
	    $(call CLOCK_PART,slow,ss_100C_1v60,max,$(CLOCK_FAULT_DIR)/cma.def,$(CLOCK_FAULT_DIR)) \
	    > $(CLOCK_FAULT_DIR)/output.log 2>&1; then \
	    echo "error: the clock check passed a delayed SRAM clock"; exit 1; fi
	@grep '^slow: FAIL slow insertion_delay' $(CLOCK_FAULT_DIR)/output.log || { echo "error: the clock check failed for another reason"; tail -5 $(CLOCK_FAULT_DIR)/output.log; exit 1; }
	@echo "check-clocks-fault: the delayed SRAM clock was caught"

# Show that the slow corner fails on a layout with four buffers in front of the clock pin of one
# port register, the tag_ready register
CLOCK_SKEW_FAULT_DIR := $(CHECK_DIR)/clocks_skew_fault
check-clocks-skew-fault:
	@rm -rf $(CLOCK_SKEW_FAULT_DIR) && mkdir -p $(CLOCK_SKEW_FAULT_DIR)
	sed -f tests/cases/clocks_port_buffers.sed $(CHECK_DEF) > $(CLOCK_SKEW_FAULT_DIR)/cma.def
	@if [ $$(grep -c fault_delay $(CLOCK_SKEW_FAULT_DIR)/cma.def) -ne 9 ]; then echo "error: the buffers were not inserted"; exit 1; fi
	@if $(TALLY) check-clocks-skew-fault --log $(CLOCK_SKEW_FAULT_DIR)/check.log --expect 4 \
	    $(call CLOCK_PART,slow,ss_100C_1v60,max,$(CLOCK_SKEW_FAULT_DIR)/cma.def,$(CLOCK_SKEW_FAULT_DIR)) \
	    > $(CLOCK_SKEW_FAULT_DIR)/output.log 2>&1; then \
	    echo "error: the clock check passed a delayed port register"; exit 1; fi
	@grep '^slow: FAIL slow port_skew' $(CLOCK_SKEW_FAULT_DIR)/output.log || { echo "error: the clock check failed for another reason"; tail -5 $(CLOCK_SKEW_FAULT_DIR)/output.log; exit 1; }
	@echo "check-clocks-skew-fault: the delayed port register was caught"

# Kit update: run-time copies of the kit's views with the banned cells taken out and 15% more wire
# capacitance on met1 to met3, read by the ECO and its sign-off; the installed kit is only read
KIT_DIR := $(BUILD)/kit
KIT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_BANNED := \
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 \
    sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1 \
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_1 \
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2 \
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2 \
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_1 \
    sky130_fd_sc_hd__lpflow_clkbufkapwr_1 sky130_fd_sc_hd__lpflow_clkinvkapwr_1
KIT_LAYERS := met1 met2 met3
KIT_SCALE := 1.15
KIT_VIEWS := --liberty $(foreach corner,$(KIT_CORNERS),$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) \
    --cell-lef $(CELL_LEF) --tech-lef $(TECH_LEF) --rc-script $(PLATFORM_DIR)/setRC.tcl \
    --rules $(foreach rc,max nom min,$(RC_RULES_DIR)/rules.openrcx.sky130A.$(rc).calibre)
KIT_UPDATE = python3 flow/kit_update.py --out $(1) $(KIT_VIEWS) --banned $(2) --layers $(KIT_LAYERS) --scale $(3)
KIT_CHECK = python3 tests/check_kit.py --kit $(1) $(KIT_VIEWS)
KIT_SETTINGS := $(KIT_BANNED) $(KIT_LAYERS) $(KIT_SCALE) $(KIT_VIEWS)
KIT_STAMP := $(KIT_DIR)/update.txt

.PHONY: kit check-kit check-kit-fault
kit: $(KIT_STAMP)

$(KIT_DIR)/inputs.sha: FORCE
	$(call stamp,flow/kit_update.py,$(KIT_SETTINGS))

$(KIT_STAMP): $(KIT_DIR)/inputs.sha | $(LOGS)
	@echo "kit update: copies in $(KIT_DIR), log $(LOGS)/kit.log"
	@$(call KIT_UPDATE,$(KIT_DIR),$(KIT_BANNED),$(KIT_SCALE)) > $(LOGS)/kit.log

check-kit: $(KIT_STAMP)
	@$(call KIT_CHECK,$(KIT_DIR))

# Show that the check fails on copies scaled by 1.10, and on copies that keep one banned cell
check-kit-fault:
	@rm -rf $(BUILD)/kit_fault && mkdir -p $(BUILD)/kit_fault
	@$(call KIT_UPDATE,$(BUILD)/kit_fault/scale,$(KIT_BANNED),1.10) > /dev/null
	@if $(call KIT_CHECK,$(BUILD)/kit_fault/scale) > $(BUILD)/kit_fault/scale.log; then \
	    echo "error: the kit check passed a scale of 1.10"; exit 1; fi
	@grep -m1 'FAIL rules.*expected 1.15' $(BUILD)/kit_fault/scale.log || { echo "error: the kit check failed for another reason"; exit 1; }
	@$(call KIT_UPDATE,$(BUILD)/kit_fault/banned,$(filter-out sky130_fd_sc_hd__clkinv_1,$(KIT_BANNED)),$(KIT_SCALE)) > /dev/null
	@if $(call KIT_CHECK,$(BUILD)/kit_fault/banned) > $(BUILD)/kit_fault/banned.log; then \
	    echo "error: the kit check passed a banned cell left in"; exit 1; fi
	@grep -m1 'FAIL .*banned cell left: sky130_fd_sc_hd__clkinv_1' $(BUILD)/kit_fault/banned.log || { echo "error: the kit check failed for another reason"; exit 1; }
	@echo "check-kit-fault: the 1.10 scale and the banned cell left in were caught"

# ECO for the kit update: the frozen routed layout repaired in place under the updated kit
ECO_DIR := $(BUILD)/eco
ECO_DB := $(ECO_DIR)/cma.odb
ECO_GDS := $(ECO_DIR)/cma.gds
ECO_ENV = KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(KIT_DIR)/platform \
    SLOW_LIB=$(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib FAST_LIB=$(KIT_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_INPUTS = $(ROUTE_DB) $(KIT_STAMP) $(SDC_FILES) flow/corners.tcl flow/eco.tcl tools/tools.mk
ECO_LEFS = $(KIT_DIR)/lef/sky130_fd_sc_hd.tlef $(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)

.PHONY: eco eco-finish
eco: $(ECO_DB)

$(ECO_DIR)/inputs.sha: $(ROUTE_DB) $(KIT_STAMP) FORCE
	$(call stamp,$(ECO_INPUTS))

$(ECO_DB): $(ECO_DIR)/inputs.sha | $(LOGS)
	@mkdir -p $(@D)
	@echo "eco: log $(LOGS)/eco.log"
	@start=$$(date +%s); \
	$(ECO_ENV) $(PNR_RUN) -log $(LOGS)/eco.log flow/eco.tcl > /dev/null || { tail -30 $(LOGS)/eco.log; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/eco.time
	@grep -h '^eco' $(LOGS)/eco.log

# The ECO's GDS, merged as the frozen design's with the updated cell LEF
$(ECO_GDS): $(ECO_DB) flow/gds.py | $(LOGS)
	@echo "eco layout: log $(LOGS)/eco_gds.log"
	@$(GDS_RUN) -rd design=$(ECO_DIR)/cma.def -rd tech=$(LAYER_TECH) \
	    -rd lefs="$(abspath $(ECO_LEFS))" -rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd out=$(ECO_DIR)/cma.new.gds \
	    > $(LOGS)/eco_gds.log 2>&1 || { tail -30 $(LOGS)/eco_gds.log; exit 1; }
	@mv $(ECO_DIR)/cma.new.gds $@

$(ECO_DIR)/cma.png: $(ECO_GDS) flow/picture.tcl | $(LOGS)
	IMAGE=$@ DEF_FILE=$(ECO_DIR)/cma.def $(VIEWER_RUN) -log $(LOGS)/picture_eco.log flow/picture.tcl > /dev/null

eco-finish: $(ECO_GDS) $(ECO_DIR)/cma.png

runs/eco.png: $(ECO_DIR)/cma.png
	convert $< -resize 50% $@

# The supply feed points of the sign-off configurations, generated from the routed layout's supply
# pins; check-sources fails when the committed file no longer matches the layout
SOURCES_FILE := signoff/cma.sources.toml
.PHONY: sources check-sources check-sources-fault
sources: $(FINAL_GDS)
	python3 flow/power_sources.py $(FINAL_DIR)/cma.def $(SOURCES_FILE)

check-sources: $(FINAL_GDS)
	@python3 flow/power_sources.py $(FINAL_DIR)/cma.def $(SOURCES_FILE) --check

# Show that the check fails on a layout with one supply pin moved
check-sources-fault: $(FINAL_GDS)
	@mkdir -p $(BUILD)/fault
	sed -f tests/cases/sources_moved_pin.sed $(FINAL_DIR)/cma.def > $(BUILD)/fault/moved_pin.def
	@if cmp -s $(FINAL_DIR)/cma.def $(BUILD)/fault/moved_pin.def; then echo "error: the edit changed nothing"; exit 1; fi
	@if python3 flow/power_sources.py $(BUILD)/fault/moved_pin.def $(SOURCES_FILE) --check; then \
	    echo "error: the sources check passed a moved pin"; exit 1; fi
	@echo "check-sources-fault: the moved supply pin was caught"

# Setup margin of the paths whose delay is mostly met1 to met3 wire, on the frozen layout with the
# installed kit and with the kit update (specification, section Kit update)
WIRE_DIR := $(BUILD)/wire_margin
WIRE_PART = LIBERTY=$(2) RC_RULES=$(3) TECH_LEF=$(4) CELL_LEF=$(5) ROUTED_DEF=$(FINAL_DIR)/cma.def \
    SPEF=$(WIRE_DIR)/$(1).spef TABLE=$(WIRE_DIR)/$(1).tsv \
    $(VIEWER) -exit -no_init -no_splash -threads 2 -log $(WIRE_DIR)/$(1).log tests/wire_margin.tcl > /dev/null

.PHONY: wire-margin wire-margin-fault
wire-margin: $(FINAL_GDS) $(KIT_STAMP)
	@rm -rf $(WIRE_DIR) && mkdir -p $(WIRE_DIR)
	@echo "wire-margin: timing the frozen layout with the installed kit and the update, logs in $(WIRE_DIR)"
	@$(call WIRE_PART,kit,$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib,$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre,$(TECH_LEF),$(CELL_LEF)) & kit=$$!; \
	$(call WIRE_PART,updated,$(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib,$(KIT_DIR)/rcx/rules.openrcx.sky130A.max.calibre,$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef,$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef) & updated=$$!; \
	wait $$kit || { echo "wire-margin: the installed kit's timing failed"; exit 1; }; \
	wait $$updated || { echo "wire-margin: the update's timing failed"; exit 1; }
	python3 tests/wire_margin.py $(WIRE_DIR)/kit.tsv $(WIRE_DIR)/updated.tsv | tee $(WIRE_DIR)/report.txt

# Show that the report fails when every slack under the update is 3 ns lower
wire-margin-fault:
	awk -F'\t' -v OFS='\t' '{ $$1 = $$1 - 3.0; print }' $(WIRE_DIR)/updated.tsv > $(WIRE_DIR)/lowered.tsv
	@if python3 tests/wire_margin.py $(WIRE_DIR)/kit.tsv $(WIRE_DIR)/lowered.tsv > $(WIRE_DIR)/fault.log; then \
	    echo "error: the wire margin report passed slacks 3 ns lower"; exit 1; fi
	@grep '^FAIL wire_margin' $(WIRE_DIR)/fault.log
	@echo "wire-margin-fault: the lowered slacks were caught"

# Own checks of the ECO: the ECO layout against the frozen one (no banned instance, SRAMs unchanged,
# the divisor of the goal on changed cells), the ECO netlist's equivalence to the frozen routed
# netlist, and the scan, four-state and insertion-delay checks on the ECO with the updated kit
ECO_CHECK_DIR := $(BUILD)/checks_eco
ECO_CHECK_VARS = CHECK_DIR=$(ECO_CHECK_DIR) CHECK_NETLIST=$(ECO_DIR)/cma.v CHECK_DEF=$(ECO_DIR)/cma.def \
    CLOCK_FAULT_CASE=tests/cases/clocks_sram_buffers.sed CLOCK_FAULT_LINES=21 \
    CHECK_LIB_DIR=$(KIT_DIR)/lib CHECK_RULES_DIR=$(KIT_DIR)/rcx \
    CHECK_TECH_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef CHECK_CELL_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef
ECO_EQUIV_DIR := $(BUILD)/equiv_eco

.PHONY: own-checks-eco own-checks-eco-faults check-eco check-eco-fault check-eco-equiv check-eco-equiv-fault
own-checks-eco: $(ECO_GDS)
	@failed=""; \
	for check in check-eco check-eco-equiv; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "own-checks-eco: failed:$$failed"; exit 1; fi

# The bad-input targets of the own checks, on the ECO
own-checks-eco-faults: $(ECO_GDS)
	@failed=""; \
	for check in check-eco-fault check-eco-equiv-fault; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in check-scan-fault check-xprop-fault check-clocks-fault; do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-eco-faults: failed:$$failed"; exit 1; fi

check-eco: $(ECO_DB)
	@mkdir -p $(ECO_CHECK_DIR)
	@python3 tests/check_eco.py $(FINAL_DIR)/cma.def $(ECO_DIR)/cma.def signoff/cma_eco.toml | tee $(ECO_CHECK_DIR)/check_eco.log

# Show that the check fails on an ECO layout with a turned SRAM and a banned clock buffer
check-eco-fault: $(ECO_DB)
	@mkdir -p $(ECO_CHECK_DIR)
	sed -f tests/cases/floorplan_turned_macro.sed -f tests/cases/eco_banned_cell.sed $(ECO_DIR)/cma.def > $(ECO_CHECK_DIR)/fault.def
	@if python3 tests/check_eco.py $(FINAL_DIR)/cma.def $(ECO_CHECK_DIR)/fault.def signoff/cma_eco.toml > $(ECO_CHECK_DIR)/fault.log; then \
	    echo "error: the ECO check passed a turned SRAM and a banned cell"; exit 1; fi
	@grep '^FAIL banned' $(ECO_CHECK_DIR)/fault.log && grep '^FAIL macros' $(ECO_CHECK_DIR)/fault.log \
	    || { echo "error: the ECO check failed for another reason"; cat $(ECO_CHECK_DIR)/fault.log; exit 1; }
	@echo "check-eco-fault: the turned SRAM and the banned cell were caught"

check-eco-equiv: $(ECO_DB)
	@REFERENCE_NETLIST=$(FINAL_DIR)/cma.v $(EQUIV_RUN) $(ECO_DIR)/cma.v $(ECO_EQUIV_DIR) $(ECO_EQUIV_DIR)/excerpt.log

# Show that the equivalence fails on an ECO netlist with one NAND made a NOR
check-eco-equiv-fault: $(ECO_DB)
	@mkdir -p $(ECO_EQUIV_DIR)_fault/net
	sed -f tests/cases/eco_swapped_gate.sed $(ECO_DIR)/cma.v > $(ECO_EQUIV_DIR)_fault/net/cma.v
	@if cmp -s $(ECO_DIR)/cma.v $(ECO_EQUIV_DIR)_fault/net/cma.v; then echo "error: the swap changed nothing"; exit 1; fi
	@if REFERENCE_NETLIST=$(FINAL_DIR)/cma.v $(EQUIV_RUN) $(ECO_EQUIV_DIR)_fault/net/cma.v $(ECO_EQUIV_DIR)_fault/run \
	    $(ECO_EQUIV_DIR)_fault/excerpt.log > $(ECO_EQUIV_DIR)_fault/output.log 2>&1; then \
	    echo "error: the equivalence passed a NAND made a NOR"; exit 1; fi
	@grep 'equivalence: FAIL' $(ECO_EQUIV_DIR)_fault/output.log
	@echo "check-eco-equiv-fault: the swapped gate was caught"

# Frame counter: a functional ECO on the ECO's routed layout, from a patch in eco/frames that make
# applies to copies of the RTL, the testbench and the model; the frozen sources stay as they are
FRAMES_DIR := $(BUILD)/frames
FRAMES_SRC := $(FRAMES_DIR)/src
FRAMES_PATCHES := eco/frames/rtl.patch eco/frames/tb.patch
FRAMES_RUNS := +test=frames\ +seed=1
FRAMES_DESIGN := $(FRAMES_SRC)/design.json
FRAMES_NETLIST := $(FRAMES_DIR)/synth/cma.synth.v
FRAMES_SOURCES = $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)

.PHONY: frames-sources frames-synth
frames-sources: $(FRAMES_DESIGN)

$(FRAMES_SRC)/inputs.sha: FORCE
	$(call stamp,$(FRAMES_PATCHES) $(FRAMES_SOURCES) design.json flow/frames_design.py,$(FRAMES_RUNS))

$(FRAMES_DESIGN): $(FRAMES_SRC)/inputs.sha
	@rm -rf $(FRAMES_SRC)/rtl $(FRAMES_SRC)/tb $(FRAMES_SRC)/model
	@mkdir -p $(FRAMES_SRC)
	cp -r rtl tb model $(FRAMES_SRC)/
	@for patch in $(FRAMES_PATCHES); do \
	    echo "frames: applying $$patch"; \
	    (cd $(FRAMES_SRC) && patch -p1 --no-backup-if-mismatch --quiet --forward) < $$patch \
	        || { echo "error: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/frames_design.py design.json $(FRAMES_SRC) --runs $(FRAMES_RUNS) --out $@

# Synthesis of the patched copy, with the frozen design's script and settings
$(FRAMES_DIR)/synth/rtl.f: $(FRAMES_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(FRAMES_DIR)/synth/inputs.sha: $(FRAMES_DIR)/synth/rtl.f $(MACRO_LIBS) $(MACRO_LEFS) FORCE
	$(call stamp,$(FRAMES_DIR)/synth/rtl.f $(shell cat $(FRAMES_DIR)/synth/rtl.f 2>/dev/null) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(MACRO_LIBS))

$(FRAMES_NETLIST): $(FRAMES_DIR)/synth/inputs.sha | $(LOGS)
	@echo "frames synthesis: log $(LOGS)/frames_synth.log"
	@RTL_LIST=$(FRAMES_DIR)/synth/rtl.f SYNTH_DIR=$(@D) $(SYNTH_RUN) > $(LOGS)/frames_synth.log 2>&1 || { tail -30 $(LOGS)/frames_synth.log; exit 1; }
	@if grep -F '$(SYNTH_FATAL)' $(LOGS)/frames_synth.log; then echo "error: constraints failed in synthesis"; rm -f $@; exit 1; fi
	tclsh flow/count_cells.tcl $@ $(CELL_LEF) $(MACRO_LEFS) > $(@D)/cells_by_unit.txt

frames-synth: $(FRAMES_NETLIST)

# The patch: registers that are new or whose inputs changed between the two syntheses, realized on
# the ECO's routed netlist with every existing net of equal function reused
FRAMES_PATCH := $(FRAMES_DIR)/patch/patch.tcl
.PHONY: frames-patch
frames-patch: $(FRAMES_PATCH)

$(FRAMES_PATCH): $(FRAMES_NETLIST) $(NETLIST) $(ECO_DB) flow/frames_patch.py
	@mkdir -p $(@D)
	python3 flow/frames_patch.py --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    --original $(NETLIST) --patched $(FRAMES_NETLIST) --layout $(ECO_DIR)/cma.v --layout-def $(ECO_DIR)/cma.def \
	    --out $@.new --report $(@D)/patch.txt
	@mv $@.new $@

# The functional ECO on the ECO's routed database, under the updated kit
FRAMES_LAYOUT := $(FRAMES_DIR)/layout
FRAMES_DB := $(FRAMES_LAYOUT)/cma.odb
FRAMES_GDS := $(FRAMES_LAYOUT)/cma.gds
FRAMES_INPUTS = $(ECO_DB) $(FRAMES_PATCH) $(KIT_STAMP) $(SDC_FILES) flow/corners.tcl flow/eco_frames.tcl tools/tools.mk

.PHONY: eco-frames eco-frames-finish
eco-frames: $(FRAMES_DB)

$(FRAMES_LAYOUT)/inputs.sha: $(ECO_DB) $(FRAMES_PATCH) $(KIT_STAMP) FORCE
	$(call stamp,$(FRAMES_INPUTS))

$(FRAMES_DB): $(FRAMES_LAYOUT)/inputs.sha | $(LOGS)
	@mkdir -p $(@D)
	@echo "eco-frames: log $(LOGS)/eco_frames.log"
	@start=$$(date +%s); \
	$(ECO_ENV) FRAMES_PATCH=$(FRAMES_PATCH) $(PNR_RUN) -log $(LOGS)/eco_frames.log flow/eco_frames.tcl > /dev/null \
	    || { tail -30 $(LOGS)/eco_frames.log; exit 1; }; \
	echo "eco-frames: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/eco_frames.time
	@grep -h '^eco_frames' $(LOGS)/eco_frames.log | tail -12

$(FRAMES_GDS): $(FRAMES_DB) flow/gds.py | $(LOGS)
	@echo "frames layout: log $(LOGS)/frames_gds.log"
	@$(GDS_RUN) -rd design=$(FRAMES_LAYOUT)/cma.def -rd tech=$(LAYER_TECH) \
	    -rd lefs="$(abspath $(ECO_LEFS))" -rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd out=$(FRAMES_LAYOUT)/cma.new.gds \
	    > $(LOGS)/frames_gds.log 2>&1 || { tail -30 $(LOGS)/frames_gds.log; exit 1; }
	@mv $(FRAMES_LAYOUT)/cma.new.gds $@

$(FRAMES_LAYOUT)/cma.png: $(FRAMES_GDS) flow/picture.tcl | $(LOGS)
	IMAGE=$@ DEF_FILE=$(FRAMES_LAYOUT)/cma.def $(VIEWER_RUN) -log $(LOGS)/picture_frames.log flow/picture.tcl > /dev/null

eco-frames-finish: $(FRAMES_GDS) $(FRAMES_LAYOUT)/cma.png

runs/frames.png: $(FRAMES_LAYOUT)/cma.png
	convert $< -resize 50% $@

# Own checks of the frame counter: the layout against the ECO's (no banned instance, SRAMs
# unchanged, the divisor of the goal), its comparison with the ECO in mode func with the reads of
# ID and FRAMES masked, the unit bench of the counter's saturation, and the scan, four-state and
# insertion-delay checks on the patched RTL and layout with the updated kit
FRAMES_CHECK_DIR := $(BUILD)/checks_frames
FRAMES_RTL_FILES = $(shell cat $(FRAMES_DIR)/synth/rtl.f 2>/dev/null)
FRAMES_CHECK_VARS = CHECK_DIR=$(FRAMES_CHECK_DIR) CHECK_NETLIST=$(FRAMES_LAYOUT)/cma.v CHECK_DEF=$(FRAMES_LAYOUT)/cma.def \
    CLOCK_FAULT_CASE=tests/cases/clocks_sram_buffers.sed CLOCK_FAULT_LINES=21 \
    CHECK_LIB_DIR=$(KIT_DIR)/lib CHECK_RULES_DIR=$(KIT_DIR)/rcx \
    CHECK_TECH_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef CHECK_CELL_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    RTL_FILES="$(FRAMES_RTL_FILES)"
COMPARE_DIR := $(FRAMES_CHECK_DIR)/compare
# Netlists for the comparison: cells without pins left out, and the revised netlist's module renamed
COMPARE_NETLISTS = grep -v -E '^ sky130_fd_sc_hd__[a-z0-9_]+ [^ ]+ \(\);$$' $(ECO_DIR)/cma.v > $(1)/cma_reference.v && \
    sed -e '1s/^module cma (/module cma_revised (/' -e '/^ sky130_fd_sc_hd__[a-z0-9_]* [^ ]* ();$$/d' $(2) > $(1)/cma_revised.v && \
    grep -q '^module cma_revised (' $(1)/cma_revised.v
# The bench comes first, since its own models of the sequential cells replace the kit's
COMPARE_BUILD = verilator --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj \
    --top-module frames_compare_tb -o frames_compare_tb tests/frames_compare_tb.sv $(1)/cma_reference.v $(1)/cma_revised.v \
    $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(wildcard tb/models/*.v) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 1; }
COMPARE_RUN = $(1)/obj/frames_compare_tb +verilator+rand+reset+2 +verilator+seed+1 +seed=1
SATURATION_DIR := $(FRAMES_CHECK_DIR)/saturation
SATURATION_BUILD = verilator --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj --top-module frames_saturation_tb -o frames_saturation_tb \
    $(FRAMES_SRC)/rtl/cma_pkg.sv $(FRAMES_SRC)/rtl/cma_clock_gate.sv $(FRAMES_SRC)/rtl/cma_sync.sv $(1)/cma_register_file.sv \
    $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v tests/frames_saturation_tb.sv > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 1; }

.PHONY: own-checks-frames own-checks-frames-faults check-frames check-frames-fault check-frames-compare \
    check-frames-compare-fault check-frames-saturation check-frames-saturation-fault
own-checks-frames: $(FRAMES_GDS)
	@failed=""; \
	for check in check-frames check-frames-compare check-frames-proof check-frames-saturation; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory own-checks $(FRAMES_CHECK_VARS) || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "own-checks-frames: failed:$$failed"; exit 1; fi

own-checks-frames-faults: $(FRAMES_GDS)
	@failed=""; \
	for check in check-frames-fault check-frames-compare-fault check-frames-saturation-fault; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in check-scan-fault check-xprop-fault check-clocks-fault; do \
	    $(MAKE) --no-print-directory $$check $(FRAMES_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-frames-faults: failed:$$failed"; exit 1; fi

check-frames: $(FRAMES_DB)
	@mkdir -p $(FRAMES_CHECK_DIR)
	@python3 tests/check_eco.py $(ECO_DIR)/cma.def $(FRAMES_LAYOUT)/cma.def signoff/cma_frames.toml | tee $(FRAMES_CHECK_DIR)/check_frames.log

# Show that the check fails on a layout with a turned SRAM and a banned clock buffer
check-frames-fault: $(FRAMES_DB)
	@mkdir -p $(FRAMES_CHECK_DIR)
	sed -f tests/cases/floorplan_turned_macro.sed -f tests/cases/eco_banned_cell.sed $(FRAMES_LAYOUT)/cma.def > $(FRAMES_CHECK_DIR)/fault.def
	@if python3 tests/check_eco.py $(ECO_DIR)/cma.def $(FRAMES_CHECK_DIR)/fault.def signoff/cma_frames.toml > $(FRAMES_CHECK_DIR)/fault.log; then \
	    echo "error: the layout check passed a turned SRAM and a banned cell"; exit 1; fi
	@grep '^FAIL banned' $(FRAMES_CHECK_DIR)/fault.log && grep '^FAIL macros' $(FRAMES_CHECK_DIR)/fault.log \
	    || { echo "error: the layout check failed for another reason"; cat $(FRAMES_CHECK_DIR)/fault.log; exit 1; }
	@echo "check-frames-fault: the turned SRAM and the banned cell were caught"

# The layout netlist against the ECO's in mode func, on the same random stimulus, every output but
# scan_out compared and the reads of ID and FRAMES masked
check-frames-compare: $(FRAMES_DB)
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	@$(call COMPARE_NETLISTS,$(COMPARE_DIR),$(FRAMES_LAYOUT)/cma.v)
	@echo "check-frames-compare: building in $(COMPARE_DIR)"
	@$(call COMPARE_BUILD,$(COMPARE_DIR))
	$(call COMPARE_RUN,$(COMPARE_DIR)) | tee $(COMPARE_DIR)/run.log
	@grep -v '^- ' $(COMPARE_DIR)/run.log | tail -1 | grep -qx 'PASS' || { echo "check-frames-compare: FAIL"; exit 1; }
	@echo "check-frames-compare: pass"

# Show that the comparison fails on the layout netlist with one NAND of a bank slice made a NOR
check-frames-compare-fault: $(FRAMES_DB)
	@rm -rf $(COMPARE_DIR)_fault && mkdir -p $(COMPARE_DIR)_fault
	sed -f tests/cases/eco_swapped_gate.sed $(FRAMES_LAYOUT)/cma.v > $(COMPARE_DIR)_fault/swapped.v
	@if cmp -s $(FRAMES_LAYOUT)/cma.v $(COMPARE_DIR)_fault/swapped.v; then echo "error: the swap changed nothing"; exit 1; fi
	@$(call COMPARE_NETLISTS,$(COMPARE_DIR)_fault,$(COMPARE_DIR)_fault/swapped.v)
	@$(call COMPARE_BUILD,$(COMPARE_DIR)_fault)
	@if $(call COMPARE_RUN,$(COMPARE_DIR)_fault) > $(COMPARE_DIR)_fault/run.log 2>&1 \
	    && grep -v '^- ' $(COMPARE_DIR)_fault/run.log | tail -1 | grep -qx 'PASS'; then \
	    echo "error: the comparison passed a NAND made a NOR"; exit 1; fi
	@grep -m1 -i 'mismatch' $(COMPARE_DIR)_fault/run.log
	@echo "check-frames-compare-fault: the swapped gate was caught"

# The counter's saturation, in a unit bench of the patched register file that sets the count near
# the top, since the testbench can't reach it through 2^32 markers
check-frames-saturation: $(FRAMES_DESIGN)
	@rm -rf $(SATURATION_DIR) && mkdir -p $(SATURATION_DIR)
	cp $(FRAMES_SRC)/rtl/cma_register_file.sv $(SATURATION_DIR)/
	$(call SATURATION_BUILD,$(SATURATION_DIR))
	$(SATURATION_DIR)/obj/frames_saturation_tb | tee $(SATURATION_DIR)/run.log
	@grep -v '^- ' $(SATURATION_DIR)/run.log | tail -1 | grep -qx 'PASS' || { echo "check-frames-saturation: FAIL"; exit 1; }
	@echo "check-frames-saturation: pass"


# Show that the unit bench fails on a counter that wraps
check-frames-saturation-fault: $(FRAMES_DESIGN)
	@rm -rf $(SATURATION_DIR)_fault && mkdir -p $(SATURATION_DIR)_fault
	sed -f tests/cases/frames_wrap.sed $(FRAMES_SRC)/rtl/cma_register_file.sv > $(SATURATION_DIR)_fault/cma_register_file.sv
	@if cmp -s $(FRAMES_SRC)/rtl/cma_register_file.sv $(SATURATION_DIR)_fault/cma_register_file.sv; then echo "error: the edit changed nothing"; exit 1; fi
	$(call SATURATION_BUILD,$(SATURATION_DIR)_fault)
	@if $(SATURATION_DIR)_fault/obj/frames_saturation_tb > $(SATURATION_DIR)_fault/run.log 2>&1 \
	    && grep -v '^- ' $(SATURATION_DIR)_fault/run.log | tail -1 | grep -qx 'PASS'; then \
	    echo "error: the saturation bench passed a wrapping counter"; exit 1; fi
	@grep -m1 '^FAIL' $(SATURATION_DIR)_fault/run.log
	@echo "check-frames-saturation-fault: the wrapping counter was caught"

# Tape-out base: spare cells added in the free rows of the frame counter's routed layout, with
# their inputs on tie cells; nothing else changes
SPARE_DIR := $(BUILD)/spare
SPARE_LAYOUT := $(SPARE_DIR)/layout
SPARE_DB := $(SPARE_LAYOUT)/cma.odb
SPARE_GDS := $(SPARE_LAYOUT)/cma.gds
SPARE_INPUTS = $(FRAMES_DB) $(KIT_STAMP) $(SDC_FILES) flow/corners.tcl flow/spare.tcl tools/tools.mk

.PHONY: spare spare-finish
spare: $(SPARE_DB)

$(SPARE_LAYOUT)/inputs.sha: $(FRAMES_DB) $(KIT_STAMP) FORCE
	$(call stamp,$(SPARE_INPUTS))

$(SPARE_DB): $(SPARE_LAYOUT)/inputs.sha | $(LOGS)
	@mkdir -p $(@D)
	@echo "spare: log $(LOGS)/spare.log"
	@start=$$(date +%s); \
	$(ECO_ENV) $(PNR_RUN) -log $(LOGS)/spare.log flow/spare.tcl > /dev/null || { tail -30 $(LOGS)/spare.log; exit 1; }; \
	echo "spare: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/spare.time
	@grep -h '^spare' $(LOGS)/spare.log | tail -8

$(SPARE_GDS): $(SPARE_DB) flow/gds.py | $(LOGS)
	@echo "spare layout: log $(LOGS)/spare_gds.log"
	@$(GDS_RUN) -rd design=$(SPARE_LAYOUT)/cma.def -rd tech=$(LAYER_TECH) \
	    -rd lefs="$(abspath $(ECO_LEFS))" -rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd out=$(SPARE_LAYOUT)/cma.new.gds \
	    > $(LOGS)/spare_gds.log 2>&1 || { tail -30 $(LOGS)/spare_gds.log; exit 1; }
	@mv $(SPARE_LAYOUT)/cma.new.gds $@

$(SPARE_LAYOUT)/cma.png: $(SPARE_GDS) flow/picture.tcl | $(LOGS)
	IMAGE=$@ DEF_FILE=$(SPARE_LAYOUT)/cma.def $(VIEWER_RUN) -log $(LOGS)/picture_spare.log flow/picture.tcl > /dev/null

spare-finish: $(SPARE_GDS) $(SPARE_LAYOUT)/cma.png

# Revision 0x434D4103: a metal-only ECO on the tape-out base with spare cells, from a patch in
# eco/metal on top of the frame counter's patches
METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(FRAMES_PATCHES) eco/metal/rtl.patch $(wildcard eco/metal/tb.patch)
METAL_DESIGN := $(METAL_SRC)/design.json
METAL_NETLIST := $(METAL_DIR)/synth/cma.synth.v

.PHONY: metal-sources metal-synth
metal-sources: $(METAL_DESIGN)

$(METAL_SRC)/inputs.sha: FORCE
	$(call stamp,$(METAL_PATCHES) $(FRAMES_SOURCES) design.json flow/frames_design.py,$(FRAMES_RUNS))

$(METAL_DESIGN): $(METAL_SRC)/inputs.sha
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model
	@mkdir -p $(METAL_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	    echo "metal: applying $$patch"; \
	    (cd $(METAL_SRC) && patch -p1 --no-backup-if-mismatch --quiet --forward) < $$patch \
	        || { echo "error: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/frames_design.py design.json $(METAL_SRC) --runs $(FRAMES_RUNS) --out $@

# The run frames on the RTL of both revisions at seeds 1 to 20 and at clock periods of 10, 12.5 and
# 15 ns, 120 runs, in make signoff and outside CI; it passes only when every run passes. The fault target moves the
# fallback sweep phase of revision 0x434D4103's bench half a clk period away, to a phase that never
# comes at 10 ns, and must see the runs that take the fallback fail.
FRAMES_SEEDS_DIR := $(BUILD)/frames_seeds
FRAMES_SEEDS_RUN = python3 tests/frames_seeds.py --cells $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
    --jobs $(THREADS)
.PHONY: frames-seeds frames-seeds-fault
frames-seeds: $(FRAMES_DESIGN) $(METAL_DESIGN)
	@rm -rf $(FRAMES_SEEDS_DIR)
	$(FRAMES_SEEDS_RUN) --revision 0x434D4102=$(FRAMES_DESIGN) --revision 0x434D4103=$(METAL_DESIGN) \
	    --seeds 1-20 --periods 10 12.5 15 --out $(FRAMES_SEEDS_DIR)

frames-seeds-fault: $(METAL_DESIGN)
	@rm -rf $(FRAMES_SEEDS_DIR)_fault && mkdir -p $(FRAMES_SEEDS_DIR)_fault/src
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(FRAMES_SEEDS_DIR)_fault/src/
	sed -f tests/cases/frames_phase.sed $(METAL_SRC)/tb/cma_tb.sv > $(FRAMES_SEEDS_DIR)_fault/src/tb/cma_tb.sv
	@if cmp -s $(METAL_SRC)/tb/cma_tb.sv $(FRAMES_SEEDS_DIR)_fault/src/tb/cma_tb.sv; then echo "error: the edit changed nothing"; exit 1; fi
	python3 flow/frames_design.py design.json $(FRAMES_SEEDS_DIR)_fault/src --runs $(FRAMES_RUNS) \
	    --out $(FRAMES_SEEDS_DIR)_fault/src/design.json
	@if $(FRAMES_SEEDS_RUN) --revision fault=$(FRAMES_SEEDS_DIR)_fault/src/design.json --seeds 1-6 --periods 10 \
	    --out $(FRAMES_SEEDS_DIR)_fault/runs > $(FRAMES_SEEDS_DIR)_fault/run.log 2>&1; then \
	    echo "error: the seed sweep passed a bench whose fallback phase never comes"; exit 1; fi
	@grep '^FAIL fault period 10 seed .*reg_clk does not come back' $(FRAMES_SEEDS_DIR)_fault/run.log || \
	    { echo "error: the seed sweep failed for another reason"; tail -20 $(FRAMES_SEEDS_DIR)_fault/run.log; exit 1; }
	@grep '^frames_seeds: .* runs passed' $(FRAMES_SEEDS_DIR)_fault/run.log
	@echo "frames-seeds-fault: the runs at the fallback phase that never comes were caught"

# Synthesis of the patched copy, with the frozen design's script and settings
$(METAL_DIR)/synth/rtl.f: $(METAL_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(METAL_DIR)/synth/inputs.sha: $(METAL_DIR)/synth/rtl.f $(MACRO_LIBS) $(MACRO_LEFS) FORCE
	$(call stamp,$(METAL_DIR)/synth/rtl.f $(shell cat $(METAL_DIR)/synth/rtl.f 2>/dev/null) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(MACRO_LIBS))

$(METAL_NETLIST): $(METAL_DIR)/synth/inputs.sha | $(LOGS)
	@echo "metal synthesis: log $(LOGS)/metal_synth.log"
	@RTL_LIST=$(METAL_DIR)/synth/rtl.f SYNTH_DIR=$(@D) $(SYNTH_RUN) > $(LOGS)/metal_synth.log 2>&1 || { tail -30 $(LOGS)/metal_synth.log; exit 1; }
	@if grep -F '$(SYNTH_FATAL)' $(LOGS)/metal_synth.log; then echo "error: constraints failed in synthesis"; rm -f $@; exit 1; fi
	tclsh flow/count_cells.tcl $@ $(CELL_LEF) $(MACRO_LEFS) > $(@D)/cells_by_unit.txt

metal-synth: $(METAL_NETLIST)

# The patch: register inputs that changed between the two syntheses, realized from the base's
# nets and mapped onto its spare cells
METAL_PATCH := $(METAL_DIR)/patch/patch.tcl
.PHONY: metal-patch
metal-patch: $(METAL_PATCH)

$(METAL_PATCH): $(METAL_NETLIST) $(FRAMES_NETLIST) $(SPARE_DB) flow/metal_patch.py flow/frames_patch.py tools/tools.mk
	@rm -rf $(@D)/mapping && mkdir -p $(@D)
	python3 flow/metal_patch.py --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    --original $(FRAMES_NETLIST) --patched $(METAL_NETLIST) --layout $(SPARE_LAYOUT)/cma.v --layout-def $(SPARE_LAYOUT)/cma.def \
	    --map-command '$(SPARE_MAP_COMMAND)' --prove-command '$(COMBINATIONAL_PROVE_COMMAND)' \
	    --work $(@D)/mapping --out $@.new --report $(@D)/patch.txt
	@mv $@.new $@

# The metal-only ECO on the tape-out base, under the updated kit
METAL_LAYOUT := $(METAL_DIR)/layout
METAL_DB := $(METAL_LAYOUT)/cma.odb
METAL_GDS := $(METAL_LAYOUT)/cma.gds
METAL_INPUTS = $(SPARE_DB) $(METAL_PATCH) $(KIT_STAMP) $(SDC_FILES) flow/corners.tcl flow/eco_metal.tcl tools/tools.mk

.PHONY: eco-metal eco-metal-finish
eco-metal: $(METAL_DB)

$(METAL_LAYOUT)/inputs.sha: $(SPARE_DB) $(METAL_PATCH) $(KIT_STAMP) FORCE
	$(call stamp,$(METAL_INPUTS))

$(METAL_DB): $(METAL_LAYOUT)/inputs.sha | $(LOGS)
	@mkdir -p $(@D)
	@echo "eco-metal: log $(LOGS)/eco_metal.log"
	@start=$$(date +%s); \
	$(ECO_ENV) METAL_PATCH=$(METAL_PATCH) $(PNR_RUN) -log $(LOGS)/eco_metal.log flow/eco_metal.tcl > /dev/null \
	    || { tail -30 $(LOGS)/eco_metal.log; exit 1; }; \
	echo "eco-metal: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/eco_metal.time
	@grep -h '^eco_metal' $(LOGS)/eco_metal.log | tail -14

$(METAL_GDS): $(METAL_DB) flow/gds.py | $(LOGS)
	@echo "metal layout: log $(LOGS)/metal_gds.log"
	@$(GDS_RUN) -rd design=$(METAL_LAYOUT)/cma.def -rd tech=$(LAYER_TECH) \
	    -rd lefs="$(abspath $(ECO_LEFS))" -rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd out=$(METAL_LAYOUT)/cma.new.gds \
	    > $(LOGS)/metal_gds.log 2>&1 || { tail -30 $(LOGS)/metal_gds.log; exit 1; }
	@mv $(METAL_LAYOUT)/cma.new.gds $@

$(METAL_LAYOUT)/cma.png: $(METAL_GDS) flow/picture.tcl | $(LOGS)
	IMAGE=$@ DEF_FILE=$(METAL_LAYOUT)/cma.def $(VIEWER_RUN) -log $(LOGS)/picture_metal.log flow/picture.tcl > /dev/null

# Pictures of the spares and the new nets, whole and along the west row
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(METAL_LAYOUT)/spares.png: $(METAL_DB) flow/picture_spares.py
	$(PICTURE_PYTHON) flow/picture_spares.py $(METAL_LAYOUT)/cma.def $@

$(METAL_LAYOUT)/spares_west.png: $(METAL_DB) flow/picture_spares.py
	$(PICTURE_PYTHON) flow/picture_spares.py $(METAL_LAYOUT)/cma.def $@ --window 50 420 1300 680

eco-metal-finish: $(METAL_GDS) $(METAL_LAYOUT)/cma.png $(METAL_LAYOUT)/spares.png $(METAL_LAYOUT)/spares_west.png

runs/metal.png: $(METAL_LAYOUT)/cma.png
	convert $< -resize 50% $@

runs/metal_spares.png: $(METAL_LAYOUT)/spares.png
	cp $< $@

runs/metal_spares_west.png: $(METAL_LAYOUT)/spares_west.png
	cp $< $@

# Own checks of the tape-out base: the spare inventory against the specification's table, and
# the scan, four-state and insertion-delay checks on its layout with the updated kit
SPARE_CHECK_DIR := $(BUILD)/checks_spare
SPARE_CHECK_VARS = CHECK_DIR=$(SPARE_CHECK_DIR) CHECK_NETLIST=$(SPARE_LAYOUT)/cma.v CHECK_DEF=$(SPARE_LAYOUT)/cma.def \
    CLOCK_FAULT_CASE=tests/cases/clocks_sram_buffers.sed CLOCK_FAULT_LINES=21 \
    CHECK_LIB_DIR=$(KIT_DIR)/lib CHECK_RULES_DIR=$(KIT_DIR)/rcx \
    CHECK_TECH_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef CHECK_CELL_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    RTL_FILES="$(FRAMES_RTL_FILES)"
SPARES_RUN = python3 tests/check_spares.py --spec doc/spec.rst --lef $(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef
SPARE_FAULTS := output_tied:open missing:counts input_moved:tie

.PHONY: own-checks-spare own-checks-spare-faults check-spares check-spares-fault
own-checks-spare: $(SPARE_GDS)
	@failed=""; \
	$(MAKE) --no-print-directory check-spares || failed="$$failed check-spares"; \
	$(MAKE) --no-print-directory own-checks $(SPARE_CHECK_VARS) || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "own-checks-spare: failed:$$failed"; exit 1; fi

own-checks-spare-faults: $(SPARE_GDS)
	@failed=""; \
	$(MAKE) --no-print-directory check-spares-fault || failed="$$failed check-spares-fault"; \
	for check in check-scan-fault check-xprop-fault check-clocks-fault; do \
	    $(MAKE) --no-print-directory $$check $(SPARE_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-spare-faults: failed:$$failed"; exit 1; fi

check-spares: $(SPARE_DB)
	@mkdir -p $(SPARE_CHECK_DIR)
	@$(SPARES_RUN) --base $(SPARE_LAYOUT)/cma.def | tee $(SPARE_CHECK_DIR)/check_spares.log | tail -60
	@tail -1 $(SPARE_CHECK_DIR)/check_spares.log | grep -qx PASS

# Show that the inventory check fails on a spare output put on a net, a missing spare and a spare
# input moved to another island's tie net
check-spares-fault: $(SPARE_DB)
	@mkdir -p $(SPARE_CHECK_DIR)/fault
	@for entry in $(SPARE_FAULTS); do \
	    case=$${entry%%:*}; item=$${entry##*:}; \
	    sed -f tests/cases/spares_$$case.sed $(SPARE_LAYOUT)/cma.def > $(SPARE_CHECK_DIR)/fault/$$case.def; \
	    if $(SPARES_RUN) --base $(SPARE_CHECK_DIR)/fault/$$case.def > $(SPARE_CHECK_DIR)/fault/$$case.log 2>&1; then \
	        echo "error: the inventory check passed the case $$case"; exit 1; fi; \
	    grep -m1 "^FAIL $$item " $(SPARE_CHECK_DIR)/fault/$$case.log \
	        || { echo "error: the case $$case failed for another reason"; tail -5 $(SPARE_CHECK_DIR)/fault/$$case.log; exit 1; }; \
	done
	@echo "check-spares-fault: the tied output, the missing spare and the moved input were caught"

# Masked proof of one revision against another by register correspondence in mode func: every
# paired register's next state and every output but scan_out equal, the read data compared
# only where the held address is not masked
PROOF_RUN = python3 tests/masked_proof.py --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    --prove-command '$(MASKED_PROVE_COMMAND)'

# Own checks of revision 0x434D4103: the spares used and left against the base, the masked
# proof against the base, and the scan, four-state and insertion-delay checks
METAL_CHECK_DIR := $(BUILD)/checks_metal
METAL_RTL_FILES = $(shell cat $(METAL_DIR)/synth/rtl.f 2>/dev/null)
METAL_CHECK_VARS = CHECK_DIR=$(METAL_CHECK_DIR) CHECK_NETLIST=$(METAL_LAYOUT)/cma.v CHECK_DEF=$(METAL_LAYOUT)/cma.def \
    CLOCK_FAULT_CASE=tests/cases/clocks_sram_buffers.sed CLOCK_FAULT_LINES=21 \
    CHECK_LIB_DIR=$(KIT_DIR)/lib CHECK_RULES_DIR=$(KIT_DIR)/rcx \
    CHECK_TECH_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef CHECK_CELL_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    RTL_FILES="$(METAL_RTL_FILES)"

.PHONY: own-checks-metal own-checks-metal-faults check-metal-spares check-metal-spares-fault \
    check-metal-proof check-metal-proof-fault
own-checks-metal: $(METAL_GDS)
	@failed=""; \
	for check in check-metal-spares check-metal-proof; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory own-checks $(METAL_CHECK_VARS) || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "own-checks-metal: failed:$$failed"; exit 1; fi

own-checks-metal-faults: $(METAL_GDS)
	@failed=""; \
	for check in check-metal-spares-fault check-metal-proof-fault; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in check-scan-fault check-xprop-fault check-clocks-fault; do \
	    $(MAKE) --no-print-directory $$check $(METAL_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-metal-faults: failed:$$failed"; exit 1; fi

# The spares used, by type and island, and those left; every cell keeps its master and place
check-metal-spares: $(METAL_DB) $(SPARE_DB)
	@mkdir -p $(METAL_CHECK_DIR)
	@$(SPARES_RUN) --used --base-def $(SPARE_LAYOUT)/cma.def $(METAL_LAYOUT)/cma.def | tee $(METAL_CHECK_DIR)/check_spares.log | tail -40
	@tail -1 $(METAL_CHECK_DIR)/check_spares.log | grep -qx PASS

# Show that the check fails on a revision with a moved cell
check-metal-spares-fault: $(METAL_DB) $(SPARE_DB)
	@mkdir -p $(METAL_CHECK_DIR)/fault
	sed -f tests/cases/spares_cell_moved.sed $(METAL_LAYOUT)/cma.def > $(METAL_CHECK_DIR)/fault/moved.def
	@if $(SPARES_RUN) --used --base-def $(SPARE_LAYOUT)/cma.def $(METAL_CHECK_DIR)/fault/moved.def > $(METAL_CHECK_DIR)/fault/moved.log 2>&1; then \
	    echo "error: the check passed a moved cell"; exit 1; fi
	@grep -m1 '^FAIL unmoved' $(METAL_CHECK_DIR)/fault/moved.log || { echo "error: the check failed for another reason"; tail -5 $(METAL_CHECK_DIR)/fault/moved.log; exit 1; }
	@echo "check-metal-spares-fault: the moved cell was caught"

# Revision 0x434D4103 against the base, reads of ID and STATUS masked
check-metal-proof: $(METAL_DB) $(SPARE_DB)
	@rm -rf $(METAL_CHECK_DIR)/proof && mkdir -p $(METAL_CHECK_DIR)/proof
	$(PROOF_RUN) --reference $(SPARE_LAYOUT)/cma.v --revised $(METAL_LAYOUT)/cma.v --mask 0x00,0x08 \
	    --work $(METAL_CHECK_DIR)/proof | tee $(METAL_CHECK_DIR)/proof/run.log

# Show that the proof fails on the revision with one NAND of a bank slice made a NOR
check-metal-proof-fault: $(METAL_DB) $(SPARE_DB)
	@rm -rf $(METAL_CHECK_DIR)/proof_fault && mkdir -p $(METAL_CHECK_DIR)/proof_fault
	sed -f tests/cases/eco_swapped_gate.sed $(METAL_LAYOUT)/cma.v > $(METAL_CHECK_DIR)/proof_fault/swapped.v
	@if cmp -s $(METAL_LAYOUT)/cma.v $(METAL_CHECK_DIR)/proof_fault/swapped.v; then echo "error: the swap changed nothing"; exit 1; fi
	@if $(PROOF_RUN) --reference $(SPARE_LAYOUT)/cma.v --revised $(METAL_CHECK_DIR)/proof_fault/swapped.v --mask 0x00,0x08 \
	    --work $(METAL_CHECK_DIR)/proof_fault/work > $(METAL_CHECK_DIR)/proof_fault/run.log 2>&1; then \
	    echo "error: the proof passed a NAND made a NOR"; exit 1; fi
	@grep -m3 'g_slice\[0\]' $(METAL_CHECK_DIR)/proof_fault/run.log
	@echo "check-metal-proof-fault: the swapped gate was caught"

# The frame counter against the ECO, reads of ID and FRAMES masked, with the counter's new
# registers free
check-frames-proof: $(FRAMES_DB)
	@rm -rf $(FRAMES_CHECK_DIR)/proof && mkdir -p $(FRAMES_CHECK_DIR)/proof
	$(PROOF_RUN) --reference $(ECO_DIR)/cma.v --revised $(FRAMES_LAYOUT)/cma.v --mask 0x00,0x18 \
	    --free-registers 'u_registers.u_file.frames*' --free-registers 'u_ingest.frame_marker*' \
	    --work $(FRAMES_CHECK_DIR)/proof | tee $(FRAMES_CHECK_DIR)/proof/run.log

# Hand-off views of the frozen design and of the ECO, each from its own routed database: the
# database and GDS, the abstract, a timing model of each mode at each corner written in a session of
# its own (cma_CORNER.lib for mode func, cma_shift_CORNER.lib for mode shift), the netlists with and
# without supplies, the DEF, the SPEF of each corner, the constraints of both modes and the
# pin-order file
VIEWS_DIR := $(BUILD)/views
VIEW_SDC_DIR := $(VIEWS_DIR)/sdc
VIEW_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
VIEW_PARTS := layout sdc_func sdc_shift $(foreach corner,$(VIEW_CORNERS),corner_$(firstword $(subst :, ,$(corner))))

# Constraints for the timing models, without the drivers that sign-off puts on the ports
# The mode files of both grades come along; each reads cma.sdc from its own folder.
$(VIEW_SDC_DIR)/cma_func.sdc: constraints/cma.sdc constraints/cma_func.sdc constraints/cma_fast_func.sdc \
    constraints/cma_shift.sdc constraints/cma_fast_shift.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' constraints/cma.sdc > $(@D)/cma.sdc
	@if [ $$(grep -c '^set_driving_cell ' constraints/cma.sdc) -ne 2 ] || grep -q 'set_driving_cell' $(@D)/cma.sdc; then \
	    echo "error: expected to remove the two set_driving_cell lines"; exit 1; fi
	cp constraints/cma_fast_func.sdc constraints/cma_shift.sdc constraints/cma_fast_shift.sdc $(@D)/
	cp constraints/cma_func.sdc $@

# One level's views: $(call LEVEL_VIEWS,LEVEL,DATABASE,GDS,LIBERTY_DIR,RULES_DIR[,CONSTRAINTS_NAME])
define LEVEL_VIEWS
$(VIEWS_DIR)/$(1)/done: $(2) $(3) $(VIEW_SDC_DIR)/cma_func.sdc flow/views.tcl $(VIEW_TIMING_HOOK_$(1)) flow/abstract.py flow/pin_order.py | $(LOGS)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "views: $(1), logs in $$(@D)"
	cp $(2) $$(@D)/cma.odb
	cp $(3) $$(@D)/cma.gds
	@pids=""; for part in $(VIEW_PARTS); do \
	    corner=$$$${part#corner_}; rules=max; \
	    for entry in $(VIEW_CORNERS); do [ "$$$${entry%%:*}" = "$$$$corner" ] && rules=$$$${entry#*:}; done; \
	    [ "$$$$part" = "$$$$corner" ] && corner=ss_100C_1v60; \
	    VIEW_PART=$$$$part VIEW_DIR=$$(@D) VIEW_DB=$(2) VIEW_SDC_DIR=$(VIEW_SDC_DIR) VIEW_SDC_NAME=$(or $(6),cma) \
	    VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK_$(1)) \
	    VIEW_LIBERTY=$(4)/sky130_fd_sc_hd__$$$$corner.lib VIEW_RULES=$(5)/rules.openrcx.sky130A.$$$$rules.calibre \
	    $(PNR) -exit -no_init -no_splash -threads 2 -log $$(@D)/$$$$part.log flow/views.tcl > /dev/null & pids="$$$$pids $$$$!"; \
	done; \
	failed=0; for pid in $$$$pids; do wait $$$$pid || failed=1; done; \
	if [ $$$$failed -ne 0 ]; then grep -h -i 'error' $$(@D)/*.log | head; echo "views: a part of $(1) failed"; exit 1; fi
	@pids=""; for entry in $(VIEW_CORNERS); do \
	    corner=$$$${entry%%:*}; \
	    VIEW_PART=shift_$$$$corner VIEW_DIR=$$(@D) VIEW_DB=$(2) VIEW_SDC_DIR=$(VIEW_SDC_DIR) VIEW_SDC_NAME=$(or $(6),cma) \
	    VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK_$(1)) VIEW_LIBERTY=$(4)/sky130_fd_sc_hd__$$$$corner.lib \
	    $(PNR) -exit -no_init -no_splash -threads 2 -log $$(@D)/shift_$$$$corner.log flow/views.tcl > /dev/null & pids="$$$$pids $$$$!"; \
	done; \
	failed=0; for pid in $$$$pids; do wait $$$$pid || failed=1; done; \
	if [ $$$$failed -ne 0 ]; then grep -h -i 'error' $$(@D)/shift_*.log | head; echo "views: a model of mode shift of $(1) failed"; exit 1; fi
	mv $$(@D)/cma.lef $$(@D)/cma.raw.lef
	python3 flow/abstract.py $$(@D)/cma.raw.lef $$(@D)/cma.def $$(@D)/cma.lef
	rm $$(@D)/cma.raw.lef
	python3 flow/pin_order.py $$(@D)/cma.def $$(@D)/cma.pins
	@touch $$@
endef

$(eval $(call LEVEL_VIEWS,frozen,$(ROUTE_DB),$(FINAL_GDS),$(CELL_LIB_DIR),$(RC_RULES_DIR)))
$(eval $(call LEVEL_VIEWS,eco,$(ECO_DB),$(ECO_GDS),$(KIT_DIR)/lib,$(KIT_DIR)/rcx))
$(eval $(call LEVEL_VIEWS,frames,$(FRAMES_DB),$(FRAMES_GDS),$(KIT_DIR)/lib,$(KIT_DIR)/rcx))
$(eval $(call LEVEL_VIEWS,spare,$(SPARE_DB),$(SPARE_GDS),$(KIT_DIR)/lib,$(KIT_DIR)/rcx))
$(eval $(call LEVEL_VIEWS,metal,$(METAL_DB),$(METAL_GDS),$(KIT_DIR)/lib,$(KIT_DIR)/rcx))

.PHONY: views check-views check-views-fault
views: $(VIEWS_DIR)/frozen/done $(VIEWS_DIR)/eco/done $(VIEWS_DIR)/frames/done $(VIEWS_DIR)/spare/done $(VIEWS_DIR)/metal/done \
    $(VIEWS_DIR)/fast/done $(VIEWS_DIR)/compact/done

# Checks of the views: abstract, pin order and netlists against the layout, and port arcs of each
# timing model against the layout's own timing at that corner
TIMING_VIEW_RUN = python3 tests/check_timing_view.py --liberty-view $(VIEWS_DIR)/$(1)/cma_$(2).lib \
    --work $(VIEWS_DIR)/checks/$(1)_$(2) --command 'TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    LIBERTY=$(3)/sky130_fd_sc_hd__$(2).lib ROUTED_DEF=$(VIEWS_DIR)/$(1)/cma.def SPEF=$(VIEWS_DIR)/$(4)/cma_$(2).spef \
    SDC=$(VIEW_SDC_DIR)/$(or $(5),cma)_func.sdc $(VIEWER) -exit -no_init -no_splash -threads 1 tests/timing_view.tcl'
# The same for the model of mode shift, against the layout's timing in mode shift
SHIFT_VIEW_RUN = python3 tests/check_timing_view.py --mode shift --liberty-view $(VIEWS_DIR)/$(1)/cma_shift_$(2).lib \
    --work $(VIEWS_DIR)/checks/$(1)_shift_$(2) --command 'TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    LIBERTY=$(3)/sky130_fd_sc_hd__$(2).lib ROUTED_DEF=$(VIEWS_DIR)/$(1)/cma.def SPEF=$(VIEWS_DIR)/$(1)/cma_$(2).spef \
    SDC=$(VIEW_SDC_DIR)/$(or $(4),cma)_shift.sdc $(VIEWER) -exit -no_init -no_splash -threads 1 tests/timing_view.tcl'
# The compact level's pins stand elsewhere by design, so only their order is compared with the base's
COMPACT_VIEW_RUN = python3 tests/check_views.py --def $(VIEWS_DIR)/compact/cma.def --lef $(VIEWS_DIR)/compact/cma.lef \
    --pins $(VIEWS_DIR)/compact/cma.pins --order-pins $(VIEWS_DIR)/spare/cma.pins \
    --netlist $(VIEWS_DIR)/compact/cma.v $(VIEWS_DIR)/compact/cma.pg.v
LAYOUT_VIEW_RUN = python3 tests/check_views.py --def $(VIEWS_DIR)/$(1)/cma.def --lef $(VIEWS_DIR)/$(1)/cma.lef \
    --pins $(VIEWS_DIR)/$(1)/cma.pins --other-pins $(VIEWS_DIR)/$(2)/cma.pins \
    --netlist $(VIEWS_DIR)/$(1)/cma.v $(VIEWS_DIR)/$(1)/cma.pg.v

check-views: views
	@mkdir -p $(VIEWS_DIR)/checks
	$(TALLY) check-views --log $(VIEWS_DIR)/checks/check.log --jobs 4 --expect 1680 \
	    "frozen=$(call LAYOUT_VIEW_RUN,frozen,eco)" "eco=$(call LAYOUT_VIEW_RUN,eco,frozen)" \
	    "frames=$(call LAYOUT_VIEW_RUN,frames,eco)" "spare=$(call LAYOUT_VIEW_RUN,spare,frames)" \
	    "metal=$(call LAYOUT_VIEW_RUN,metal,spare)" "fast=$(call LAYOUT_VIEW_RUN,fast,spare)" \
	    "compact=$(call COMPACT_VIEW_RUN)" \
	    $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95, \
	        "frozen_$(corner)=$(call TIMING_VIEW_RUN,frozen,$(corner),$(CELL_LIB_DIR),frozen)" \
	        "eco_$(corner)=$(call TIMING_VIEW_RUN,eco,$(corner),$(KIT_DIR)/lib,eco)" \
	        "frames_$(corner)=$(call TIMING_VIEW_RUN,frames,$(corner),$(KIT_DIR)/lib,frames)" \
	        "spare_$(corner)=$(call TIMING_VIEW_RUN,spare,$(corner),$(KIT_DIR)/lib,spare)" \
	        "metal_$(corner)=$(call TIMING_VIEW_RUN,metal,$(corner),$(KIT_DIR)/lib,metal)" \
	        "fast_$(corner)=$(call TIMING_VIEW_RUN,fast,$(corner),$(KIT_DIR)/lib,fast,cma_fast)" \
	        "compact_$(corner)=$(call TIMING_VIEW_RUN,compact,$(corner),$(KIT_DIR)/lib,compact)" \
	        "frozen_shift_$(corner)=$(call SHIFT_VIEW_RUN,frozen,$(corner),$(CELL_LIB_DIR))" \
	        "eco_shift_$(corner)=$(call SHIFT_VIEW_RUN,eco,$(corner),$(KIT_DIR)/lib)" \
	        "frames_shift_$(corner)=$(call SHIFT_VIEW_RUN,frames,$(corner),$(KIT_DIR)/lib)" \
	        "spare_shift_$(corner)=$(call SHIFT_VIEW_RUN,spare,$(corner),$(KIT_DIR)/lib)" \
	        "metal_shift_$(corner)=$(call SHIFT_VIEW_RUN,metal,$(corner),$(KIT_DIR)/lib)" \
	        "fast_shift_$(corner)=$(call SHIFT_VIEW_RUN,fast,$(corner),$(KIT_DIR)/lib,cma_fast)" \
	        "compact_shift_$(corner)=$(call SHIFT_VIEW_RUN,compact,$(corner),$(KIT_DIR)/lib)")

# Show that the checks fail on an abstract with one pin moved and a netlist without one instance,
# on the slow timing model compared with the typical corner's timing, and on the model of each mode
# compared with the other mode's timing
check-views-fault: views
	@rm -rf $(VIEWS_DIR)/fault && mkdir -p $(VIEWS_DIR)/fault/lef
	sed -f tests/cases/views_moved_pin.sed $(VIEWS_DIR)/frozen/cma.lef > $(VIEWS_DIR)/fault/cma.lef
	grep -v '^ *sky130_fd_sc_hd__conb_1 ' $(VIEWS_DIR)/frozen/cma.v > $(VIEWS_DIR)/fault/cma.v
	@if cmp -s $(VIEWS_DIR)/frozen/cma.lef $(VIEWS_DIR)/fault/cma.lef || cmp -s $(VIEWS_DIR)/frozen/cma.v $(VIEWS_DIR)/fault/cma.v; then \
	    echo "error: the edits changed nothing"; exit 1; fi
	@if python3 tests/check_views.py --def $(VIEWS_DIR)/frozen/cma.def --lef $(VIEWS_DIR)/fault/cma.lef \
	    --pins $(VIEWS_DIR)/frozen/cma.pins --netlist $(VIEWS_DIR)/fault/cma.v > $(VIEWS_DIR)/fault/layout.log; then \
	    echo "error: the view check passed a moved pin and a missing instance"; exit 1; fi
	@grep '^FAIL pins' $(VIEWS_DIR)/fault/layout.log && grep '^FAIL pin_order' $(VIEWS_DIR)/fault/layout.log && \
	    grep '^FAIL netlist' $(VIEWS_DIR)/fault/layout.log || { echo "error: the view check failed for another reason"; exit 1; }
	@if python3 tests/check_timing_view.py --liberty-view $(VIEWS_DIR)/frozen/cma_ss_100C_1v60.lib --work $(VIEWS_DIR)/fault/timing \
	    --command "TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LIBERTY=$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	    ROUTED_DEF=$(VIEWS_DIR)/frozen/cma.def SPEF=$(VIEWS_DIR)/frozen/cma_tt_025C_1v80.spef SDC=$(VIEW_SDC_DIR)/cma_func.sdc \
	    $(VIEWER) -exit -no_init -no_splash -threads 1 tests/timing_view.tcl" > $(VIEWS_DIR)/fault/timing.log; then \
	    echo "error: the timing view check passed the slow view against typical timing"; exit 1; fi
	@grep -m1 '^FAIL output' $(VIEWS_DIR)/fault/timing.log || { echo "error: the timing view check failed for another reason"; exit 1; }
	@if python3 tests/check_timing_view.py --mode shift --liberty-view $(VIEWS_DIR)/frozen/cma_shift_ss_100C_1v60.lib \
	    --work $(VIEWS_DIR)/fault/shift_in_func --command "TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    LIBERTY=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib ROUTED_DEF=$(VIEWS_DIR)/frozen/cma.def \
	    SPEF=$(VIEWS_DIR)/frozen/cma_ss_100C_1v60.spef SDC=$(VIEW_SDC_DIR)/cma_func.sdc \
	    $(VIEWER) -exit -no_init -no_splash -threads 1 tests/timing_view.tcl" > $(VIEWS_DIR)/fault/shift_in_func.log; then \
	    echo "error: the timing view check passed the model of mode shift against the timing of mode func"; exit 1; fi
	@grep -m1 '^FAIL output:scan_out.*no path in the layout' $(VIEWS_DIR)/fault/shift_in_func.log || \
	    { echo "error: the check of the model of mode shift failed for another reason"; exit 1; }
	@if python3 tests/check_timing_view.py --mode shift --liberty-view $(VIEWS_DIR)/frozen/cma_ss_100C_1v60.lib \
	    --work $(VIEWS_DIR)/fault/func_in_shift --command "TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    LIBERTY=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib ROUTED_DEF=$(VIEWS_DIR)/frozen/cma.def \
	    SPEF=$(VIEWS_DIR)/frozen/cma_ss_100C_1v60.spef SDC=$(VIEW_SDC_DIR)/cma_shift.sdc \
	    $(VIEWER) -exit -no_init -no_splash -threads 1 tests/timing_view.tcl" > $(VIEWS_DIR)/fault/func_in_shift.log; then \
	    echo "error: the timing view check passed the model of mode func against the timing of mode shift"; exit 1; fi
	@grep -m1 '^FAIL pins: scan_out' $(VIEWS_DIR)/fault/func_in_shift.log || \
	    { echo "error: the check of the model of mode func in mode shift failed for another reason"; exit 1; }
	@echo "check-views-fault: the moved pin, the missing instance, the wrong corner and each model in the other mode were caught"

# 100 MHz grade (cma_fast): revision 0x434D4103 implemented afresh at 10 ns under the updated kit on
# the released floorplan. Its RTL is a copy with the frame counter's, revision 0x434D4103's and the
# grade's patches applied; the stages to routing are the frozen design's, run by a second make in
# the grade's build folder with the grade's constraints, chain heads and the kit update's views;
# the spare islands of the tape-out base and the GDS follow here.
FAST_DIR ?= $(BUILD)/fast
FAST_SRC := $(FAST_DIR)/src
FAST_GRADE_PATCH ?= eco/fast/rtl.patch
FAST_SCAN_HEADS ?= unreset
FAST_PATCHES = $(METAL_PATCHES) $(FAST_GRADE_PATCH)
FAST_DESIGN := $(FAST_SRC)/design.json
FAST_SDC_FILES := constraints/cma.sdc constraints/cma_fast_func.sdc constraints/cma_fast_shift.sdc
FAST_PERIOD := 10.0
# The grade runs frames with seed 2, whose reg_clk at 10 ns never brings a rising edge within an
# eighth of a clk period of a falling clk edge, so that its sweeps take the nearest phase. Sign-off
# takes twelve runs at most, and the frozen design's eleven with this one make twelve; seed 1, with
# the preferred phase, runs at 10 ns in make frames-seeds.
FAST_RUNS := +test=frames\ +seed=2
# The released floorplan's core width (3531.88 um at (62.10, 68.00) um in a die of 3655.68 x 1827.84 um);
# its pins are put back from the frozen design's floorplan
FAST_CORE_WIDTH := 3531.88
FAST_KIT_LIB := $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_DIR) KIT_DIR=$(KIT_DIR) RTL_LIST=$(FAST_SRC)/rtl.f \
    SDC_NAME=cma_fast SDC_FILES="$(FAST_SDC_FILES)" SCAN_HEADS=$(FAST_SCAN_HEADS) CORE_WIDTH_UM=$(FAST_CORE_WIDTH) \
    PINS_FROM_DEF=$(FLOORPLAN_DB:.odb=.def) RC_RULES_DIR=$(KIT_DIR)/rcx \
    PLATFORM_DIR=$(KIT_DIR)/platform TRACKS_SCRIPT=$(PLATFORM_DIR)/make_tracks.tcl \
    CELL_GDS=$(CELL_GDS) LAYER_TECH=$(LAYER_TECH) \
    SLOW_LIB=$(FAST_KIT_LIB) FAST_LIB=$(KIT_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    TECH_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef
FAST_ENV = $(ECO_ENV) BUILD_DIR=$(FAST_DIR) SDC_NAME=cma_fast RC_RULES_DIR=$(KIT_DIR)/rcx

.PHONY: fast-sources fast-synth fast-place fast-cts fast-route fast fast-finish fast-trial fast-classes
fast-sources: $(FAST_DESIGN)

$(FAST_SRC)/inputs.sha: FORCE
	$(call stamp,$(FAST_PATCHES) $(FRAMES_SOURCES) design.json flow/frames_design.py $(FAST_SDC_FILES),$(FAST_RUNS) $(FAST_PERIOD))

$(FAST_DESIGN): $(FAST_SRC)/inputs.sha
	@rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/model
	@mkdir -p $(FAST_SRC)
	cp -r rtl tb model $(FAST_SRC)/
	@for patch in $(FAST_PATCHES); do \
	    echo "fast: applying $$patch"; \
	    (cd $(FAST_SRC) && patch -p1 --no-backup-if-mismatch --quiet --forward) < $$patch \
	        || { echo "error: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/frames_design.py design.json $(FAST_SRC) --runs $(FAST_RUNS) --period-ns $(FAST_PERIOD) \
	    --sdc constraints/cma_fast_func.sdc --out $@
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $@ > $(FAST_SRC)/rtl.f

# The stages from synthesis to routing, each with its database, in the grade's folder
fast-synth: fast-sources $(KIT_STAMP) $(FLOORPLAN_DB)
	@$(FAST_MAKE) synth

fast-place: fast-sources $(KIT_STAMP) $(FLOORPLAN_DB)
	@$(FAST_MAKE) place

fast-cts: fast-sources $(KIT_STAMP) $(FLOORPLAN_DB)
	@$(FAST_MAKE) cts

fast-route: fast-sources $(KIT_STAMP) $(FLOORPLAN_DB)
	@$(FAST_MAKE) route

# Worst path and failing endpoints of each class at placement, mode func: setup at ss and hold at
# ff, under the updated kit with wires estimated from the placement and ideal clocks
FAST_CLASS_PART = TECH_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    PLATFORM_DIR=$(KIT_DIR)/platform LIBERTY=$(KIT_DIR)/lib/sky130_fd_sc_hd__$(1).lib ROUTED_DEF=$(FAST_DIR)/place/cma.def \
    SPEF=placement SDC=constraints/cma_fast_func.sdc CHECK=$(2) TABLE=$(FAST_DIR)/place/classes/$(2).txt \
    PATHS=$(FAST_DIR)/place/classes/$(2)_paths.txt \
    $(VIEWER) -exit -no_init -no_splash -threads 1 -log $(FAST_DIR)/place/classes/$(2).log flow/path_classes.tcl > /dev/null
fast-classes: fast-place
	@rm -rf $(FAST_DIR)/place/classes && mkdir -p $(FAST_DIR)/place/classes
	@$(call FAST_CLASS_PART,ss_100C_1v60,setup) & setup=$$!; $(call FAST_CLASS_PART,ff_n40C_1v95,hold) & hold=$$!; \
	wait $$setup && wait $$hold || { grep -h 'FAIL\|ERROR' $(FAST_DIR)/place/classes/*.log | head; exit 1; }
	@cat $(FAST_DIR)/place/classes/setup.txt $(FAST_DIR)/place/classes/hold.txt

# The trial: revision 0x434D4103's RTL as released, with the released chain heads, placed at 10 ns
fast-trial:
	@$(MAKE) --no-print-directory fast-classes FAST_DIR=$(BUILD)/fast_trial FAST_GRADE_PATCH= FAST_SCAN_HEADS=released

# The spare islands of the tape-out base, by its script, in the grade's routed layout
FAST_LAYOUT := $(FAST_DIR)/layout
FAST_DB := $(FAST_LAYOUT)/cma.odb
FAST_GDS := $(FAST_LAYOUT)/cma.gds
FAST_ROUTE_DB := $(FAST_DIR)/route/cma.odb
FAST_SPARE_INPUTS = $(FAST_ROUTE_DB) $(KIT_STAMP) $(FAST_SDC_FILES) flow/corners.tcl flow/spare.tcl tools/tools.mk

$(FAST_LAYOUT)/inputs.sha: fast-route $(KIT_STAMP) FORCE
	$(call stamp,$(FAST_SPARE_INPUTS))

$(FAST_DB): $(FAST_LAYOUT)/inputs.sha | $(LOGS)
	@mkdir -p $(@D)
	@echo "fast spare: log $(FAST_DIR)/logs/spare.log"
	@start=$$(date +%s); \
	$(FAST_ENV) SPARE_INPUT=$(FAST_ROUTE_DB) SPARE_OUTPUT=$(FAST_LAYOUT) $(PNR_RUN) -log $(FAST_DIR)/logs/spare.log flow/spare.tcl > /dev/null \
	    || { tail -30 $(FAST_DIR)/logs/spare.log; exit 1; }; \
	echo "fast spare: $$(( $$(date +%s) - start )) s" | tee $(FAST_DIR)/logs/spare.time
	@grep -h '^spare' $(FAST_DIR)/logs/spare.log | tail -8

$(FAST_GDS): $(FAST_DB) flow/gds.py | $(LOGS)
	@echo "fast layout: log $(FAST_DIR)/logs/gds.log"
	@$(GDS_RUN) -rd design=$(FAST_LAYOUT)/cma.def -rd tech=$(LAYER_TECH) \
	    -rd lefs="$(abspath $(ECO_LEFS))" -rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd out=$(FAST_LAYOUT)/cma.new.gds \
	    > $(FAST_DIR)/logs/gds.log 2>&1 || { tail -30 $(FAST_DIR)/logs/gds.log; exit 1; }
	@mv $(FAST_LAYOUT)/cma.new.gds $@

$(FAST_LAYOUT)/cma.png: $(FAST_GDS) flow/picture.tcl
	IMAGE=$@ DEF_FILE=$(FAST_LAYOUT)/cma.def $(VIEWER_RUN) -log $(FAST_DIR)/logs/picture.log flow/picture.tcl > /dev/null

$(FAST_LAYOUT)/cma_clock.png: $(FAST_GDS) flow/picture.tcl
	IMAGE=$@ DEF_FILE=$(FAST_LAYOUT)/cma.def NETS=clock $(VIEWER_RUN) -log $(FAST_DIR)/logs/picture_clock.log flow/picture.tcl > /dev/null

fast: $(FAST_DB)
fast-finish: $(FAST_GDS) $(FAST_LAYOUT)/cma.png $(FAST_LAYOUT)/cma_clock.png

runs/fast.png: $(FAST_LAYOUT)/cma.png
	convert $< -resize 50% $@

runs/fast_clock.png: $(FAST_LAYOUT)/cma_clock.png
	convert $< -resize 50% $@

# Own checks of the 100 MHz grade: the floorplan and scan targets, the layout against the tape-out
# base (no banned cell, the SRAMs in place), the spare inventory, the counter step's unit bench, and
# the scan, four-state and insertion-delay checks on its RTL and layout with the updated kit
FAST_CHECK_DIR := $(BUILD)/checks_fast
FAST_RTL_FILES = $(shell cat $(FAST_SRC)/rtl.f 2>/dev/null)
FAST_KIT_LEFS = TECH_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef
FAST_CHECK_VARS = CHECK_DIR=$(FAST_CHECK_DIR) CHECK_NETLIST=$(FAST_LAYOUT)/cma.v CHECK_DEF=$(FAST_LAYOUT)/cma.def \
    CLOCK_FAULT_CASE=tests/cases/clocks_sram_buffers.sed CLOCK_FAULT_LINES=21 \
    CHECK_LIB_DIR=$(KIT_DIR)/lib CHECK_RULES_DIR=$(KIT_DIR)/rcx CHECK_SDC=constraints/cma_fast_func.sdc \
    CHECK_TECH_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef CHECK_CELL_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    RTL_FILES="$(FAST_RTL_FILES)"
FAST_FLOORPLAN_CHECK = $(FAST_KIT_LEFS) MACRO_LEFS="$(MACRO_LEFS)" FLOORPLAN_DEF=$(FAST_DIR)/floorplan/cma.def \
    $(VIEWER_RUN) $(FLOORPLAN_CHECK)
STEP_DIR := $(FAST_CHECK_DIR)/step
STEP_BUILD = verilator --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir $(1)/obj --top-module step_tb -o step_tb tests/step_tb.sv $(1)/cma_counter_step.sv $(1)/released_step.sv \
    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

.PHONY: own-checks-fast own-checks-fast-faults check-fast-floorplan check-fast-floorplan-fault check-fast-layout \
    check-fast-layout-fault check-fast-spares check-fast-spares-fault check-fast-step check-fast-step-fault \
    check-fast-prefix check-fast-prefix-fault
own-checks-fast: fast-finish
	@failed=""; \
	for check in check-fast-floorplan check-fast-layout check-fast-spares check-fast-step check-fast-prefix; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory own-checks $(FAST_CHECK_VARS) || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "own-checks-fast: failed:$$failed"; exit 1; fi

own-checks-fast-faults: fast-finish
	@failed=""; \
	for check in check-fast-floorplan-fault check-fast-layout-fault check-fast-spares-fault check-fast-step-fault \
	        check-fast-prefix-fault; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in check-scan-fault check-xprop-fault check-clocks-fault; do \
	    $(MAKE) --no-print-directory $$check $(FAST_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-fast-faults: failed:$$failed"; exit 1; fi

# Pin sides, macro rows and orientation, channels, scan flops and balanced chains, routing layers
check-fast-floorplan: fast-place
	@mkdir -p $(FAST_CHECK_DIR)
	PLACED_DEF=$(FAST_DIR)/place/cma.def $(FAST_FLOORPLAN_CHECK) 2>&1 | tee $(FAST_CHECK_DIR)/check_floorplan.log | grep -E '^(FAIL|INFO|check_floorplan)'

# Show that the check fails on the grade's placement with one macro turned the wrong way
check-fast-floorplan-fault: fast-place
	@mkdir -p $(FAST_CHECK_DIR)/fault
	sed -f tests/cases/floorplan_turned_macro.sed $(FAST_DIR)/place/cma.def > $(FAST_CHECK_DIR)/fault/turned_macro.def
	@if PLACED_DEF=$(FAST_CHECK_DIR)/fault/turned_macro.def $(FAST_FLOORPLAN_CHECK) > $(FAST_CHECK_DIR)/fault/floorplan.log 2>&1; then \
	    echo "error: the floorplan check passed a turned macro"; exit 1; fi
	@grep '^FAIL macro_orientation' $(FAST_CHECK_DIR)/fault/floorplan.log || { echo "error: the floorplan check failed for another reason"; tail -5 $(FAST_CHECK_DIR)/fault/floorplan.log; exit 1; }
	@echo "check-fast-floorplan-fault: the turned macro was caught"

# No banned cell of the kit update, and the SRAMs with the tape-out base's cell, place and orientation
check-fast-layout: fast
	@mkdir -p $(FAST_CHECK_DIR)
	@python3 tests/check_eco.py $(SPARE_LAYOUT)/cma.def $(FAST_LAYOUT)/cma.def | tee $(FAST_CHECK_DIR)/check_layout.log

# Show that the check fails on the grade's layout with a turned SRAM and a banned clock buffer
check-fast-layout-fault: fast
	@mkdir -p $(FAST_CHECK_DIR)/fault
	sed -f tests/cases/floorplan_turned_macro.sed -f tests/cases/eco_banned_cell.sed $(FAST_LAYOUT)/cma.def > $(FAST_CHECK_DIR)/fault/layout.def
	@if python3 tests/check_eco.py $(SPARE_LAYOUT)/cma.def $(FAST_CHECK_DIR)/fault/layout.def > $(FAST_CHECK_DIR)/fault/layout.log; then \
	    echo "error: the layout check passed a turned SRAM and a banned cell"; exit 1; fi
	@grep '^FAIL banned' $(FAST_CHECK_DIR)/fault/layout.log && grep '^FAIL macros' $(FAST_CHECK_DIR)/fault/layout.log \
	    || { echo "error: the layout check failed for another reason"; cat $(FAST_CHECK_DIR)/fault/layout.log; exit 1; }
	@echo "check-fast-layout-fault: the turned SRAM and the banned cell were caught"

# The spare inventory against the specification's table, as on the tape-out base
check-fast-spares: fast
	@mkdir -p $(FAST_CHECK_DIR)
	@$(SPARES_RUN) --base $(FAST_LAYOUT)/cma.def | tee $(FAST_CHECK_DIR)/check_spares.log | tail -60
	@tail -1 $(FAST_CHECK_DIR)/check_spares.log | grep -qx PASS

check-fast-spares-fault: fast
	@mkdir -p $(FAST_CHECK_DIR)/fault
	@for entry in $(SPARE_FAULTS); do \
	    case=$${entry%%:*}; item=$${entry##*:}; \
	    sed -f tests/cases/spares_$$case.sed $(FAST_LAYOUT)/cma.def > $(FAST_CHECK_DIR)/fault/$$case.def; \
	    if $(SPARES_RUN) --base $(FAST_CHECK_DIR)/fault/$$case.def > $(FAST_CHECK_DIR)/fault/$$case.log 2>&1; then \
	        echo "error: the inventory check passed the case $$case"; exit 1; fi; \
	    grep -m1 "^FAIL $$item " $(FAST_CHECK_DIR)/fault/$$case.log \
	        || { echo "error: the case $$case failed for another reason"; tail -5 $(FAST_CHECK_DIR)/fault/$$case.log; exit 1; }; \
	done
	@echo "check-fast-spares-fault: the tied output, the missing spare and the moved input were caught"

# The counter step's parallel-prefix trees as synthesis built them: every level wire of the 16 steps
# driven by a two-input cell that reads the level below
FAST_NETLIST := $(FAST_DIR)/synth/cma.synth.v
check-fast-prefix: fast-synth
	@mkdir -p $(FAST_CHECK_DIR)
	@python3 tests/check_prefix.py $(FAST_NETLIST) | tee $(FAST_CHECK_DIR)/check_prefix.log | tail -3

# Show that the check fails on a netlist in which one top-level wire of a tree lost its driver
check-fast-prefix-fault: fast-synth
	@mkdir -p $(FAST_CHECK_DIR)/fault
	sed -f tests/cases/prefix_chain.sed $(FAST_NETLIST) > $(FAST_CHECK_DIR)/fault/prefix.v
	@if cmp -s $(FAST_NETLIST) $(FAST_CHECK_DIR)/fault/prefix.v; then echo "error: the edit changed nothing"; exit 1; fi
	@if python3 tests/check_prefix.py $(FAST_CHECK_DIR)/fault/prefix.v > $(FAST_CHECK_DIR)/fault/prefix.log; then \
	    echo "error: the prefix check passed a tree wire without a driver"; exit 1; fi
	@grep -m1 '^FAIL prefix .*ones\[4\]\[13\]' $(FAST_CHECK_DIR)/fault/prefix.log || { echo "error: the prefix check failed for another reason"; tail -3 $(FAST_CHECK_DIR)/fault/prefix.log; exit 1; }
	@echo "check-fast-prefix-fault: the tree wire without a driver was caught"

# The grade's counter step against the released step on every 16-bit value and both weights
check-fast-step: fast-sources
	@rm -rf $(STEP_DIR) && mkdir -p $(STEP_DIR)
	cp $(FAST_SRC)/rtl/cma_counter_step.sv $(STEP_DIR)/
	sed 's/^module cma_counter_step /module cma_counter_step_released /' rtl/cma_counter_step.sv > $(STEP_DIR)/released_step.sv
	@grep -q '^module cma_counter_step_released ' $(STEP_DIR)/released_step.sv || { echo "error: the released step was not renamed"; exit 1; }
	$(call STEP_BUILD,$(STEP_DIR))
	$(STEP_DIR)/obj/step_tb | tee $(STEP_DIR)/run.log
	@grep -v '^- ' $(STEP_DIR)/run.log | tail -1 | grep -qx 'PASS' || { echo "check-fast-step: FAIL"; exit 1; }
	@echo "check-fast-step: pass"

# Show that the unit bench fails on a step with one prefix term flipped
check-fast-step-fault: fast-sources
	@rm -rf $(STEP_DIR)_fault && mkdir -p $(STEP_DIR)_fault
	sed -f tests/cases/step_flipped_prefix.sed $(FAST_SRC)/rtl/cma_counter_step.sv > $(STEP_DIR)_fault/cma_counter_step.sv
	@if cmp -s $(FAST_SRC)/rtl/cma_counter_step.sv $(STEP_DIR)_fault/cma_counter_step.sv; then echo "error: the edit changed nothing"; exit 1; fi
	sed 's/^module cma_counter_step /module cma_counter_step_released /' rtl/cma_counter_step.sv > $(STEP_DIR)_fault/released_step.sv
	$(call STEP_BUILD,$(STEP_DIR)_fault)
	@if $(STEP_DIR)_fault/obj/step_tb > $(STEP_DIR)_fault/run.log 2>&1 \
	    && grep -v '^- ' $(STEP_DIR)_fault/run.log | tail -1 | grep -qx 'PASS'; then \
	    echo "error: the unit bench passed a flipped prefix term"; exit 1; fi
	@grep -m1 '^FAIL' $(STEP_DIR)_fault/run.log
	@echo "check-fast-step-fault: the flipped prefix term was caught"

# The grade's views, with its own constraints
# Its timing models are written after the router's hook below, which times each input of a gate
# on its own as sign-off does. Under the router's default, two inputs of o22ai_2 on tag_valid's
# hold path that carry one signal counted as switching together, faster than the cell's table,
# and the hold constraints stood 0.02 to 0.09 ns above the layout's timing (run r19).
# The released levels keep the default, which also moves their minimum period, so that their
# models stay as released.
VIEW_TIMING_HOOK_fast := tools/timing_models.tcl
$(eval $(call LEVEL_VIEWS,fast,$(FAST_DB),$(FAST_GDS),$(KIT_DIR)/lib,$(KIT_DIR)/rcx,cma_fast))

# Compact level (cma_compact): revision 0x434D4103 implemented afresh at 12.5 ns under the updated
# kit in the derivative's 3,200 x 1,600 um slot. Its RTL is revision 0x434D4103's patched copy; the
# stages to routing are the frozen design's, run by a second make in the level's build folder with
# the level's settings (flow/compact.tcl) and the released pin order; the spare islands and the
# GDS follow here.
COMPACT_DIR ?= $(BUILD)/compact
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_RTL_LIST := $(METAL_DIR)/synth/rtl.f
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_DIR) KIT_DIR=$(KIT_DIR) RTL_LIST=$(COMPACT_RTL_LIST) \
    LEVEL_SETTINGS=$(COMPACT_SETTINGS) PIN_ORDER_DEF=$(SPARE_LAYOUT)/cma.def RC_RULES_DIR=$(KIT_DIR)/rcx \
    PLATFORM_DIR=$(KIT_DIR)/platform TRACKS_SCRIPT=$(PLATFORM_DIR)/make_tracks.tcl \
    CELL_GDS=$(CELL_GDS) LAYER_TECH=$(LAYER_TECH) \
    SLOW_LIB=$(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib FAST_LIB=$(KIT_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    TECH_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef
COMPACT_ENV = $(ECO_ENV) BUILD_DIR=$(COMPACT_DIR) RC_RULES_DIR=$(KIT_DIR)/rcx LEVEL_SETTINGS=$(COMPACT_SETTINGS)

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact compact-finish compact-classes \
    compact-global-route compact-trial
COMPACT_PREREQUISITES = $(COMPACT_RTL_LIST) $(KIT_STAMP) $(SPARE_DB)
compact-synth: $(COMPACT_PREREQUISITES)
	@$(COMPACT_MAKE) synth

compact-floorplan: $(COMPACT_PREREQUISITES)
	@$(COMPACT_MAKE) floorplan

compact-place: $(COMPACT_PREREQUISITES)
	@$(COMPACT_MAKE) place

compact-cts: $(COMPACT_PREREQUISITES)
	@$(COMPACT_MAKE) cts

compact-route: $(COMPACT_PREREQUISITES)
	@$(COMPACT_MAKE) route

# Worst path and failing endpoints of each class at placement, mode func: setup at ss and hold at
# ff, under the updated kit with wires estimated from the placement and ideal clocks
COMPACT_CLASS_PART = TECH_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    PLATFORM_DIR=$(KIT_DIR)/platform LIBERTY=$(KIT_DIR)/lib/sky130_fd_sc_hd__$(1).lib ROUTED_DEF=$(COMPACT_DIR)/place/cma.def \
    SPEF=placement SDC=constraints/cma_func.sdc CHECK=$(2) TABLE=$(COMPACT_DIR)/place/classes/$(2).txt \
    PATHS=$(COMPACT_DIR)/place/classes/$(2)_paths.txt \
    $(VIEWER) -exit -no_init -no_splash -threads 1 -log $(COMPACT_DIR)/place/classes/$(2).log flow/path_classes.tcl > /dev/null
compact-classes: compact-place
	@rm -rf $(COMPACT_DIR)/place/classes && mkdir -p $(COMPACT_DIR)/place/classes
	@$(call COMPACT_CLASS_PART,ss_100C_1v60,setup) & setup=$$!; $(call COMPACT_CLASS_PART,ff_n40C_1v95,hold) & hold=$$!; \
	wait $$setup && wait $$hold || { grep -h 'FAIL\|ERROR' $(COMPACT_DIR)/place/classes/*.log | head; exit 1; }
	@cat $(COMPACT_DIR)/place/classes/setup.txt $(COMPACT_DIR)/place/classes/hold.txt

# Global routes of the clock tree stage's database, with the congestion report, the clock latency
# and the worst paths, and no repair; the trial's judgment before detailed routing
compact-global-route: compact-cts
	@mkdir -p $(COMPACT_DIR)/global_route
	@echo "compact global route: log $(COMPACT_DIR)/logs/global_route.log"
	@$(COMPACT_ENV) STOP_AFTER=global_route $(PNR_RUN) -log $(COMPACT_DIR)/logs/global_route.log flow/route.tcl > /dev/null \
	    || { tail -30 $(COMPACT_DIR)/logs/global_route.log; exit 1; }
	@grep -h '^route' $(COMPACT_DIR)/logs/global_route.log
	python3 flow/congestion_map.py $(COMPACT_DIR)/global_route/cma.guide $(COMPACT_DIR)/global_route/cma.def \
	    $(KIT_DIR)/lef/sky130_fd_sc_hd.tlef --image $(COMPACT_DIR)/global_route/congestion.png \
	    --window centre:1300,485,1900,1123 --window band:62,485,2556,1123 | tee $(COMPACT_DIR)/global_route/congestion.txt

runs/compact_congestion.png: compact-global-route
	convert $(COMPACT_DIR)/global_route/congestion.png -resize 50% $@

$(COMPACT_DIR)/place/cma.png: compact-place flow/picture.tcl
	IMAGE=$@ DEF_FILE=$(COMPACT_DIR)/place/cma.def $(VIEWER_RUN) -log $(COMPACT_DIR)/logs/picture_place.log flow/picture.tcl > /dev/null

compact-trial: compact-classes compact-global-route $(COMPACT_DIR)/place/cma.png

# The spare islands of the tape-out base, at the level's own centres, in its routed layout
COMPACT_LAYOUT := $(COMPACT_DIR)/layout
COMPACT_DB := $(COMPACT_LAYOUT)/cma.odb
COMPACT_GDS := $(COMPACT_LAYOUT)/cma.gds
COMPACT_ROUTE_DB := $(COMPACT_DIR)/route/cma.odb
COMPACT_SPARE_INPUTS = $(COMPACT_ROUTE_DB) $(KIT_STAMP) $(SDC_FILES) $(COMPACT_SETTINGS) flow/corners.tcl flow/spare.tcl tools/tools.mk

$(COMPACT_LAYOUT)/inputs.sha: compact-route $(KIT_STAMP) FORCE
	$(call stamp,$(COMPACT_SPARE_INPUTS))

$(COMPACT_DB): $(COMPACT_LAYOUT)/inputs.sha | $(LOGS)
	@mkdir -p $(@D)
	@echo "compact spare: log $(COMPACT_DIR)/logs/spare.log"
	@start=$$(date +%s); \
	$(COMPACT_ENV) SPARE_INPUT=$(COMPACT_ROUTE_DB) SPARE_OUTPUT=$(COMPACT_LAYOUT) $(PNR_RUN) -log $(COMPACT_DIR)/logs/spare.log flow/spare.tcl > /dev/null \
	    || { tail -30 $(COMPACT_DIR)/logs/spare.log; exit 1; }; \
	echo "compact spare: $$(( $$(date +%s) - start )) s" | tee $(COMPACT_DIR)/logs/spare.time
	@grep -h '^spare' $(COMPACT_DIR)/logs/spare.log | tail -8

$(COMPACT_GDS): $(COMPACT_DB) flow/gds.py | $(LOGS)
	@echo "compact layout: log $(COMPACT_DIR)/logs/gds.log"
	@$(GDS_RUN) -rd design=$(COMPACT_LAYOUT)/cma.def -rd tech=$(LAYER_TECH) \
	    -rd lefs="$(abspath $(ECO_LEFS))" -rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd out=$(COMPACT_LAYOUT)/cma.new.gds \
	    > $(COMPACT_DIR)/logs/gds.log 2>&1 || { tail -30 $(COMPACT_DIR)/logs/gds.log; exit 1; }
	@mv $(COMPACT_LAYOUT)/cma.new.gds $@

$(COMPACT_LAYOUT)/cma.png: $(COMPACT_GDS) flow/picture.tcl
	IMAGE=$@ DEF_FILE=$(COMPACT_LAYOUT)/cma.def $(VIEWER_RUN) -log $(COMPACT_DIR)/logs/picture.log flow/picture.tcl > /dev/null

$(COMPACT_LAYOUT)/cma_clock.png: $(COMPACT_GDS) flow/picture.tcl
	IMAGE=$@ DEF_FILE=$(COMPACT_LAYOUT)/cma.def NETS=clock $(VIEWER_RUN) -log $(COMPACT_DIR)/logs/picture_clock.log flow/picture.tcl > /dev/null

compact: $(COMPACT_DB)
compact-finish: $(COMPACT_GDS) $(COMPACT_LAYOUT)/cma.png $(COMPACT_LAYOUT)/cma_clock.png

runs/compact.png: $(COMPACT_LAYOUT)/cma.png
	convert $< -resize 50% $@

runs/compact_clock.png: $(COMPACT_LAYOUT)/cma_clock.png
	convert $< -resize 50% $@

# The compact level's views, with the released constraints, its timing models written after the
# same timer settings as the grade's
VIEW_TIMING_HOOK_compact := tools/timing_models.tcl
$(eval $(call LEVEL_VIEWS,compact,$(COMPACT_DB),$(COMPACT_GDS),$(KIT_DIR)/lib,$(KIT_DIR)/rcx))

# Trial mapping of the spare inventory in the compact outline, as run r13 sized it on the tape-out
# base: revision 0x434D4102 laid out in the slot with the level's spare islands, and revision
# 0x434D4103's change mapped onto those spares by the metal-only ECO; the slew and load of the new
# nets tell whether the islands serve
COMPACT_MAPPING_DIR := $(BUILD)/compact_mapping
.PHONY: compact-mapping
compact-mapping: $(FRAMES_DIR)/synth/rtl.f $(METAL_NETLIST) $(FRAMES_NETLIST) $(KIT_STAMP) $(SPARE_DB)
	@$(MAKE) --no-print-directory compact-route COMPACT_DIR=$(COMPACT_MAPPING_DIR) COMPACT_RTL_LIST=$(FRAMES_DIR)/synth/rtl.f
	@mkdir -p $(COMPACT_MAPPING_DIR)/spare/layout $(COMPACT_MAPPING_DIR)/patch
	$(COMPACT_ENV) BUILD_DIR=$(COMPACT_MAPPING_DIR) SPARE_INPUT=$(COMPACT_MAPPING_DIR)/route/cma.odb \
	    SPARE_OUTPUT=$(COMPACT_MAPPING_DIR)/spare/layout $(PNR_RUN) -log $(COMPACT_MAPPING_DIR)/logs/spare.log flow/spare.tcl > /dev/null
	@rm -rf $(COMPACT_MAPPING_DIR)/patch/mapping
	python3 flow/metal_patch.py --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    --original $(FRAMES_NETLIST) --patched $(METAL_NETLIST) --layout $(COMPACT_MAPPING_DIR)/spare/layout/cma.v \
	    --layout-def $(COMPACT_MAPPING_DIR)/spare/layout/cma.def \
	    --map-command '$(SPARE_MAP_COMMAND)' --prove-command '$(COMBINATIONAL_PROVE_COMMAND)' \
	    --work $(COMPACT_MAPPING_DIR)/patch/mapping --out $(COMPACT_MAPPING_DIR)/patch/patch.tcl \
	    --report $(COMPACT_MAPPING_DIR)/patch/patch.txt
	$(ECO_ENV) BUILD_DIR=$(COMPACT_MAPPING_DIR) METAL_PATCH=$(COMPACT_MAPPING_DIR)/patch/patch.tcl \
	    $(PNR_RUN) -log $(COMPACT_MAPPING_DIR)/logs/eco_metal.log flow/eco_metal.tcl > /dev/null
	@grep -h '^eco_metal' $(COMPACT_MAPPING_DIR)/logs/eco_metal.log | tail -14

# Own checks of the compact level: the floorplan and scan targets in its slot, the kit update's banned
# cells, the spare inventory, the supply feed points, and the scan, four-state and clock checks on
# its layout with the updated kit
COMPACT_CHECK_DIR := $(BUILD)/checks_compact
COMPACT_CHECK_VARS = CHECK_DIR=$(COMPACT_CHECK_DIR) CHECK_NETLIST=$(COMPACT_LAYOUT)/cma.v CHECK_DEF=$(COMPACT_LAYOUT)/cma.def \
    CLOCK_FAULT_CASE=tests/cases/clocks_sram_buffers.sed CLOCK_FAULT_LINES=21 \
    CHECK_LIB_DIR=$(KIT_DIR)/lib CHECK_RULES_DIR=$(KIT_DIR)/rcx \
    CHECK_TECH_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef CHECK_CELL_LEF=$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    RTL_FILES="$(METAL_RTL_FILES)"
COMPACT_FLOORPLAN_CHECK = $(FAST_KIT_LEFS) MACRO_LEFS="$(MACRO_LEFS)" FLOORPLAN_DEF=$(COMPACT_DIR)/floorplan/cma.def \
    SLOT_UM="3200 1600" UTILIZATION_MAX=65 BAND_MACROS=singles PIN_ORDER_DEF=$(SPARE_LAYOUT)/cma.def \
    QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash -threads 1 $(FLOORPLAN_CHECK)
COMPACT_SOURCES := signoff/cma_compact.sources.toml

.PHONY: own-checks-compact own-checks-compact-faults check-compact-floorplan check-compact-floorplan-fault \
    check-compact-layout check-compact-layout-fault check-compact-spares check-compact-spares-fault \
    check-compact-sources check-compact-sources-fault compact-sources
own-checks-compact: compact-finish
	@failed=""; \
	for check in check-compact-floorplan check-compact-layout check-compact-spares check-compact-sources check-kit; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory own-checks $(COMPACT_CHECK_VARS) || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "own-checks-compact: failed:$$failed"; exit 1; fi

own-checks-compact-faults: compact-finish
	@failed=""; \
	for check in check-compact-floorplan-fault check-compact-layout-fault check-compact-spares-fault \
	        check-compact-sources-fault check-kit-fault; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in check-scan-fault check-xprop-fault check-clocks-fault check-clocks-skew-fault; do \
	    $(MAKE) --no-print-directory $$check $(COMPACT_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-compact-faults: failed:$$failed"; exit 1; fi

# Pin sides and released order, macro rows, orientation and read sides, the singles memory in the
# band, utilization at most 65%, the outline within the slot, scan flops, balanced chains, layers
check-compact-floorplan: compact-place
	@mkdir -p $(COMPACT_CHECK_DIR)
	PLACED_DEF=$(COMPACT_DIR)/place/cma.def $(COMPACT_FLOORPLAN_CHECK) 2>&1 | tee $(COMPACT_CHECK_DIR)/check_floorplan.log | grep -E '^(FAIL|INFO|check_floorplan)'

# Show that the check fails on the level's placement with two west pins swapped, the singles
# memory or bank 0 turned, or the die widened beyond the slot, one case at a time
COMPACT_FLOORPLAN_FAULTS := floorplan_swapped_pins:pin_order floorplan_band_macro_turned:read_side \
    floorplan_wide_die:slot floorplan_turned_macro:read_side
check-compact-floorplan-fault: compact-place
	@mkdir -p $(COMPACT_CHECK_DIR)/fault
	@for entry in $(COMPACT_FLOORPLAN_FAULTS); do \
	    case=$${entry%%:*}; rule=$${entry##*:}; \
	    sed -f tests/cases/$$case.sed $(COMPACT_DIR)/place/cma.def > $(COMPACT_CHECK_DIR)/fault/$$case.def; \
	    if cmp -s $(COMPACT_DIR)/place/cma.def $(COMPACT_CHECK_DIR)/fault/$$case.def; then echo "error: $$case changed nothing"; exit 1; fi; \
	    if PLACED_DEF=$(COMPACT_CHECK_DIR)/fault/$$case.def $(COMPACT_FLOORPLAN_CHECK) > $(COMPACT_CHECK_DIR)/fault/$$case.log 2>&1; then \
	        echo "error: the floorplan check passed $$case"; exit 1; fi; \
	    grep "^FAIL $$rule" $(COMPACT_CHECK_DIR)/fault/$$case.log \
	        || { echo "error: the floorplan check failed $$case for another reason"; tail -5 $(COMPACT_CHECK_DIR)/fault/$$case.log; exit 1; }; \
	done
	@echo "check-compact-floorplan-fault: the swapped pins, the turned macros and the wide die were caught"

# No banned cell of the kit update in the layout
check-compact-layout: compact
	@mkdir -p $(COMPACT_CHECK_DIR)
	@python3 tests/check_eco.py --banned $(COMPACT_LAYOUT)/cma.def | tee $(COMPACT_CHECK_DIR)/check_layout.log

# Show that the check fails on the layout with a banned clock buffer
check-compact-layout-fault: compact
	@mkdir -p $(COMPACT_CHECK_DIR)/fault
	sed -f tests/cases/eco_banned_cell.sed $(COMPACT_LAYOUT)/cma.def > $(COMPACT_CHECK_DIR)/fault/layout.def
	@if python3 tests/check_eco.py --banned $(COMPACT_CHECK_DIR)/fault/layout.def > $(COMPACT_CHECK_DIR)/fault/layout.log; then \
	    echo "error: the layout check passed a banned cell"; exit 1; fi
	@grep '^FAIL banned' $(COMPACT_CHECK_DIR)/fault/layout.log || { echo "error: the layout check failed for another reason"; cat $(COMPACT_CHECK_DIR)/fault/layout.log; exit 1; }
	@echo "check-compact-layout-fault: the banned cell was caught"

# The spare inventory against the specification's table, as on the tape-out base
check-compact-spares: compact
	@mkdir -p $(COMPACT_CHECK_DIR)
	@$(SPARES_RUN) --base $(COMPACT_LAYOUT)/cma.def | tee $(COMPACT_CHECK_DIR)/check_spares.log | tail -60
	@tail -1 $(COMPACT_CHECK_DIR)/check_spares.log | grep -qx PASS

check-compact-spares-fault: compact
	@mkdir -p $(COMPACT_CHECK_DIR)/fault
	@for entry in $(SPARE_FAULTS); do \
	    case=$${entry%%:*}; item=$${entry##*:}; \
	    sed -f tests/cases/spares_$$case.sed $(COMPACT_LAYOUT)/cma.def > $(COMPACT_CHECK_DIR)/fault/$$case.def; \
	    if $(SPARES_RUN) --base $(COMPACT_CHECK_DIR)/fault/$$case.def > $(COMPACT_CHECK_DIR)/fault/$$case.log 2>&1; then \
	        echo "error: the inventory check passed the case $$case"; exit 1; fi; \
	    grep -m1 "^FAIL $$item " $(COMPACT_CHECK_DIR)/fault/$$case.log \
	        || { echo "error: the case $$case failed for another reason"; tail -5 $(COMPACT_CHECK_DIR)/fault/$$case.log; exit 1; }; \
	done
	@echo "check-compact-spares-fault: the tied output, the missing spare and the moved input were caught"

# The level's own supply feed points, generated from its routed layout
compact-sources: compact
	python3 flow/power_sources.py $(COMPACT_LAYOUT)/cma.def $(COMPACT_SOURCES)

check-compact-sources: compact
	@python3 flow/power_sources.py $(COMPACT_LAYOUT)/cma.def $(COMPACT_SOURCES) --check

check-compact-sources-fault: compact
	@mkdir -p $(COMPACT_CHECK_DIR)/fault
	sed -f tests/cases/sources_moved_pin_compact.sed $(COMPACT_LAYOUT)/cma.def > $(COMPACT_CHECK_DIR)/fault/moved_pin.def
	@if cmp -s $(COMPACT_LAYOUT)/cma.def $(COMPACT_CHECK_DIR)/fault/moved_pin.def; then echo "error: the edit changed nothing"; exit 1; fi
	@if python3 flow/power_sources.py $(COMPACT_CHECK_DIR)/fault/moved_pin.def $(COMPACT_SOURCES) --check; then \
	    echo "error: the sources check passed a moved pin"; exit 1; fi
	@echo "check-compact-sources-fault: the moved supply pin was caught"

# Worst path of each class, mode func: setup at the slow corner and hold at the fast corner, for
# each level from its routed layout and the parasitics that sign-off extracted, one session each
SIGNOFF_OUT := build/signoff
PATHS_DIR := $(BUILD)/paths
# $(call PATH_PART,LEVEL,DEF,TECH_LEF,CELL_LEF,LIBERTY_DIR,CONFIG,CORNER,CHECK[,CONSTRAINTS_NAME])
PATH_PART = TECH_LEF=$(3) CELL_LEF=$(4) LIBERTY=$(5)/sky130_fd_sc_hd__$(7).lib ROUTED_DEF=$(2) \
    SPEF=$(SIGNOFF_OUT)/$(6)/parasitics/$(7).spef SDC=constraints/$(or $(9),cma)_func.sdc CHECK=$(8) \
    TABLE=$(PATHS_DIR)/$(1)/$(8).txt PATHS=$(PATHS_DIR)/$(1)/$(8)_paths.txt \
    $(VIEWER) -exit -no_init -no_splash -threads 1 -log $(PATHS_DIR)/$(1)/$(8).log flow/path_classes.tcl > /dev/null
PATH_LEVEL = $(call PATH_PART,$(1),$(2),$(3),$(4),$(5),$(6),ss_100C_1v60,setup,$(7)) & pids="$$pids $$!"; \
    $(call PATH_PART,$(1),$(2),$(3),$(4),$(5),$(6),ff_n40C_1v95,hold,$(7)) & pids="$$pids $$!"
PATH_LEVELS = frozen eco frames spare metal fast compact

.PHONY: path-classes
path-classes:
	@rm -rf $(PATHS_DIR) && mkdir -p $(addprefix $(PATHS_DIR)/,$(PATH_LEVELS))
	@echo "path-classes: logs in $(PATHS_DIR)"
	@pids=""; \
	$(call PATH_LEVEL,frozen,$(FINAL_DIR)/cma.def,$(TECH_LEF),$(CELL_LEF),$(CELL_LIB_DIR),cma); \
	$(call PATH_LEVEL,eco,$(ECO_DIR)/cma.def,$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef,$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(KIT_DIR)/lib,cma_eco); \
	$(call PATH_LEVEL,frames,$(FRAMES_LAYOUT)/cma.def,$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef,$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(KIT_DIR)/lib,cma_frames); \
	$(call PATH_LEVEL,spare,$(SPARE_LAYOUT)/cma.def,$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef,$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(KIT_DIR)/lib,cma_spare); \
	$(call PATH_LEVEL,metal,$(METAL_LAYOUT)/cma.def,$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef,$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(KIT_DIR)/lib,cma_metal); \
	$(call PATH_LEVEL,fast,$(FAST_LAYOUT)/cma.def,$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef,$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(KIT_DIR)/lib,cma_fast,cma_fast); \
	$(call PATH_LEVEL,compact,$(COMPACT_LAYOUT)/cma.def,$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef,$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(KIT_DIR)/lib,cma_compact); \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then grep -h 'FAIL\|ERROR' $(PATHS_DIR)/*/*.log | head; echo "path-classes: a part failed"; exit 1; fi
	python3 flow/path_table.py $(foreach level,$(PATH_LEVELS),$(level)=$(PATHS_DIR)/$(level)) --out $(PATHS_DIR)/classes.rst

# Sign-off: the seven levels to GDS and their views, then the sign-off command on the frozen design,
# the ECO, the frame counter, the tape-out base, the metal-only revision, the 100 MHz grade and the
# compact level, two levels at a time on seven cores each, and the project's own checks; every
# failure is reported before the target fails
# A sign-off run holds up to about 7 GB itself while its router or timer holds up to 8.5 GB and its
# DRC deck 3 to 4 GB. Five side by side ran out of the 47 GB and lost two runs to the kernel (run
# r15); three side by side then lost four of six runs to it in the release run of the six levels
# (run r19); two fit.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 7
SIGNOFF_PARALLEL ?= 2
SIGNOFF_LEVELS := cma cma_eco cma_frames cma_spare cma_metal cma_fast cma_compact
.PHONY: signoff
signoff: finish eco-finish eco-frames-finish spare-finish eco-metal-finish metal-sources fast-finish compact-finish views
	@status=0; \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_PARALLEL) -I LEVEL sh -c \
	    'echo "signoff: LEVEL on $(SIGNOFF_JOBS) cores, log $(LOGS)/signoff_LEVEL.log"; \
	     signoff run signoff/LEVEL.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(LOGS)/signoff_LEVEL.log 2>&1' || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	    grep -E '^(PASS|FAIL|N/A|SIGNOFF)' $(LOGS)/signoff_$$level.log || { status=1; echo "signoff: no verdict for $$level"; }; \
	done; \
	for check in own-checks own-checks-eco own-checks-frames own-checks-spare own-checks-metal own-checks-fast \
	        own-checks-compact check-sources check-kit check-views frames-seeds path-classes; do \
	    $(MAKE) --no-print-directory $$check || { status=1; echo "signoff: $$check failed"; }; \
	done; \
	for layout in $(ECO_DIR) $(FRAMES_LAYOUT) $(SPARE_LAYOUT) $(METAL_LAYOUT) $(FAST_LAYOUT); do \
	    python3 flow/power_sources.py $$layout/cma.def $(SOURCES_FILE) --check || status=1; \
	done; \
	exit $$status

# The power tables of the levels document and the record of the group figures, runs/power_groups.csv,
# from the last sign-off of each level; RUN names the run in the record's title line
.PHONY: power-table
power-table:
	python3 flow/power_table.py --signoff build/signoff --levels $(SIGNOFF_LEVELS) --run "$(RUN)"
	python3 flow/power_table.py --signoff build/signoff --levels $(SIGNOFF_LEVELS) --run "$(RUN)" --csv \
	    > $(BUILD)/power_groups.csv
	@echo "power-table: the record is in $(BUILD)/power_groups.csv"
	@tail -n +2 runs/power_groups.csv > $(BUILD)/power_groups.committed
	@tail -n +2 $(BUILD)/power_groups.csv > $(BUILD)/power_groups.made
	@if cmp -s $(BUILD)/power_groups.committed $(BUILD)/power_groups.made; then \
	    echo "power-table: its figures equal those of runs/power_groups.csv, line for line"; \
	else \
	    echo "power-table: its figures differ from those of runs/power_groups.csv:"; \
	    diff $(BUILD)/power_groups.committed $(BUILD)/power_groups.made | head -20 || true; \
	fi

# Continuous integration: the bench and its checks, the flow through placement, the equivalence of
# its netlist, the early sign-off of its layout, the floorplan check and the kit update's check, each
# with its bad input; the count names the steps that ran, and the first failure stops the run
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_STEPS := signoff-ci signoff-ci-frames signoff-ci-metal signoff-ci-fast signoff-ci-compact check-fast-step check-fast-step-fault place \
    equiv early check-floorplan check-floorplan-fault check-kit check-kit-fault

.PHONY: signoff-ci signoff-ci-frames signoff-ci-metal signoff-ci-fast signoff-ci-compact
signoff-ci:
	signoff run signoff/cma.toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci

# The patches of the frame counter apply, and its testbench passes on the patched RTL with coverage
# The configuration's corners name the kit update's copies, which must exist to be read.
signoff-ci-frames: frames-sources $(KIT_STAMP)
	signoff run signoff/cma_frames.toml -j $(THREADS) --only design,bench,coverage --out build/signoff/ci_frames

# The same for revision 0x434D4103, whose patches apply on top of the frame counter's
signoff-ci-metal: metal-sources $(KIT_STAMP)
	signoff run signoff/cma_metal.toml -j $(THREADS) --only design,bench,coverage --out build/signoff/ci_metal

# The 100 MHz grade: its lock, its patches on top of the two revisions', and the locked testbench on
# its RTL at 10 ns with coverage
signoff-ci-fast: fast-sources $(KIT_STAMP)
	signoff run signoff/cma_fast.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/ci_fast

# The compact level: its lock, and its constraints and taps on its placed layout in both modes at
# every corner; the placement needs the tape-out base's layout for the released pin order
signoff-ci-compact: compact-place
	signoff run signoff/cma_compact.toml -j $(THREADS) --early $(COMPACT_DIR)/place/cma.def --out build/signoff/ci_compact

ci:
	@passed=0; begin=$$(date +%s); for step in $(CI_STEPS); do \
	    echo "ci: step $$step"; start=$$(date +%s); \
	    if ! $(MAKE) --no-print-directory $$step; then \
	        echo "ci: $$passed of $(words $(CI_STEPS)) steps passed, $$step failed, the rest did not run"; exit 1; \
	    fi; \
	    passed=$$((passed + 1)); \
	    echo "ci: step $$step passed in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed in $$(( $$(date +%s) - begin )) s"

clean:
	rm -rf $(BUILD)

FORCE:
