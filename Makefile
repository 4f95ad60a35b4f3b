# Rosasite-IFQ build from RTL to GDS, with the checks of CI and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD ?= build

# Level: the base layout (ifq), the derivative (LEVEL=wide, ifq_wide), the
# speed grade (LEVEL=900, ifq_900) or the deep derivative (LEVEL=deep,
# ifq_deep), each in a build folder of its own. Every level takes the patched
# sources below: the base layout and ifq_wide share their netlist, the speed
# grade synthesizes them afresh against its own clock, and ifq_deep
# synthesizes them with the deeper queue's patch.
LEVEL ?= base
ifeq ($(LEVEL),wide)
LEVEL_BUILD = $(BUILD)/wide
SYNTH_DIR = $(BUILD)/eco/synth
FLOW_CONFIG = flow/config_wide.mk
FLOW_SETTINGS = flow/config.mk flow/config_wide.mk
else ifeq ($(LEVEL),900)
LEVEL_BUILD = $(BUILD)/900
SYNTH_DIR = $(BUILD)/900/synth
FLOW_CONFIG = flow/config_900.mk
FLOW_SETTINGS = flow/config.mk flow/config_900.mk
FLOW_SDC = constraints/ifq_900_flow.sdc
# Placement and repair work harder and may spend up to 20% of area on 1% of
# the period (runs/grade-03.rst).
LAYOUT_EFFORT = high
LAYOUT_AREA_PER_PERIOD = 20
else ifeq ($(LEVEL),deep)
LEVEL_BUILD = $(BUILD)/deep
SYNTH_DIR = $(BUILD)/deep/synth
FLOW_CONFIG = flow/config_deep.mk
FLOW_SETTINGS = flow/config.mk flow/config_deep.mk
else ifeq ($(LEVEL),base)
LEVEL_BUILD = $(BUILD)
SYNTH_DIR = $(BUILD)/eco/synth
FLOW_CONFIG = flow/config.mk
FLOW_SETTINGS = flow/config.mk
else
$(error LEVEL is base, wide, 900 or deep)
endif
SYNTH_NETLIST = $(SYNTH_DIR)/ifq.v
# Sign-off name and sources of the level
LEVEL_NAME = $(if $(filter base,$(LEVEL)),ifq,ifq_$(LEVEL))
LEVEL_RTL_FILES = $(if $(filter 900,$(LEVEL)),$(GRADE_RTL_FILES),$(if $(filter deep,$(LEVEL)),$(DEEP_RTL_FILES),$(ECO_RTL_FILES)))
FLOW_WORK = $(LEVEL_BUILD)/flow
FLOW_VARIANT = $(LEVEL)
RESULTS = $(FLOW_WORK)/results/asap7/ifq/$(FLOW_VARIANT)
LOGS = $(FLOW_WORK)/logs/asap7/ifq/$(FLOW_VARIANT)
REPORTS = $(FLOW_WORK)/reports/asap7/ifq/$(FLOW_VARIANT)
FLOW_SDC ?= constraints/ifq_flow.sdc
FLOW_SDC_FILES = $(sort $(FLOW_SDC) $(addprefix constraints/,ifq_flow.sdc clocks.tcl ports.tcl crossings.tcl))

# Queue bank and block record masters of the level, as its layout settings
# name them, for the scripts that run outside the flow
layout_setting = $(lastword $(shell sed -n -E 's/^(export +)?$(1) *[:?]?= *//p' $(FLOW_SETTINGS)))
BANK_MASTER := $(call layout_setting,BANK_MASTER)
RECORD_MASTER := $(call layout_setting,RECORD_MASTER)
export MACRO_MASTERS = $(BANK_MASTER) $(RECORD_MASTER)

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.v))
endif

FLOORPLAN_SCRIPTS = $(FLOW_SETTINGS) $(addprefix flow/,floorplan.tcl scan_twin.tcl scan_replace.tcl pins.tcl macros.tcl pdn.tcl)

.PHONY: all synth floorplan global-place place cts global-route route final bumps spare-list \
	ci-flow timing equivalence check-floorplan check-floorplan-fails clean-flow

all: place

# Synthesis
synth: $(SYNTH_NETLIST)

# Layout
# A new netlist starts the layout afresh, so no stage of an older one is left behind.
$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(FLOW_SDC_FILES)
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(LAYOUT_FLOW) do-floorplan

global-place: $(RESULTS)/3_3_place_gp.def

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(addprefix flow/,global_place_done.tcl scan_stitch.tcl check_placed.tcl spares.tcl port_buffers.tcl)
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.def

# Timing is repaired once more after detailed placement, and that result is the placement.
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

# Clock tree, with timing repair once the port budgets follow it
CTS_SCRIPTS = flow/route.mk flow/cts_prepare.tcl flow/cts_finish.tcl

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(LAYOUT_FLOW) do-4_1_cts do-4_cts

# Global routing, judged before the detailed router starts
global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(LAYOUT_FLOW) do-5_1_grt

