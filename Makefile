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

export THREADS PLATFORM_DIR SLOW_LIB FAST_LIB TECH_LEF CELL_LEF MACRO_LEFS MACRO_LIBS DONT_USE_CELLS SYNTH_UNITS RTL_LIST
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
FLOORPLAN_INPUTS = $(NETLIST) $(MACRO_LEFS) $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl tools/tools.mk
PLACE_INPUTS = $(FLOORPLAN_DB) $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/scan.tcl tools/tools.mk
TIMING_INPUTS = $(PLACE_DB) $(SDC_FILES) flow/setup.tcl flow/report.tcl tools/tools.mk
CTS_INPUTS = $(PLACE_DB) $(FAST_LIB) $(SDC_FILES) flow/corners.tcl flow/cts.tcl tools/tools.mk
ROUTE_INPUTS = $(CTS_DB) $(FAST_LIB) $(SDC_FILES) flow/corners.tcl flow/route.tcl tools/tools.mk
FINISH_INPUTS = $(ROUTE_DB) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS) flow/gds.py tools/tools.mk
SETTINGS = $(THREADS) $(SLOW_LIB) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(DONT_USE_CELLS) $(SYNTH_UNITS)

.PHONY: all synth floorplan place timing cts route finish pictures picture early check-floorplan check-floorplan-fault ci tool-check clean FORCE
all: finish

# Write a stamp whose content is the hash of its inputs; its date moves only when that content changes
define stamp
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS)'; sha256sum $(1); } | sha256sum > $@.new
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

# Small copy of the placed picture for the README
runs/place.png: $(BUILD)/place/cma.png
	convert $< -resize 50% $@

# Constraints and taps of the placed layout against the specification
early: $(PLACE_DB)
	signoff run signoff/cma.toml -j $(THREADS) --early $(PLACE_DEF) --out build/signoff/cma.early 2>&1 | tee $(LOGS)/early.log

# Continuous integration: the bench and its checks, the flow through placement, the equivalence of
# its netlist, the early sign-off of its layout and the floorplan check
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants
ci:
	signoff run signoff/cma.toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-fault

clean:
	rm -rf $(BUILD)

FORCE:
