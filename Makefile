# Rosasite-IFQ build through placement, with the checks that CI runs

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD ?= build
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/ifq.v
FLOW_WORK = $(BUILD)/flow
RESULTS = $(FLOW_WORK)/results/asap7/ifq/base
LOGS = $(FLOW_WORK)/logs/asap7/ifq/base
FLOW_SDC ?= constraints/ifq_flow.sdc

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.v))
endif

FLOORPLAN_SCRIPTS = flow/config.mk $(addprefix flow/,floorplan.tcl scan_twin.tcl scan_replace.tcl pins.tcl macros.tcl pdn.tcl)

.PHONY: all synth floorplan global-place place ci-flow timing equivalence \
	check-floorplan check-floorplan-fails clean-flow

all: place

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $(SYNTH_DIR) $(FLOW_SDC) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/results.txt

# Layout
# A new netlist starts the layout afresh, so no stage of an older one is left behind.
$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(FLOW_SDC)
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(LAYOUT_FLOW) do-floorplan

global-place: $(RESULTS)/3_3_place_gp.def

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/check_placed.tcl
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.def

# Timing is repaired once more after detailed placement, and that result is the placement.
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

# DEF and netlist of a saved stage
$(RESULTS)/%.def: $(RESULTS)/%.odb flow/export.tcl
	ODB_FILE=$< DEF_FILE=$@ VERILOG_FILE=$(RESULTS)/$*.v $(LAYOUT_TCL) flow/export.tcl > $(LOGS)/export_$*.log 2>&1

ci-flow: $(RESULTS)/3_3_place_gp.def

# Slow-corner timing of the placed design
timing: $(RESULTS)/3_place.def
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=3_timing > /dev/null
	cat $(FLOW_WORK)/reports/asap7/ifq/base/3_timing.txt

# Equivalence of the last netlist of the CI flow with the RTL
equivalence: $(RESULTS)/3_3_place_gp.def
	$(call prove_equivalence,$(RESULTS)/3_3_place_gp.v,$(BUILD)/equivalence)

# Floorplan and scan targets, at the floorplan and after detailed placement
CHECK_FLOORPLAN = $(LAYOUT_TCL) scripts/check_floorplan.tcl

check-floorplan: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	CHECK_DEF=$(RESULTS)/2_floorplan.def CHECK_STAGE=floorplan SETTINGS=flow/config.mk $(CHECK_FLOORPLAN)
	CHECK_DEF=$(RESULTS)/3_place.def CHECK_STAGE=placed SETTINGS=flow/config.mk $(CHECK_FLOORPLAN)

# The check must fail on the settings in tests/cases, which let signals reach M8.
check-floorplan-fails: $(RESULTS)/3_place.def
	! CHECK_DEF=$(RESULTS)/3_place.def CHECK_STAGE=placed \
		SETTINGS="flow/config.mk tests/cases/floorplan_m8_signals.mk" $(CHECK_FLOORPLAN)

clean-flow:
	rm -rf $(FLOW_WORK) $(BUILD)/equivalence