# Detailed routing with antenna repair, then filler cells in every row gap
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report with extraction and drop analysis, GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb flow/final_prepare.tcl
	$(LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb
	@true

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(LAYOUT_FLOW) do-gds

# Supply feed points of the drop analysis, one for each bump over the final die
BUMPS = signoff/$(LEVEL_NAME)_bumps.toml

bumps: $(BUMPS)

$(BUMPS): $(RESULTS)/6_final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< $@

# DEF and netlist of a saved stage
$(RESULTS)/%.def: $(RESULTS)/%.odb flow/export.tcl
	ODB_FILE=$< DEF_FILE=$@ VERILOG_FILE=$(RESULTS)/$*.v $(LAYOUT_TCL) flow/export.tcl > $(LOGS)/export_$*.log 2>&1

ci-flow: $(RESULTS)/3_3_place_gp.def

# Slow-corner timing of the placed design, or of TIMING_STAGE (5_1_grt on its global routes)
TIMING_STAGE ?= 3_place
TIMING_NAME = $(firstword $(subst _, ,$(TIMING_STAGE)))_timing

timing: $(RESULTS)/$(TIMING_STAGE).odb
	TIMING_STAGE=$(TIMING_STAGE) $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=$(TIMING_NAME) > /dev/null
	cat $(REPORTS)/$(TIMING_NAME).txt

# Equivalence of the last netlist of the CI flow with the RTL, the patched
# sources' for the derivative
EQUIVALENCE_RTL = $(LEVEL_RTL_FILES)

equivalence: $(RESULTS)/3_3_place_gp.def
	$(call prove_equivalence,$(RESULTS)/3_3_place_gp.v,$(LEVEL_BUILD)/equivalence)

# Floorplan and scan targets, at the floorplan and after detailed placement
CHECK_FLOORPLAN = $(LAYOUT_TCL) scripts/check_floorplan.tcl

# The check at the floorplan alone, for a level that CI does not place
.PHONY: check-floorplan-early
check-floorplan-early: $(RESULTS)/2_floorplan.def
	CHECK_DEF=$(RESULTS)/2_floorplan.def CHECK_STAGE=floorplan SETTINGS="$(FLOW_SETTINGS)" $(CHECK_FLOORPLAN)

# Both stages run whatever the first one gives.
check-floorplan: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	@status=0; \
	CHECK_DEF=$(RESULTS)/2_floorplan.def CHECK_STAGE=floorplan SETTINGS="$(FLOW_SETTINGS)" $(CHECK_FLOORPLAN) || status=1; \
	CHECK_DEF=$(RESULTS)/3_place.def CHECK_STAGE=placed SETTINGS="$(FLOW_SETTINGS)" $(CHECK_FLOORPLAN) || status=1; \
	exit $$status

# The check must fail on the settings in tests/cases, which let signals reach M8.
check-floorplan-fails: $(RESULTS)/3_place.def
	! CHECK_DEF=$(RESULTS)/3_place.def CHECK_STAGE=placed \
		SETTINGS="flow/config.mk tests/cases/floorplan_m8_signals.mk" $(CHECK_FLOORPLAN)

# The derivative's floorplan held to the base's targets (46%, 3:2) must fail
# on utilization and outline.
.PHONY: check-floorplan-wide-fails
check-floorplan-wide-fails: $(RESULTS)/2_floorplan.def
	! CHECK_DEF=$< CHECK_STAGE=floorplan SETTINGS="flow/config.mk" $(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan_base_targets.log 2>&1
	grep -E '^FAIL  (utilization|outline)' $(LOGS)/check_floorplan_base_targets.log
	test "$$(grep -c -E '^FAIL  (utilization|outline)' $(LOGS)/check_floorplan_base_targets.log)" = 2

# A cluster with a NOR2 in place of a NAND2 must fail the spare mix.
.PHONY: check-spares-fails
check-spares-fails: $(RESULTS)/3_place.def
	mkdir -p $(BUILD)/spares
	sed -f tests/cases/spare_wrong_cell.sed $< > $(BUILD)/spares/wrong_cell.def
	! CHECK_DEF=$(BUILD)/spares/wrong_cell.def CHECK_STAGE=placed SETTINGS=flow/config.mk \
		$(CHECK_FLOORPLAN) > $(BUILD)/spares/wrong_cell.log 2>&1
	grep '^FAIL  spare_cells' $(BUILD)/spares/wrong_cell.log
	rm $(BUILD)/spares/wrong_cell.def

# Spare cells of the final layout for metal-only fixes, compared by sign-off
# with the committed copy in doc/
SPARE_LIST = $(LEVEL_BUILD)/spares/spare_cells.csv

spare-list: $(SPARE_LIST)

$(SPARE_LIST): $(RESULTS)/6_final.def scripts/spare_list.py
	mkdir -p $(@D)
	python3 scripts/spare_list.py $< $@

# Patched sources
# The sources of every level are version 1.1's with the patches in eco/
# applied to a copy of the RTL, model and bench: version 1.2's change, then
# the mends of the pack-width bound, the ring capture in a core reset and
# BIST_STATUS after a core reset, and the mend of the ring capture after a
# ring reset, each with its bench checks. The copy's
# synthesis is the netlist of the base layout and of ifq_wide. The metal-only
# ECO of 1.2 on 1.1's layout (eco/eco.tcl, signoff/ifq_eco.toml) is not built
# here, since the base outline is now laid out from these sources.
ECO_BUILD = $(BUILD)/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_RTL_PATCHES = eco/rtl.patch eco/fix_rtl.patch eco/ring_rtl.patch
ECO_PATCHES = eco/rtl.patch eco/bench.patch eco/fix_rtl.patch eco/fix_bench.patch eco/ring_rtl.patch eco/ring_bench.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/ifq.v

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SOURCES)/design.json
eco-synth: $(ECO_NETLIST)

$(ECO_SOURCES)/design.json: design.json $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv model/*.sv model/*.v) scripts/eco_design.py
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SOURCES) > $@

$(ECO_RTL_FILES): $(ECO_SOURCES)/design.json
	@true

# The netlist follows the RTL's patches alone, so that a change of the bench
# does not start the layouts again.
$(ECO_NETLIST): $(ECO_RTL_PATCHES) $(RTL_FILES) $(FLOW_SDC_FILES) tools/synth.tcl | $(ECO_SOURCES)/design.json
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIS) $(ECO_SYNTH_DIR) $(FLOW_SDC) $(THREADS) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/results.txt

# Speed grade ifq_900
# The patched sources are copied into the grade's folder and
# synthesized for the grade's clock. The grade's design description gives
# the bench that clock's period.
GRADE_BUILD = $(BUILD)/900
GRADE_SOURCES = $(GRADE_BUILD)/src
GRADE_RTL_FILES = $(addprefix $(GRADE_SOURCES)/,$(RTL_FILES))
GRADE_NETLIST = $(GRADE_BUILD)/synth/ifq.v
GRADE_SYNTH_SDC = constraints/ifq_900_synth.sdc
GRADE_SDC_FILES = $(addprefix constraints/,ifq_900_synth.sdc ifq_flow.sdc clocks.tcl ports.tcl crossings.tcl)
GRADE_PERIOD_NS = 1.111
# Synthesis builds the grade at high effort, against a period 10% under the
# grade's (constraints/ifq_900_synth.sdc).
GRADE_SYNTH_EFFORT = high

.PHONY: grade-sources grade-synth
grade-sources: $(GRADE_SOURCES)/design.json
grade-synth: $(GRADE_NETLIST)

$(GRADE_SOURCES)/design.json: design.json $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv model/*.sv model/*.v) scripts/eco_design.py
	rm -rf $(GRADE_SOURCES) && mkdir -p $(GRADE_SOURCES)
	cp -r rtl tb model $(GRADE_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(GRADE_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(GRADE_SOURCES) --period clk=$(GRADE_PERIOD_NS) > $@

$(GRADE_RTL_FILES): $(GRADE_SOURCES)/design.json
	@true

$(GRADE_NETLIST): $(ECO_RTL_PATCHES) $(RTL_FILES) $(GRADE_SDC_FILES) tools/synth.tcl | $(GRADE_SOURCES)/design.json
	mkdir -p $(@D)
	SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) $(SYNTHESIS) $(@D) $(GRADE_SYNTH_SDC) $(THREADS) $(GRADE_RTL_FILES) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/results.txt

# Derivative ifq_deep
# The patched sources get the deeper queue's patch, and their bench
# and model get the derivative's, in a copy of their own. The copy's
# register-file models replace the base's.
DEEP_BUILD = $(BUILD)/deep
DEEP_SOURCES = $(DEEP_BUILD)/src
DEEP_PATCHES = $(ECO_PATCHES) eco/deep_rtl.patch eco/deep_bench.patch
DEEP_RTL_FILES = $(addprefix $(DEEP_SOURCES)/,$(RTL_FILES))
DEEP_MACROS = fakeregfile_128x64 fakeregfile_64x64
DEEP_MACRO_MODELS = $(foreach macro,$(DEEP_MACROS),model/$(macro).v)
DEEP_TESTS = fill_queue wrap_tags redirect_full
DEEP_BENCH_RUNS = workload branchy latency redirect credits reset_core reset_ring reset_tap rvc fusion tap_bist ring $(DEEP_TESTS)
# Sign-off takes twelve runs at most, so in its description the new runs
# follow three short ones in the same simulation, after all three resets.
DEEP_CHAINED = latency=fill_queue rvc=wrap_tags redirect=redirect_full

DEEP_NETLIST = $(DEEP_BUILD)/synth/ifq.v

.PHONY: deep-sources deep-bench deep-synth
deep-sources: $(DEEP_SOURCES)/design.json
deep-synth: $(DEEP_NETLIST)

$(DEEP_SOURCES)/design.json: design.json $(DEEP_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv model/*.sv model/*.v) scripts/eco_design.py
	rm -rf $(DEEP_SOURCES) && mkdir -p $(DEEP_SOURCES)
	cp -r rtl tb model $(DEEP_SOURCES)/
	for patch in $(DEEP_PATCHES); do patch -s -p1 -d $(DEEP_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(DEEP_SOURCES) \
		$(foreach macro,$(DEEP_MACROS),--macro $(macro)=$(DEEP_SOURCES)/model/$(macro).v) \
		$(addprefix --then ,$(DEEP_CHAINED)) > $@

$(DEEP_RTL_FILES): $(DEEP_SOURCES)/design.json
	@true

# The netlist follows the RTL's patches alone, so that a change of the
# derivative's bench does not start its layout again.
$(DEEP_NETLIST): $(ECO_RTL_PATCHES) eco/deep_rtl.patch $(RTL_FILES) $(FLOW_SDC_FILES) tools/synth.tcl | $(DEEP_SOURCES)/design.json
	mkdir -p $(@D)
	MACRO_MASTERS="$(DEEP_MACROS)" $(SYNTHESIS) $(@D) $(FLOW_SDC) $(THREADS) $(DEEP_RTL_FILES) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/results.txt

# The derivative's bench on its own sources, every run or those in RUNS
deep-bench: $(DEEP_SOURCES)/design.json
	mkdir -p $(DEEP_SOURCES)/tests
	cp tests/run_bench.sh $(DEEP_SOURCES)/tests/
	BUILD_DIR=$(abspath $(DEEP_BUILD))/work-tb MACRO_MODELS="$(DEEP_MACRO_MODELS)" BENCH_RUNS="$(DEEP_BENCH_RUNS)" \
		$(DEEP_SOURCES)/tests/run_bench.sh $(RUNS)

# The derivative's bench on the base's patched RTL (512 entries, 64 tags) must fail in
# every run but the redirect one, whose redirects keep the tags under 64,
# and there on the queue's fill, the tag wrap and the IDCODE value.
DEEP_BENCH_ON_ECO = $(DEEP_BUILD)/bench_on_eco

.PHONY: deep-bench-fails
deep-bench-fails: $(ECO_SOURCES)/design.json $(DEEP_SOURCES)/design.json
	rm -rf $(DEEP_BENCH_ON_ECO) && mkdir -p $(DEEP_BENCH_ON_ECO)/tests $(DEEP_BENCH_ON_ECO)/model
	cp -r $(ECO_SOURCES)/rtl $(DEEP_SOURCES)/tb $(DEEP_BENCH_ON_ECO)/
	cp model/fakeregfile_64x64.v model/fakeregfile_32x46.v $(DEEP_SOURCES)/model/ifq_model.sv $(DEEP_BENCH_ON_ECO)/model/
	cp tests/run_bench.sh $(DEEP_BENCH_ON_ECO)/tests/
	! BUILD_DIR=$(abspath $(DEEP_BENCH_ON_ECO))/work BENCH_RUNS="$(DEEP_BENCH_RUNS)" \
		$(DEEP_BENCH_ON_ECO)/tests/run_bench.sh > $(DEEP_BENCH_ON_ECO)/runs.log 2>&1
	cat $(DEEP_BENCH_ON_ECO)/runs.log
	test "$$(grep -E '^[a-z_]+ +pass' $(DEEP_BENCH_ON_ECO)/runs.log | cut -d' ' -f1 | tr '\n' ' ')" = "redirect "
	grep 'fetch stopped with [0-9]* entries held, expected 1041 to 1176' $(DEEP_BENCH_ON_ECO)/work/fill_queue.log
	grep 'fetch stopped with 64 tags in use, expected 127 or 128' $(DEEP_BENCH_ON_ECO)/work/wrap_tags.log
	grep 'IDCODE reads 21f90001' $(DEEP_BENCH_ON_ECO)/work/tap_bist.log

# The bench of the mends on the RTL of 1.2, whose sources lack them, must
# fail where it checks them and nowhere else: on the pack-width bound of
# groups from a backlog, on the status bits after two captures in a core
# reset, and, with the planted fault, on BIST_STATUS after a core reset.
FIX_BENCH_ON_12 = $(ECO_BUILD)/bench_on_12
FIX_BENCH_RUNS = workload branchy latency redirect credits reset_core reset_ring reset_tap rvc fusion tap_bist ring
FIX_BENCH_FAILING = redirect credits reset_core reset_ring reset_tap fusion tap_bist ring
FIX_BENCH_ERRORS = -e 'instructions at pack width [0-9]*, its last entry starts instruction' \
	-e 'a capture in reset reads .*, expected the bits shifted in before it' \
	-e 'a capture in reset is not answered with clear status bits'

.PHONY: fix-bench-fails
fix-bench-fails: $(ECO_SOURCES)/design.json
	rm -rf $(FIX_BENCH_ON_12) && mkdir -p $(FIX_BENCH_ON_12)/tests $(FIX_BENCH_ON_12)/fault/tests
	cp -r rtl model tb $(FIX_BENCH_ON_12)/
	for patch in eco/rtl.patch eco/bench.patch eco/fix_bench.patch; do patch -s -p1 -d $(FIX_BENCH_ON_12) < $$patch || exit 1; done
	cp tests/run_bench.sh $(FIX_BENCH_ON_12)/tests/
	! BUILD_DIR=$(abspath $(FIX_BENCH_ON_12))/work BENCH_RUNS="$(FIX_BENCH_RUNS)" \
		$(FIX_BENCH_ON_12)/tests/run_bench.sh > $(FIX_BENCH_ON_12)/runs.log 2>&1
	cat $(FIX_BENCH_ON_12)/runs.log
	test "$$(grep -E '^[a-z_]+ +FAIL' $(FIX_BENCH_ON_12)/runs.log | cut -d' ' -f1 | tr '\n' ' ')" = "$(FIX_BENCH_FAILING) "
	grep -h '^ERROR' $(FIX_BENCH_ON_12)/work/*.log > $(FIX_BENCH_ON_12)/errors.log
	grep -c 'at pack width' $(FIX_BENCH_ON_12)/errors.log
	grep 'a capture in reset' $(FIX_BENCH_ON_12)/errors.log
	! grep -v $(FIX_BENCH_ERRORS) $(FIX_BENCH_ON_12)/errors.log
	cp -r $(FIX_BENCH_ON_12)/rtl $(FIX_BENCH_ON_12)/model $(FIX_BENCH_ON_12)/tb $(FIX_BENCH_ON_12)/fault/
	patch -s -p1 -d $(FIX_BENCH_ON_12)/fault < tests/faults/ram_stuck_bit.patch
	cp tests/run_bench.sh $(FIX_BENCH_ON_12)/fault/tests/
	! BUILD_DIR=$(abspath $(FIX_BENCH_ON_12))/fault/work $(FIX_BENCH_ON_12)/fault/tests/run_bench.sh bist_reset \
		> $(FIX_BENCH_ON_12)/fault/runs.log 2>&1
	cat $(FIX_BENCH_ON_12)/fault/runs.log
	grep -h '^ERROR' $(FIX_BENCH_ON_12)/fault/work/bist_reset.log | tee $(FIX_BENCH_ON_12)/fault/errors.log
	grep -q 'BIST_STATUS reads 001 two TCK cycles after a core reset' $(FIX_BENCH_ON_12)/fault/errors.log
	! grep -v 'two TCK cycles after a core reset .* expected 3fd or 000' $(FIX_BENCH_ON_12)/fault/errors.log

# The bench's check of a capture after a one-cycle ring reset in a core
# reset, on the sources without the ring's mend, must fail there and nowhere
# else, on the base and on ifq_deep.
RING_BENCH_UNMENDED = $(ECO_BUILD)/ring_bench_unmended
DEEP_RING_BENCH_UNMENDED = $(DEEP_BUILD)/ring_bench_unmended
RING_BENCH_ERROR = a capture after a one-cycle ring reset in a core reset reads

.PHONY: ring-bench-fails deep-ring-bench-fails
ring-bench-fails: $(ECO_PATCHES)
	rm -rf $(RING_BENCH_UNMENDED) && mkdir -p $(RING_BENCH_UNMENDED)/tests
	cp -r rtl model tb $(RING_BENCH_UNMENDED)/
	for patch in $(filter-out eco/ring_rtl.patch,$(ECO_PATCHES)); do patch -s -p1 -d $(RING_BENCH_UNMENDED) < $$patch || exit 1; done
	cp tests/run_bench.sh $(RING_BENCH_UNMENDED)/tests/
	! BUILD_DIR=$(abspath $(RING_BENCH_UNMENDED))/work $(RING_BENCH_UNMENDED)/tests/run_bench.sh reset_ring
	grep '^ERROR.*$(RING_BENCH_ERROR)' $(RING_BENCH_UNMENDED)/work/reset_ring.log
	! grep '^ERROR' $(RING_BENCH_UNMENDED)/work/reset_ring.log | grep -v '$(RING_BENCH_ERROR)'

deep-ring-bench-fails: $(DEEP_PATCHES)
	rm -rf $(DEEP_RING_BENCH_UNMENDED) && mkdir -p $(DEEP_RING_BENCH_UNMENDED)/tests
	cp -r rtl model tb $(DEEP_RING_BENCH_UNMENDED)/
	for patch in $(filter-out eco/ring_rtl.patch,$(DEEP_PATCHES)); do patch -s -p1 -d $(DEEP_RING_BENCH_UNMENDED) < $$patch || exit 1; done
	cp tests/run_bench.sh $(DEEP_RING_BENCH_UNMENDED)/tests/
	! BUILD_DIR=$(abspath $(DEEP_RING_BENCH_UNMENDED))/work MACRO_MODELS="$(DEEP_MACRO_MODELS)" \
		$(DEEP_RING_BENCH_UNMENDED)/tests/run_bench.sh reset_ring
	grep '^ERROR.*$(RING_BENCH_ERROR)' $(DEEP_RING_BENCH_UNMENDED)/work/reset_ring.log
	! grep '^ERROR' $(DEEP_RING_BENCH_UNMENDED)/work/reset_ring.log | grep -v '$(RING_BENCH_ERROR)'

# Every run of the patched sources' bench with clk at 200 MHz, the lowest
# rate of the interface, two seeds each
SLOW_CLOCK_BENCH = $(ECO_BUILD)/slow_clock_bench
SLOW_CLOCK_SEEDS = 1 2

.PHONY: slow-clock-bench
slow-clock-bench: $(ECO_SOURCES)/design.json
	rm -rf $(SLOW_CLOCK_BENCH) && mkdir -p $(SLOW_CLOCK_BENCH)/tests
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/model $(ECO_SOURCES)/tb $(SLOW_CLOCK_BENCH)/
	cp tests/run_bench.sh $(SLOW_CLOCK_BENCH)/tests/
	for seed in $(SLOW_CLOCK_SEEDS); do \
		SEED=$$seed PERIOD_NS=5.0 BUILD_DIR=$(abspath $(SLOW_CLOCK_BENCH))/work-$$seed \
			$(SLOW_CLOCK_BENCH)/tests/run_bench.sh || exit 1; \
	done

# The run of BIST_STATUS after a core reset on the patched sources with the
# planted fault in copies of the macro models, on the base and on ifq_deep:
# BIST_STATUS must read the failing result or nothing at every phase.
BIST_RESET_FAULT = $(ECO_BUILD)/bist_reset_fault
DEEP_BIST_RESET_FAULT = $(DEEP_BUILD)/bist_reset_fault

.PHONY: bist-reset-fault deep-bist-reset-fault
bist-reset-fault: $(ECO_SOURCES)/design.json
	rm -rf $(BIST_RESET_FAULT) && mkdir -p $(BIST_RESET_FAULT)/tests
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/model $(ECO_SOURCES)/tb $(BIST_RESET_FAULT)/
	patch -s -p1 -d $(BIST_RESET_FAULT) < tests/faults/ram_stuck_bit.patch
	cp tests/run_bench.sh $(BIST_RESET_FAULT)/tests/
	BUILD_DIR=$(abspath $(BIST_RESET_FAULT))/work $(BIST_RESET_FAULT)/tests/run_bench.sh bist_reset \
		|| { grep '^ERROR' $(BIST_RESET_FAULT)/work/bist_reset.log; exit 1; }
	grep '^bist_reset' $(BIST_RESET_FAULT)/work/bist_reset.log

deep-bist-reset-fault: $(DEEP_SOURCES)/design.json
	rm -rf $(DEEP_BIST_RESET_FAULT) && mkdir -p $(DEEP_BIST_RESET_FAULT)/tests
	cp -r $(DEEP_SOURCES)/rtl $(DEEP_SOURCES)/model $(DEEP_SOURCES)/tb $(DEEP_BIST_RESET_FAULT)/
	patch -s -p4 -d $(DEEP_BIST_RESET_FAULT) < tests/faults/deep_ram_stuck_bit.patch
	cp tests/run_bench.sh $(DEEP_BIST_RESET_FAULT)/tests/
	BUILD_DIR=$(abspath $(DEEP_BIST_RESET_FAULT))/work MACRO_MODELS="$(DEEP_MACRO_MODELS)" \
		$(DEEP_BIST_RESET_FAULT)/tests/run_bench.sh bist_reset \
		|| { grep '^ERROR' $(DEEP_BIST_RESET_FAULT)/work/bist_reset.log; exit 1; }
	grep '^bist_reset' $(DEEP_BIST_RESET_FAULT)/work/bist_reset.log

# Proofs that stand in for the sign-off command's mutant proofs, which stop at
# 20 s of CPU: each survivor's change, a patch in tests/cases, applied to a
# copy of its module and compared with the RTL (about 45 minutes, outside CI).
# The verdicts are recorded in runs/ and do not change the bar's figure.
.PHONY: mutant-proofs
mutant-proofs:
	$(MUTANT_PROOFS) $(BUILD)/mutant_proofs
	column -t -s "$$(printf '\t')" $(BUILD)/mutant_proofs/summary.tsv | cut -c1-100

# Gate-level simulation
# The kit models its cells for RVT only. LVT and SLVT cells differ from them
# in name alone, so they get renamed copies.
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS = $(KIT_CELL_MODELS) $(BUILD)/cells/cells_L.v $(BUILD)/cells/cells_SL.v
MACRO_MODEL_DIR = $(if $(filter deep,$(LEVEL)),$(DEEP_SOURCES)/model,model)
MACRO_MODELS = $(foreach master,$(MACRO_MASTERS),$(MACRO_MODEL_DIR)/$(master).v)

$(BUILD)/cells/cells_%.v: $(KIT_CELL_MODELS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_MODELS) > $@

# Scan shift through every chain, checked against the chain description
# traced from the DEF of SCAN_STAGE (6_final takes the final netlist). The
# tracing must fail on a copy of the DEF with one chain cut, and a second
# shift run, with two flops exchanged in the description, must fail.
.PHONY: scan-sim xcheck
SCAN_STAGE ?= 3_place
SCAN_SIM ?= $(LEVEL_BUILD)/scan_sim
# The own checks read the base layout unless the ECO's is named here.
CHECK_RESULTS ?= $(RESULTS)
CHECK_LOGS ?= $(LOGS)
SCAN_DESCRIPTION = $(SCAN_SIM)/scan_chains.tsv
SCAN_TRACE = python3 scripts/scan_chains.py
SCAN_BENCH = python3 tests/scan/scan_bench.py $(SCAN_DESCRIPTION) $(CHECK_RESULTS)/$(SCAN_STAGE).v

scan-sim: $(CHECK_RESULTS)/$(SCAN_STAGE).def $(CELL_MODELS)
	mkdir -p $(SCAN_SIM)/broken
	$(SCAN_TRACE) $< $(SCAN_DESCRIPTION)
	$(SCAN_BENCH) $(SCAN_SIM)/chains --models $(CELL_MODELS) $(MACRO_MODELS)
	$(call simulate_from_x,$(SCAN_SIM)/chains/sources.f,scan_tb,$(SCAN_SIM)/chains/sim.log) \
		|| { tail -25 $(SCAN_SIM)/chains/sim.log; exit 1; }
	grep "^scan shift" $(SCAN_SIM)/chains/sim.log
	sed -f tests/cases/scan_broken_chain.sed $< > $(SCAN_SIM)/broken/ifq.def
	! $(SCAN_TRACE) $(SCAN_SIM)/broken/ifq.def $(SCAN_SIM)/broken/scan_chains.tsv 2> $(SCAN_SIM)/broken/trace.log
	grep "chain breaks at lockup_7_1" $(SCAN_SIM)/broken/trace.log
	rm $(SCAN_SIM)/broken/ifq.def
	$(SCAN_BENCH) $(SCAN_SIM)/swapped --models $(CELL_MODELS) $(MACRO_MODELS) --swap tests/cases/scan_swapped_flops.txt
	! $(call simulate_from_x,$(SCAN_SIM)/swapped/sources.f,scan_tb,$(SCAN_SIM)/swapped/sim.log)
	grep "scan shift: .* mismatches" $(SCAN_SIM)/swapped/sim.log

# Four-state runs from X through each reset, of the RTL and of a netlist
# (XCHECK_STAGE). The RTL with the reset of the ring's shift register
# taken out must fail.
XCHECK_STAGE ?= 3_place
XCHECK ?= $(LEVEL_BUILD)/xcheck
XCHECK_RTL ?= $(LEVEL_RTL_FILES)
XCHECK_BENCH = tests/xcheck/ifq_xcheck_tb.v
XCHECK_BROKEN = $(XCHECK)/broken

xcheck: $(CHECK_RESULTS)/$(XCHECK_STAGE).def $(CELL_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH)
	rm -rf $(XCHECK) && mkdir -p $(XCHECK)/rtl $(XCHECK)/netlist $(XCHECK_BROKEN)/rtl
	printf '%s\n' $(abspath $(KIT_CELL_MODELS) $(MACRO_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH)) > $(XCHECK)/rtl/sources.f
	$(call simulate_from_x,$(XCHECK)/rtl/sources.f,ifq_xcheck_tb,$(XCHECK)/rtl/sim.log) \
		|| { tail -25 $(XCHECK)/rtl/sim.log; exit 1; }
	sed -n '/^traffic/,/^four-state/p' $(XCHECK)/rtl/sim.log
	printf '%s\n' $(abspath $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_RESULTS)/$(XCHECK_STAGE).v $(XCHECK_BENCH)) > $(XCHECK)/netlist/sources.f
	$(call simulate_from_x,$(XCHECK)/netlist/sources.f,ifq_xcheck_tb,$(XCHECK)/netlist/sim.log) \
		|| { tail -25 $(XCHECK)/netlist/sim.log; exit 1; }
	sed -n '/^traffic/,/^four-state/p' $(XCHECK)/netlist/sim.log
	cp $(XCHECK_RTL) $(XCHECK_BROKEN)/rtl/
	patch -s -p1 -d $(XCHECK_BROKEN) < tests/cases/xcheck_ring_chain_no_reset.patch
	printf '%s\n' $(abspath $(KIT_CELL_MODELS) $(MACRO_MODELS) $(addprefix $(XCHECK_BROKEN)/rtl/,$(notdir $(XCHECK_RTL))) $(XCHECK_BENCH)) \
		> $(XCHECK_BROKEN)/sources.f
	! $(call simulate_from_x,$(XCHECK_BROKEN)/sources.f,ifq_xcheck_tb,$(XCHECK_BROKEN)/sim.log)
	grep "four-state check" $(XCHECK_BROKEN)/sim.log

# Own checks of the final layout
# Targets that sign-off does not measure: clock insertion and skew in the
# func and capture modes, the SLVT share, and the floorplan targets held
# to the final DEF. Each check is also run on a bad input in tests/cases,
# on which it must fail.
FINAL = $(CHECK_RESULTS)/6_final
CHECK_CLOCK = $(LAYOUT_TCL) scripts/check_clock_tree.tcl
OWN_CHECKS = check-floorplan check-floorplan-fails check-spares-fails check-final check-clock check-clock-fails \
	check-vt check-vt-fails scan-sim xcheck

.PHONY: check-final check-clock check-clock-fails check-vt check-vt-fails own-checks picture signoff

check-final: $(FINAL).def
	CHECK_DEF=$(FINAL).def CHECK_STAGE=placed SETTINGS="$(FLOW_SETTINGS)" SPARE_USE=$(SPARE_USE) $(CHECK_FLOORPLAN)

check-clock: $(FINAL).def $(FINAL).spef
	@status=0; \
	for mode in func capture; do \
		for corner in slow fast; do \
			log=$(CHECK_LOGS)/check_clock_$${mode}_$$corner.log; \
			CLOCK_DEF=$(FINAL).def CLOCK_SPEF=$(FINAL).spef CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
				$(CHECK_CLOCK) > $$log 2>&1 || status=1; \
			grep -E '^(pass|FAIL|note) ' $$log || { tail -5 $$log; status=1; }; \
		done; \
	done; \
	exit $$status

# Bank 0 clocked six buffers late must fail the skew limit.
check-clock-fails: $(FINAL).def $(FINAL).spef
	! CLOCK_EDIT=tests/cases/clock_late_bank.tcl CLOCK_DEF=$(FINAL).def CLOCK_SPEF=$(FINAL).spef \
		CLOCK_MODE=func CLOCK_CORNER=slow $(CHECK_CLOCK) > $(CHECK_LOGS)/check_clock_late_bank.log 2>&1
	grep '^FAIL  skew_func_slow' $(CHECK_LOGS)/check_clock_late_bank.log

check-vt: $(FINAL).def
	python3 scripts/check_vt_share.py $<

# Two SLVT cells of four must fail the share.
check-vt-fails:
	! python3 scripts/check_vt_share.py tests/cases/slvt_heavy.def > $(BUILD)/check_vt_heavy.log
	grep '^FAIL  slvt_share' $(BUILD)/check_vt_heavy.log

own-checks: $(OWN_CHECKS)

# Hand-off views
# The parasitics first, then the abstract, netlist and one timing model a
# corner, each corner in a session of its own so that the fast model keeps
# the fast clock-to-output, then the SDC of each mode at each corner resolved
# on the final layout, the GDS, and the chain description and spare list
# traced from the final DEF. Each level's views come from its own final
# layout, into its own folder.
HANDOFF = $(LEVEL_BUILD)/handoff
ifeq ($(LEVEL),wide)
HANDOFF_FINAL = $(RESULTS)/6_final
HANDOFF_SPARE_USE =
PICTURE = doc/layout_wide.png
else ifeq ($(LEVEL),900)
HANDOFF_FINAL = $(RESULTS)/6_final
HANDOFF_SPARE_USE =
PICTURE = doc/layout_900.png
else ifeq ($(LEVEL),deep)
HANDOFF_FINAL = $(RESULTS)/6_final
HANDOFF_SPARE_USE =
PICTURE = doc/layout_deep.png
else
HANDOFF_FINAL = $(RESULTS)/6_final
HANDOFF_SPARE_USE =
PICTURE = doc/layout.png
endif
HANDOFF_MODES = func shift capture bist
# The mode SDCs of the level, named by their common start
HANDOFF_CONSTRAINTS = constraints/$(if $(filter 900,$(LEVEL)),ifq_900,ifq)_
# The parasitics and the SDC come from OpenROAD, as at sign-off. The layout
# tool's extraction and timer read setup 6 ps short of it (runs/handoff-02.rst).
HANDOFF_TCL = openroad -no_splash -no_init -threads $(THREADS) -exit

.PHONY: handoff
handoff: $(HANDOFF_FINAL).gds $(HANDOFF_FINAL).def
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints
	FINAL_DEF=$(HANDOFF_FINAL).def HANDOFF_SPEF=$(HANDOFF)/ifq.spef \
		$(HANDOFF_TCL) flow/handoff_spef.tcl > $(HANDOFF)/spef.log 2>&1 \
		|| { tail -20 $(HANDOFF)/spef.log; exit 1; }
	for corner in SS FF; do \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
			FINAL_ODB=$(HANDOFF_FINAL).odb FINAL_SPEF=$(HANDOFF)/ifq.spef \
			$(LAYOUT_TCL) flow/handoff.tcl > $(HANDOFF)/views_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	done
	mv $(HANDOFF)/ifq_SS.lib $(HANDOFF)/ifq_slow.lib
	mv $(HANDOFF)/ifq_FF.lib $(HANDOFF)/ifq_fast.lib
	for mode in $(HANDOFF_MODES); do \
		for corner in SS FF; do \
			name=$${mode}_$$([ $$corner = SS ] && echo slow || echo fast); \
			HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
				HANDOFF_SDC=$(HANDOFF)/constraints/ifq_$$name.sdc \
				FINAL_DEF=$(HANDOFF_FINAL).def HANDOFF_SPEF=$(HANDOFF)/ifq.spef \
				$(HANDOFF_TCL) flow/handoff_sdc.tcl > $(HANDOFF)/sdc_$$name.log 2>&1 \
				|| { tail -20 $(HANDOFF)/sdc_$$name.log; exit 1; }; \
		done; \
	done
	cp $(HANDOFF_FINAL).gds $(HANDOFF)/ifq.gds
	python3 scripts/scan_chains.py $(HANDOFF_FINAL).def $(HANDOFF)/scan_chains.tsv
	python3 scripts/spare_list.py $(HANDOFF_FINAL).def $(HANDOFF)/spare_cells.csv $(HANDOFF_SPARE_USE)
	ls $(HANDOFF) $(HANDOFF)/constraints

# Layout pictures of the README and the plan
picture: $(PICTURE)

$(PICTURE): $(HANDOFF_FINAL).def scripts/layout_picture.py
	klayout -zz -rd layout_def=$< -rd png=$(abspath $@) -rd lef_dir=$(PLATFORM_DIR)/lef -rd macros="$(MACRO_MASTERS)" \
		-r scripts/layout_picture.py

# Sign-off
# Every level is built from the RTL to GDS: the base layout, the derivative
# ifq_wide, the speed grade ifq_900 and the derivative ifq_deep. The drop
# analysis gets the bumps over each final die. Then the sign-off command runs
# every check in every mode on each, SIGNOFF_JOBS runs at a time. A run times
# every mode and corner at once, about 2.3 GB a session, so two runs side by
# side outgrow the machine's 47 GB and the kernel ends them. The own checks
# run on each final netlist and layout. An own check whose target name leads
# a line of signoff/pending counts as open when utilization is all that it
# fails, as the command counts its own pending items. Any other failure fails.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS = ifq ifq_900 ifq_wide ifq_deep
SIGNOFF_JOBS ?= 1
WIDE_RESULTS = $(BUILD)/wide/flow/results/asap7/ifq/wide
GRADE_RESULTS = $(BUILD)/900/flow/results/asap7/ifq/900
DEEP_RESULTS = $(BUILD)/deep/flow/results/asap7/ifq/deep

# The derivative, built by a make of its own level
.PHONY: wide-layout
wide-layout: $(ECO_NETLIST)
	$(MAKE) --no-print-directory LEVEL=wide final bumps spare-list $(WIDE_RESULTS)/2_floorplan.def $(WIDE_RESULTS)/3_place.def

# The speed grade, built by a make of its own level
.PHONY: grade-layout
grade-layout: $(GRADE_NETLIST)
	$(MAKE) --no-print-directory LEVEL=900 final bumps spare-list $(GRADE_RESULTS)/2_floorplan.def $(GRADE_RESULTS)/3_place.def

# The deep derivative, built by a make of its own level
.PHONY: deep-layout
deep-layout: $(DEEP_NETLIST)
	$(MAKE) --no-print-directory LEVEL=deep final bumps spare-list $(DEEP_RESULTS)/2_floorplan.def $(DEEP_RESULTS)/3_place.def

# The speed grade gets the same checks as the base layout, with its own
# sources and targets.
GRADE_CHECKS = check-floorplan check-final check-clock check-vt scan-sim xcheck
GRADE_CHECK_SETTINGS = LEVEL=900

# The derivative's layout gets the floorplan check at the floorplan, after
# placement and on the final DEF, with its own targets, and the chain,
# four-state, clock tree and SLVT checks.
WIDE_CHECKS = check-floorplan check-floorplan-wide-fails check-final check-clock check-vt scan-sim xcheck
WIDE_CHECK_SETTINGS = LEVEL=wide

# The deep derivative gets the same checks as the base layout, with its own
# sources, macros and outline.
DEEP_CHECKS = check-floorplan check-final check-clock check-vt scan-sim xcheck
DEEP_CHECK_SETTINGS = LEVEL=deep

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(BUILD),build)
$(error sign-off reads the layout from build/, so make signoff needs BUILD=build)
endif
endif

# Every layout that sign-off reads; make -j2 signoff-layouts builds them
# two at a time.
.PHONY: signoff-layouts
signoff-layouts: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.spef signoff/ifq_bumps.toml $(SPARE_LIST) \
		wide-layout grade-layout deep-layout

# The own checks' make is named through CHECK_MAKE, not make's own variable,
# so that a dry run (make -n signoff) prints this recipe instead of running
# the sign-off command, which it would do for a line that names make's own.
CHECK_MAKE = $(MAKE)

signoff: signoff-layouts
	@failed=0; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I CONFIG \
		sh -c 'signoff run signoff/CONFIG.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff_CONFIG.log 2>&1; \
			echo $$? > $(BUILD)/signoff_CONFIG.status'; \
	for config in $(SIGNOFF_CONFIGS); do \
		echo "== sign-off of $$config"; \
		log=$(BUILD)/signoff_$$config.log; \
		grep -E '^(FAIL|OPEN|SIGNOFF)' $$log || { tail -20 $$log; failed=1; }; \
		[ "$$(cat $(BUILD)/signoff_$$config.status)" = 0 ] || failed=1; \
	done; \
	for check in $(OWN_CHECKS) $(addprefix wide:,$(WIDE_CHECKS)) $(addprefix 900:,$(GRADE_CHECKS)) \
			$(addprefix deep:,$(DEEP_CHECKS)); do \
		echo "== $$check"; \
		case $$check in \
			wide:*) settings='$(WIDE_CHECK_SETTINGS)';; \
			900:*) settings='$(GRADE_CHECK_SETTINGS)';; \
			deep:*) settings='$(DEEP_CHECK_SETTINGS)';; \
			*) settings=;; \
		esac; \
		log=$(BUILD)/own_check.log; \
		if eval $(CHECK_MAKE) --no-print-directory $${check#*:} SCAN_STAGE=6_final XCHECK_STAGE=6_final $$settings > $$log 2>&1; then \
			cat $$log; \
			echo "passed: $$check"; \
		elif cat $$log && grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null \
				&& grep -q '^FAIL  utilization:' $$log && ! grep '^FAIL ' $$log | grep -v -q '^FAIL  utilization:'; then \
			echo "open: $$check (only utilization fails)"; \
		else \
			echo "FAILED: $$check"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

clean-flow:
	rm -rf $(FLOW_WORK) $(LEVEL_BUILD)/equivalence
